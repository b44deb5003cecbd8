r02: first routed layout
========================

The flow was taken through the clock tree, repair, global and detailed routing, fill and
GDS. RTL to GDS takes about 2.5 minutes on 8 threads.

The first clock-tree run left three hold checks at about -4.8 ns in the shift and capture
modes. The test-mode port budgets fell on the functional clock ports, which made the clock
muxes gating checks between a clock and a data input. The tester holds the functional
clocks low in test, so the shift and capture constraints now say so by case analysis, and
every mode then meets hold.

Hold repair with buffers alone took 9.2% of the standard-cell area. With the kit's delay
cells allowed, it took 3.8%. Hanging each memory clock pin 25 to 40 ps ahead of its domain's
registers, rather than at their mean, took the hold cells at the memory inputs from 330 to
99. About 1,700 of the 2,114 hold cells sit on port input paths, which is more than the
plan's 1% share for DFI inputs assumed.

=========================== ======================= =====================
Figure                      After repair (4_repair) Final (6_final)
=========================== ======================= =====================
setup WNS SS, core          +11.5 ps                +94.2 ps
setup WNS SS, link          +0.4 ps                 +16.0 ps
setup WNS SS, fabric        +493 ps                 +504.6 ps
hold WNS func SS / TT / FF  +26.6 / +14.7 / +10.1   +20.0 / +10.5 / +7.2
hold cells                  3.71%                   3.77%
overflow                    none                    none
router DRC                  not run                 0
utilization                 not measured            52.8%
=========================== ======================= =====================

Clock trees after routing, functional mode at SS: insertion 274, 280 and 274 ps mean for
core, link and fabric, register spread 34, 31 and 5 ps, port registers within 16 ps of
the mean, clock-pin slew at most 50 ps at TT.

Left open: the fill uses only the kit's filler cells, which makes 250,000 instances and a
55 MB DEF.
