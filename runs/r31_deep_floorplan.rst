r31: release 4.0's floorplan at global route
============================================

The derivative's netlist of run r30 was taken through the tree, repair and global route in
two arrangements of the memory row, in the outline of run r30 (core 193.536 by 120.960 um),
by ``make deep_grt`` in ``build/deep`` on commit 97b6965 (arrangement A) and with the memory
places that ``flow/settings_deep.tcl`` now holds (arrangement B). ``make deep_floorplan_figures``
gave the path classes, bus lengths and fullest tiles, and ``make deep_census
CENSUS_STAGE=5_grt`` the cells by group. Each run took about three minutes on 8 threads.

* A is release 1.0's formula: the write queue from the core's west edge and the read queue to
  its east edge, which leaves a channel of 38.23 um between the groups.
* B pulls the groups toward the middle with a channel of 8.86 um, the write queue from 17.28 um
  and the read queue to 181.22 um, which leaves columns of 15.1 and 14.5 um at the west and east
  core edges. Every memory keeps its row (bottom edge at 65.07 um) and orientation.

Why a second arrangement
------------------------

A missed hold in the test modes and the port-register limit. In shift and capture mode at FF,
530 endpoints missed hold by up to 13.8 ps, the worst
``dfi_rddata_valid[0]`` to ``u_chipkill_decoder.s0_valid_q[0]``, whose register is clocked
44 ps after the reference of the port budgets. The core tree had a spread of 52.2 ps at SS, and
the port registers sat 35.1 ps from the mean arrival of ``test_clk`` against the limit of
30 ps. The placement picture showed why. The wide channel drew the slice control and its
128-line maps north between the groups, up to the link band, so the core tree spanned the
whole height of the die at its centre as well as the DFI registers along the south edge. B
leaves no room there, so the control logic moves to the west column beside the ``sch_`` pins
and under the write queue.

Against release 2.2
-------------------

========================================== ============= ============= =============
Figure (global route, flow reports)        release 2.2   4.0 A         4.0 B
========================================== ============= ============= =============
setup slack, func SS                       +17.3 ps      +26.8 ps      +24.1 ps
hold slack, worst mode and corner          +10.1 ps (FF) -13.8 ps (FF) +6.6 ps (FF)
core tree spread, func SS                  22.9 ps       52.2 ps       32.9 ps
core insertion (mean), func SS             288.3 ps      321.6 ps      299.5 ps
port registers, func SS (core)             -7.9 ps       -24.1 ps      +16.1 ps
port registers, test modes SS              -18.0 ps      -35.1 ps      +18.2 ps
port registers, test modes FF              +10.6 ps      -33.0 ps      -23.7 ps
overflow after global route                1 track       3 tracks      1 track
signal wire, half-perimeter                229,287 um    267,424 um    254,044 um
write-queue read port nets                 23,202 um     20,430 um     22,116 um
read-queue write port nets                 10,833 um     11,268 um     9,534 um
``dfi_rddata`` / ``dfi_wrdata`` nets       1,498 / 1,455 1,333 / 1,317 1,452 / 1,316
fullest tile (5.7 um square)               M2 74.5%      M6 78.8%      M2 81.1%
standard cells                             32,827        35,447        35,524
standard-cell area                         4,875.2 um2   5,199.3 um2   5,231.6 um2
========================================== ============= ============= =============

Worst setup slack at SS by class of path:

============================ =========== ======== ========
Class                        release 2.2 4.0 A    4.0 B
============================ =========== ======== ========
DFI read to decoder          +51.6       +73.0    +41.5
decoder stages               +51.4       +37.9    +48.0
write queue to merge         +158.2      +121.0   +139.6
merge and encoder stages     +17.3       +26.8    +24.1
merge to DFI write           +71.5       +30.1    +55.9
decoder to read queue        +238.9      +223.5   +156.0
link ingress inputs          +22.4       +54.5    +67.5
scheduler ports              +31.1       +39.2    +24.5
to scheduler ports           +194.3      +92.7    +199.2
============================ =========== ======== ========

The turnaround keeps its room in both: the memory read path to the merge has 121 to 140 ps
and the encoder stage 24 to 27 ps. The fullest tiles lie along the south edge under the DFI
pins in all three layouts, with the share about 5 points above release 2.2's, and no tile
around the keep-out is among the ten fullest.

Cells by group at global route (``make deep_census CENSUS_STAGE=5_grt``):

=============== ========= ======= =========== ======= =========== =======
Group           2.2 cells 2.2 um2 4.0 A cells A um2   4.0 B cells B um2
=============== ========= ======= =========== ======= =========== =======
spare cells     160       20.3    160         20.3    160         20.3
hold cells      2,239     185.7   1,868       151.1   1,935       158.6
port buffers    1,942     156.6   1,938       136.6   1,937       150.2
repair buffers  1,558     101.7   2,308       146.8   2,296       143.9
clock tree      457       86.6    374         70.5    526         97.9
scan flip-flops 6,601     2,406.1 7,058       2,572.6 7,058       2,572.6
clock gates     29        7.6     42          11.0    42          11.0
lockup latches  100       21.9    122         26.7    112         24.5
logic           19,741    1,888.9 21,577      2,063.7 21,458      2,052.5
total           32,827    4,875.2 35,447      5,199.3 35,524      5,231.6
=============== ========= ======= =========== ======= =========== =======

Decision
--------

B is kept. It meets hold in every mode, brings the port registers within the limit in every
mode, halves the core tree's spread against A, and saves 5% of the signal wire. It gives up
2.7 ps of setup at SS and adds 152 clock buffers, which the power of run r32 carries. The
places sit in ``flow/settings_deep.tcl``, and the floorplan check compares each memory with
them. B's link register offset of +20.4 ps at SS is the figure to watch in run r32.

Not checked here
----------------

IR drop, power, DRC and the sign-off's own clock figures come with the routed layout (run r32).
The congestion map was read from the fullest tiles, not from a picture of every layer.
