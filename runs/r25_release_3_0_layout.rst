r25: release 3.0's layout, SIGNOFF PASS at 41.284 mW
====================================================

Release 2.2's netlist was laid out afresh by ``make compact`` in ``build/compact``, in the
derivative's outline of 149.04 by 93.15 um with memory arrangement A (run r24), on commit
1d816a9. Synthesis gave the same netlist as release 2.2's, byte for byte, with release 2.2's
settings. Synthesis to GDS took 1 min 57 s on 8 threads. The router left no violation and
every mode met setup and hold at SS, TT and FF at the flow's last stage, so no ECO stage was
needed. The sign-off of ``signoff/chipkill_slice_8800_compact.toml`` with ``--record`` gave
SIGNOFF PASS in 9 min 44 s, and ``make compact_checks`` passed on the same routed database.

::

   PASS  frozen       2 of 2 items passed
   PASS  slack        69 of 69 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         all: 30 of 30 caught; control: 20 of 20 caught
   PASS  goals        9 of 9 items passed
   figures: ... die_area_um2=13883 ... power_mw=41.284 period_ns=0.909 setup_slack_ns=0.031028 hold_slack_ns=0.007523
   SIGNOFF PASS chipkill_slice_8800_compact: 31 passed; not applicable: antenna, levels, record

Against release 2.2
-------------------

=========================================== ============== ============== ==============
Figure                                      release 2.2    release 3.0    Limit
=========================================== ============== ============== ==============
die                                         166.32 x       149.04 x       exactly 149.04
                                            103.95 um      93.15 um       x 93.15 um
die area                                    17,289 um2     13,883 um2     at most 13,884
utilization (project check)                 53.27%         66.58%         65.8 to 67.8%
                                                                          (52 to 54% for
                                                                          2.2)
wire length (sign-off)                      252,694 um     243,468 um
placed cells                                32,827         33,020
cell area                                   4,875.2 um2    4,862.3 um2
power on the workload (sign-off)            41.686 mW      41.284 mW      at most 43.5 mW
setup slack, func SS (sign-off)             +27.8 ps       +31.0 ps       at least 0
hold slack, worst over modes and corners    +9.7 ps        +7.5 ps        at least 0
hold slack at TT (project check)            +18.4 ps       +12.6 ps       at least 0
hold and delay cells                        4.17%          4.49%          under 8%
SLVT cells                                  5.30%          6.24%          at most 28%
clock skew (core, link, fabric)             24.3, 28.7,    23.0, 5.9,     at most 80 ps
                                            11.6 ps        10.8 ps
insertion delay (core, link, fabric)        299.6, 282.9,  277.9, 274.8,  at most 350 ps
                                            293.9 ps       272.6 ps
port registers against the mean (sign-off)  27.3 ps        12.7 ps        at most 30 ps
static IR drop, 2.75 mW per memory          0.82%          0.79%          at most 2%
                                            (5.7 mV)       (5.5 mV)
DRC (sign-off)                              0              0              0
=========================================== ============== ============== ==============

Power and cells by group, from ``make compact_power_breakdown`` on this sign-off against run
r21's table, both without the memories' fixed 24.75 mW:

================== ======= ======= ====== ========= =========
Group              2.2, mW 3.0, mW Change 2.2 cells 3.0 cells
================== ======= ======= ====== ========= =========
scan flip-flops    7.845   7.794   -0.051 6,621     6,621
logic              3.099   3.084   -0.015 19,741    19,798
clock tree buffers 2.813   2.345   -0.468 457       301
port buffers       1.331   1.227   -0.104 1,942     1,941
repair buffers     0.773   0.772   -0.001 1,558     1,620
memories           0.610   0.659   +0.049 9         9
hold cells         0.348   0.522   +0.174 2,239     2,469
lockup latches     0.064   0.064   0.000  100       101
clock gates        0.054   0.067   +0.013 29        29
total              16.937  16.534  -0.403
================== ======= ======= ====== ========= =========

* The clock trees lost a third of their buffers (457 to 301) and 0.47 mW. The longest branch
  is shorter in the smaller die, so the tree builder padded the short gated branches less,
  and the insertion delay fell by 8 to 22 ps per domain.
* The port registers now stand 12.7 ps from their mean arrival, against 27.3 ps.
* Hold cells rose by 230 (0.17 mW), and hold at TT fell from +18.4 to +12.6 ps. The cause
  was not traced.
* IR drop fell slightly, to 0.79%, with the worst point on VSS at write-queue memory 3.

Hold on the link inputs
-----------------------

The specification puts each link input's hold delay ahead of its fan-out and allows a step to
move it there only where the parity paths miss setup. They do not. The worst path at SS is
``lnk_in_data[125]`` to ``u_link_ingress.wq_wr_row[303]``, a parity bit, at +31.0 ps. It
carries ``hold5933`` (73 ps) and ``hold5934`` (36 ps) ahead of the port buffer and
``hold5874`` (89 ps) behind the byte's parity adders, so the hold repair doubled up as it did
in release 2.2 (design review row 22). ``scripts/hold_fanout.py`` on the routed netlist finds
hold cells ahead of the fan-out on 66 link data bits and behind it on 190 (release 2.2: 87 and
169). No step was added.

Not checked here
----------------

The six extra mutant draws of run r22 were not run again, since the RTL and the benches are
release 2.2's. The hand-off's timing check is in the integration notes.
