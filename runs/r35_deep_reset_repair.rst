r35: release 4.0 with the reset repair, SIGNOFF PASS
====================================================

Release 4.0's copy is now made from the mended copy of release 2.2 (run r34), with its RTL and
testbench patches rebased on it. ``make deep`` laid it out again in ``build/deep`` with the
frozen outline, memory places and settings of run r32, and ``signoff run
signoff/chipkill_slice_8800_deep.toml --record`` on commit 991891c gave SIGNOFF PASS in 23 min.
``make deep_checks`` passed on the same routed database. The routed DEF is
6596ca312799d44781b85ecd5cf1a5c1, the same at 4 and at 8 threads.

::

   PASS  crossings    14 of 14 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): error_counters.sv:83: 'increment[i] != 9'd0' stuck at 1, in the logic
         of u_error_counters.count_enable
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=5258 wire_length_um=2.7976e+05 power_mw=41.483 period_ns=0.909
     setup_slack_ns=0.042861 hold_slack_ns=0.009551
   SIGNOFF PASS chipkill_slice_8800_deep: 30 passed; not applicable: frozen, antenna, levels, record

The bench adds the reset repair's five runs, chained onto release 4.0's entries, and all 18
items pass. The official draw keeps the survivor of run r33, the error counters' gate held open,
which changes no port (29 of 30; 27 of 30 and 19 of 20 by the design's own bench).

Against the first full pass
---------------------------

=========================================== ============== ============== ==============
Figure                                      run r32        run r35        Limit
=========================================== ============== ============== ==============
standard-cell area (sign-off)               5,210.7 um2    5,258.0 um2
utilization (project check)                 53.05%         53.26%         52 to 54%
setup slack, func SS (sign-off)             +37.5 ps       +42.9 ps       at least 0
hold slack, worst over modes and corners    +9.8 ps (FF)   +9.6 ps (FF)   at least 0
hold slack at TT (project check)            +13.8 ps       +13.0 ps       at least 0
hold and delay cells                        3.96%          4.13%          under 8%
SLVT cells                                  5.12%          4.89%          at most 28%
clock skew (core, link, fabric)             25.1, 20.1,    44.9, 15.5,    at most 80 ps
                                            5.5 ps         10.4 ps
insertion delay (core, link, fabric)        300.8, 292.6,  315.1, 320.2,  at most 350 ps
                                            290.1 ps       317.3 ps
port registers against the mean, func SS    15.7 ps        15.7 ps        at most 30 ps
static IR drop                              0.74%          0.44%          at most 2%
power on the workload                       41.268 mW      41.483 mW      at most 43.5 mW
wire length                                 280,212 um     279,760 um
coverage, lines and branches                99.71, 99.07%  99.71, 99.11%  at least 90%
=========================================== ============== ============== ==============

The netlist is synthesized afresh, 28,752 cells against 28,830, and the layout moves with it.
The core tree's skew rose from 25.1 to 44.9 ps and all three insertion delays by 15 to 28 ps,
still inside their limits; the causes were not traced. No hand-off was made, since release 4.0's
closure and hand-off are the second part of its work.
