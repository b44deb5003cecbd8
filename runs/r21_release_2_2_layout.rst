r21: release 2.2's layout, SIGNOFF PASS at 41.686 mW
=====================================================

Release 2.2's RTL patch (commit 27eae6e) was laid out afresh by ``make lp`` in
``build/lp``, in release 1.0's outline and pins, with every register clock gate moved to the
centre of its sinks before the tree was built. Synthesis to GDS took 69 s on 8 threads. The
routed layout had no violation at the flow's last stage, so no ECO stage was needed. The
sign-off of ``signoff/chipkill_slice_8800_lp.toml`` with ``--record`` on commit c39bbad gave
SIGNOFF PASS, and ``make lp_checks`` passed on the same routed database. A first sign-off run
failed only its crossings check, because the read queue's poison bits had moved into four
gated groups (``u_read_queue.g_poison[*].bits_q``), and its record check, which needs the
rows that ``--record`` writes. The crossing entry now names the new registers.

::

   PASS  slack        69 of 69 items passed
   PASS  power        6 of 6 items passed
   PASS  clocks       21 of 21 items passed
   PASS  crossings    13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   figures: ... power_mw=41.686 period_ns=0.909 setup_slack_ns=0.027772 hold_slack_ns=0.009659
   SIGNOFF PASS chipkill_slice_8800_lp: 31 passed; not applicable: antenna, levels, record

Power by group
--------------

Run r20's breakdown against ``make lp_power_breakdown`` on this sign-off, both without the
nine memories' fixed 24.75 mW (sign-off totals 46.072 and 41.686 mW).

================== ======= ======= ====== ========= =========
Group              2.1, mW 2.2, mW Change 2.1 cells 2.2 cells
================== ======= ======= ====== ========= =========
scan flip-flops    10.302  7.845   -2.457 6,621     6,621
logic              5.004   3.099   -1.905 19,837    19,741
clock tree buffers 2.895   2.813   -0.082 308       457
port buffers       1.158   1.331   +0.173 1,941     1,942
repair buffers     0.898   0.773   -0.125 2,031     1,558
memories           0.620   0.610   -0.010 9         9
hold cells         0.380   0.348   -0.032 2,218     2,239
lockup latches     0.034   0.064   +0.030 46        100
clock gates        0.032   0.054   +0.022 16        29
total              21.323  16.937  -4.386
================== ======= ======= ====== ========= =========

Flip-flops behind a gate rose from 5,442 (82.4%) to 5,730 (86.8%), and the share of flip-flop
clock edges that the gates stop on the workload from 24.7% to 46.0%. By unit, the decoder fell
from 9.60 to 5.60 mW (flip-flops 5.16 to 3.08, logic and buffers 3.24 to 1.45), the error
counters from 0.32 to 0.02 mW and the read queue from 0.35 to 0.18 mW. The merge and encoder
stayed at 4.7 mW, as run r20 expected, since its stages are valid at 85% of edges.

* Each decoder gate is open at 50.2 to 50.3% of edges, against 93.9% for release 2.1's one
  gate, and its input register now keeps its value while its subchannel is idle, which took
  1.8 mW off the decoder's logic, repair and hold cells, more than the 1.0 mW estimated.
* The clock-tree buffers gained almost nothing (2.90 to 2.81 mW). The tree now has 457 buffers
  against 308. Every gate, old and new, gets its own subtree, and the register gates' subtrees
  now hold 10 to 27 buffers each where release 2.1's held 5 to 10, besides the decoder's 75
  and the merge gate's 20. Below the decoder's gates they fell from 1.15 to 0.88 mW, and
  below the others they rose.
* The port buffers rose by 0.17 mW with the new placement, and the lockup latches doubled to
  100 with the new gated branches (0.06 mW).

Gates at their banks
--------------------

The tree step moved the 25 register gates by 10 to 57 um, to the centres of their sinks. To
judge the move, the same netlist was laid out without it (``build/lp_nomove``, the flow with
``LOW_POWER`` unset) and its power measured by ``signoff run ... --only power`` with the layout
and netlist given by ``-D``: 41.674 mW, against 41.686 mW with the move. The move gains
nothing measurable, since the tree builder pads the short gated branches to the domain's
insertion delay, and the move is kept because the specification asks for it.

The flow's own power report (``make lp_flow_power``, TT, with the workload's RTL activity on
1,994 pins and the rest propagated) put release 2.0's globally routed layout at 24.8 mW and
release 2.2's at 13.9 mW without the memories. Its figures at placement, with ideal clocks,
are 3.6 and 7.1 mW and do not compare, because the propagated activity of release 2.0's
gated registers there is far too low. The report served only as a direction check, and the
sign-off's power decided.

Timing, clocks and area
-----------------------

=========================================== ============== ============== ==============
Figure                                      release 2.1    release 2.2    Limit
=========================================== ============== ============== ==============
power on the workload (sign-off)            46.072 mW      41.686 mW      at most 43.5 mW
setup slack, func SS (sign-off)             +42.9 ps       +27.8 ps       at least 0
hold slack, worst over modes and corners    +6.3 ps        +9.7 ps        at least 0
hold slack at TT (project check)            +11.6 ps       +18.4 ps       at least 0
hold and delay cells                        4.04%          4.17%          under 8%
SLVT cells                                  3.37%          5.30%          at most 28%
utilization                                 53.17%         53.27%         52 to 54%
clock skew (core, link, fabric)             28.9, 7.1,     24.3, 28.7,    at most 80 ps
                                            20.8 ps        11.6 ps
insertion delay (core, link, fabric)        303.4, 298.7,  299.6, 282.9,  at most 350 ps
                                            316.4 ps       293.9 ps
port registers against the mean (sign-off)  23.0 ps        27.3 ps        at most 30 ps
static IR drop, 2.75 mW per memory          0.82%          0.82%          at most 2%
                                            (5.7 mV)       (5.7 mV)
cell area                                   4,858.5 um2    4,875.2 um2
placed cells                                33,158         32,827
clock gates                                 16             29
=========================================== ============== ============== ==============

Release 2.1's figures are those of run r17 on the same routed DEF as release 2.0 (run r14).
Setup lost 15 ps with a new placement. The port registers now sit 27.3 ps from their mean
arrival, 2.7 ps inside the limit, which is the figure to watch in any later change.

Design review row 22
--------------------

Row 22 asked whether hold delay behind a port input's fan-out would do better than hold cells
ahead of it. ``make lp_hold_fanout`` (``scripts/hold_fanout.py``) walks every port input of the
routed netlists and finds where its hold cells stand:

================= =============================== =============== ===============
Input             Hold cells                      Release 2.0     Release 2.2
================= =============================== =============== ===============
``dfi_rddata``    ahead of its one load           640 bits        625 bits
``lnk_in_data``   behind the fan-out              256 bits        169 bits
``lnk_in_data``   ahead of the fan-out            none            87 bits
``lnk_in_be``     behind, ahead of the fan-out    32, none        27, 5 bits
``sch_kind``,     ahead of the fan-out            none            3 bits
``sch_sub``
================= =============================== =============== ===============

In release 2.2, hold repair put 119 cells between 87 link data bits and their port buffers,
ahead of the flit register and the parity trees alike, which release 2.0 did on no link input. Those
cells take 0.022 mW, and every path through them meets setup. The ``dfi_rddata`` cells (1,255
cells, 0.22 mW) each feed the bit's one stage 0 register, so ahead of or behind the fan-out is
the same cell there. With at most 0.02 mW at stake, no layout was run with the hold delay moved
behind the fan-out, and the row stays a lever for timing rather than power.

Not checked here
----------------

The six extra mutant draws are in run r22. The flow's power report at placement does not
compare with the sign-off's, as above.
