r14: the DDR5-8800 grade after its review, SIGNOFF PASS
=======================================================

The review of the grade (design review rows 21 to 29) changed two things in the layout, both
in commit dc18871:

* Every Gray pointer bit is bounded at 700 ps from its register to the other side's
  synchronizer, in the grade's functional and flow constraints, so that two steps of a
  pointer reach the synchronizer in order even with 80 ps of skew at each end.
* The two spare flip-flops of each spare group are scan flip-flops (SDFHx1) with every input
  tied, and the project's scan checks pass ``spare_`` flops over.

The grade was rebuilt by ``make grade`` (90 s), checked by ``make grade_checks`` and signed
off by ``make grade_signoff_run SIGNOFF_FLAGS=--record``, which wrote the grade's rows to
``runs/signoff.csv``. ``make grade_handoff`` then wrote the grade's views to
``build/handoff_8800``. Releases 1.0 and 1.1 were rebuilt after the change to the shared
constraints, with the same routed DEFs (md5 66150a99... and 8ee4374a...).

::

   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          35 of 35 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  goals        8 of 8 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chipkill_slice_8800: 31 passed; not applicable: antenna, levels, record

Figures
-------

=========================================== ============ ============ =================
Figure                                      r13          r14          Limit
=========================================== ============ ============ =================
setup slack, func SS (sign-off)             +29.6 ps     +42.9 ps     at least 0
hold slack, worst over modes and corners    +7.3 ps      +6.3 ps      at least 0
hold slack at TT (project check)            +17.1 ps     +11.6 ps     at least 0
Gray pointer paths (worst, at SS)            209 ps       191 ps       at most 700 ps
hold and delay cells                        3.91%        4.04%        under 8%
SLVT cells                                  1.38%        3.37%        at most 28%
utilization                                 53.02%       53.17%       52 to 54%
clock skew (core, link, fabric)             26.8, 23.7,  28.9, 7.1,   at most 80 ps
                                            17.9 ps      20.8 ps
insertion delay (core, link, fabric)        295.4,       303.4,       at most 350 ps
                                            306.4,       298.7,
                                            294.0 ps     316.4 ps
port registers against the mean (sign-off)  21.0 ps      23.0 ps      at most 30 ps
static IR drop, 2.75 mW per memory          0.82%        0.82%        at most 2%
                                            (5.7 mV)     (5.7 mV)
cell area                                   4,833.9 um2  4,858.5 um2
placed cells                                33,042       33,158
=========================================== ============ ============ =================

Setup moved by 13 ps with a new placement, not by any one fix: the pointer bound leaves over
470 ps to spare on every pointer bit, and the spare flops are off every timed path. The
tightest setup classes at SS are now the read-queue drain compare in the slice control
(+34.8 ps in the flow), ``sch_sub`` into the slot registers (+49.6 ps, three hold cells of
127 ps), the lanes into decoder stage 3 (+61.5 ps) and the link data inputs (+60.8 ps, one
hold cell of 120 ps). Hold is tightest at FF on register-to-itself and scan paths (+6.3 ps).

Hold cells
----------

From ``build/handoff_8800/hold_buffers.txt`` (TT, all three modes):

=========================== ====== ========== ======
Where                       Cells  Area (um2) Share
=========================== ====== ========== ======
port inputs, DFI            1,282  118.1      2.43%
port inputs, link           650    55.3       1.14%
crossings timed in capture  165    13.4       0.27%
scan hops                   35     2.1        0.04%
other port inputs           83     7.3        0.16%
memory inputs               2      0.1        0.00%
=========================== ====== ========== ======

As in the releases, most hold cells sit on port inputs, where the budgets count from the mean
clock arrival (run r12 works out why). The plan's first split of the 8% does not hold, and
only the total is a target.

Not done
--------

No RTL patch, floorplan change or ECO was needed, so ``grade_8800/`` holds no patch and the
grade has no ECO stage. Moving the port-input hold cells behind the fan-out (review row 22)
was not tried, since the link and scheduler inputs keep 50 to 60 ps of setup slack at SS.
The release run (a clean clone through ``make signoff`` and the release bars) is recorded
separately.
