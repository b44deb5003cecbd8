r32: release 4.0's first full pass, SIGNOFF PASS
================================================

The derivative's netlist of run r30 was laid out by ``make deep`` in ``build/deep`` in the
outline of run r30 and the memory places of run r31: scan swap, placement and stitching, the
clock tree with its trunks on M6 and M7 under the non-default rule, repair, global and detailed
routing, fill and GDS. The routed layout met setup and hold in every mode and corner at the
flow's last stage, so no ECO stage was needed. Synthesis to GDS took about five minutes on 8
threads. ``signoff run signoff/chipkill_slice_8800_deep.toml --record`` on commit ad6a0a6 gave
SIGNOFF PASS in 11 min 45 s, and ``make deep_checks`` passed on the same routed database. The
make targets that commit 8062315 added (power breakdown, census, CI steps) change no input of
the layout or the sign-off.

::

   PASS  crossings    13 of 13 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=5210.7 wire_length_um=2.8021e+05 power_mw=41.268 period_ns=0.909
     setup_slack_ns=0.037469 hold_slack_ns=0.009813
   SIGNOFF PASS chipkill_slice_8800_deep: 30 passed; not applicable: frozen, antenna, levels, record

A first sign-off of the same netlist failed its crossings check. The scan stitch had ended a
clock branch of a chain on ``u_slice_control.u_link_ready_sync.meta_q``, so the synchronizer's
first stage fed a lockup latch as well as its second stage. The stitch kept first stages only
off a chain's end. It now keeps them off the end of every branch, and release 2.2's routed DEF
rebuilds byte for byte with it. That sign-off also failed its record check, which needs the
rows that ``--record`` writes.

Against release 2.2
-------------------

Release 2.2's figures are run r21's sign-off and checks.

=========================================== ============== ============== ==============
Figure                                      release 2.2    release 4.0    Limit
=========================================== ============== ============== ==============
memories (estimates)                        3,814.8 um2    7,132.1 um2
standard-cell area (sign-off)               4,875.2 um2    5,210.7 um2
utilization (project check)                 53.27%         53.05%         52 to 54%
die                                         166.320 x      197.856 x      1.6:1
                                            103.950 um     123.660 um
setup slack, func SS (sign-off)             +27.8 ps       +37.5 ps       at least 0
hold slack, worst over modes and corners    +9.7 ps (FF)   +9.8 ps (FF)   at least 0
hold slack at TT (project check)            +18.4 ps       +13.8 ps       at least 0
hold and delay cells                        4.17%          3.96%          under 8%
SLVT cells                                  5.30%          5.12%          at most 28%
clock skew (core, link, fabric)             24.3, 28.7,    25.1, 20.1,    at most 80 ps
                                            11.6 ps        5.5 ps
insertion delay (core, link, fabric)        299.6, 282.9,  300.8, 292.6,  at most 350 ps
                                            293.9 ps       290.1 ps
port registers against the mean (sign-off)  27.3 ps        15.7 ps        at most 30 ps
wire length (sign-off)                      252,694 um     280,212 um
static IR drop, 2.75 mW per memory          0.82% (5.7 mV) 0.74% (5.2 mV) at most 2%
power on the workload (sign-off)            41.686 mW      41.268 mW      at most 43.5
credit-loop flits per link cycle            0.33           1.00           at least 1.0
DRC (sign-off)                              0              0              0
line and branch coverage                    99.70, 99.02%  99.71, 99.07%  at least 90%
mutants caught, official draw               30 of 30,      28 of 30,      85% and 70%
                                            20 of 20       20 of 20
=========================================== ============== ============== ==============

The credit-loop figure of release 2.2 is the same run on its RTL at 64 lines
(``CHIPKILL_QUEUE_LINES=64``), outside any sign-off. By the design's own bench alone the draw
catches 26 of 30 and 19 of 20 (release 2.2: 29 of 30 and 20 of 20).

Cells by group, from ``make deep_census`` on the routed netlists:

=============== ========= ======= ========= =======
Group           2.2 cells 2.2 um2 4.0 cells 4.0 um2
=============== ========= ======= ========= =======
spare cells     160       20.3    160       20.3
hold cells      2,239     185.7   2,031     167.5
port buffers    1,942     156.6   1,938     154.7
repair buffers  1,558     101.7   2,153     129.2
clock tree      457       86.6    369       68.8
scan flip-flops 6,601     2,406.1 7,058     2,572.6
clock gates     29        7.6     42        11.0
lockup latches  100       21.9    112       24.5
logic           19,741    1,888.9 21,558    2,062.1
total           32,827    4,875.2 35,421    5,210.7
=============== ========= ======= ========= =======

Power by group, from ``make deep_power_breakdown`` against run r21's table, both without the
nine memories' fixed 24.75 mW:

================== ======= ======= ======
Group              2.2, mW 4.0, mW Change
================== ======= ======= ======
scan flip-flops    7.845   7.678   -0.167
logic              3.099   3.251   +0.152
clock tree buffers 2.813   2.434   -0.379
port buffers       1.331   1.303   -0.028
repair buffers     0.773   0.810   +0.037
memories           0.610   0.584   -0.026
hold cells         0.348   0.319   -0.029
clock gates        0.054   0.077   +0.023
lockup latches     0.064   0.062   -0.002
total              16.937  16.518  -0.419
================== ======= ======= ======

The eight map gates are open at 23 to 27% of core edges and the eight poison group gates at 11
to 12%, so the 512 map flip-flops take 0.18 mW and the 256 poison bits 0.04 mW. The tree has
369 buffers against release 2.2's 457, and the estimate of design review row 68 (about
43.3 mW) came out 2.0 mW high.

Worst paths
-----------

At SS in functional mode (flow report on the extracted layout) the worst core endpoints are the
DFI read input register (``g_input[1].data_q[284]``, +38.5 ps), a ``dfi_wrdata`` output
(+40.4 ps), the encoder stage (``s5_beats_q[198]``, +44.9 ps) and the scheduler port's ready
logic (``rmw_slot[0]``, +45.0 ps). The worst link endpoint is the ingress row register
(``wq_wr_row[315]``, +49.3 ps). The new logic keeps room: the claim maps +75.2 (read queue) and
+106.5 ps (write queue), the done maps +125.0 and +176.9 ps, ``bad_slot`` +91.7 ps, ``rq_lost``
+55.8 ps, the map gates' enables +64.3 to +86.1 ps and the 256-to-1 poison select +344.0 ps.
Each of the claim-map, ``bad_slot`` and ``rq_lost`` paths still starts at a synchronized Gray
pointer (design review row 71). The worst hold is +9.8 ps at FF between two ``dfi_wrdata``
registers of subchannel 1.

Congestion
----------

Global routing ended with one track of overflow on one gcell edge, and detailed routing with no
violation. The fullest tiles lie along the south edge under the DFI pins, M2 at 80.4% and M6 at
79.1% around x = 68 to 103 um, as at run r31, and no tile around the keep-out is among the ten
fullest. The fullest gcell is on M2 at (16.53, 65.55) um, beside the lower-left corner of the
westmost write-queue memory.

What part two will try
----------------------

* The outline is frozen at RTL freeze (specification, Release 4.0), so part two closes the
  derivative in this outline and hands it off with the views of the other releases.
* The tightest margins are the DFI read inputs and the encoder stage at SS (+38 to +45 ps) and
  hold at FF (+9.8 ps). The link port registers sit 15.1 ps from their mean at FF.
* The claim-map and lost-line paths from the Gray pointers keep 56 to 107 ps. Row 71's change
  (the checks from the registered ``sch_wq_fill`` and ``sch_rq_drain``) stays available if part
  two needs that room.
* The two mutants that survive the design's own bench (below).
* The DRC deck ran on 52 of the die's 260 windows, and the other windows were not drawn.

Surviving mutants
-----------------

Two mutants of the official draw survive every bench of the sign-off:

* Survivor 3 holds the error counters' gate open (``increment[i] != 9'd0`` stuck at 1 in
  ``u_error_counters.count_enable``). No port shows it. Release 2.2 has the same survivor, and
  the gate bench with its unit rules (``make deep_bench_power_gates``) is the test that checks
  the counter gate's edges, outside the sign-off.
* Survivor 27 holds the done bit of read-queue line 88 high (``g_rq_map[2].done_q``), so the
  fill pointer can step over line 88 before its rows are written. In every run the line's rows
  were written within a few cycles of such a step, and the link side's synchronizer hid it.
  The better test is the ``read_order`` run of commit f8c5ff3, chained after ``reorder``: it
  names read lines highest first in blocks and spaces the reads, so the egress waits at the
  fill pointer. On a copy of the RTL with the mutant it fails with "egress flit of read line
  1112, which the scheduler has not filled" (line 88), in the simulator and in Verilator, and
  it also catches the done bit of each of the 128 lines held high in turn. No other entry
  catches the mutant. The official draw on the new bench runs in run r33.

Not checked here
----------------

The hand-off views, which come in part two. The six extra mutant draws of earlier releases were
not run. The credit-loop figure was measured at one seed, since the bench's random streams are
fixed.
