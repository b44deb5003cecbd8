r30: release 4.0's first synthesis and outline
==============================================

Release 4.0's patched copy (release 2.2's sources with the derivative's RTL patch) was
synthesized and placed by ``make deep_place`` in ``build/deep`` on commit 97b6965, with
``LANES`` = 8 and the outline formula of the specification at 53% and 1.6:1. Synthesis to the
placed database with scan flip-flops, clock gates and stitched chains took under a minute on 8
threads.

Synthesis
---------

The derivative has 28,830 synthesized cells and 7,068 flip-flops, against release 2.2's 26,548
and 6,611. The planned size was release 2.2's plus the deeper queues, about 27,000 cells. The
457 new flip-flops are the doubled claim and done maps (256), the 128 new poison bits, the gate
of the read-port poison register and the wider pointers, counts and tags. ``LANES`` stays 8.

=================== ========= ========= ========= ========= ========== ==========
Unit                2.2 cells 4.0 cells 2.2 flops 4.0 flops 2.2 um2    4.0 um2
=================== ========= ========= ========= ========= ========== ==========
u_chipkill_decoder  11,921    11,866    2,556     2,556     1,639.4    1,630.5
u_slice_control     3,327     4,958     842       1,155     485.3      699.8
u_merge_encoder     4,122     4,248     1,306     1,306     739.5      747.5
u_link_egress       2,061     2,086     839       847       347.4      351.1
u_read_queue        936       1,548     129       257       1,814.7    3,374.5
u_link_ingress      707       733       389       397       159.0      163.4
u_error_counters    983       971       323       323       150.3      149.3
u_ahb_registers     606       600       212       212       100.4      100.2
u_write_queue       343       345       0         0         2,134.6    3,977.6
others              1,542     1,475     15        15        76.9       72.9
total               26,548    28,830    6,611     7,068     7,647.6    11,266.8
=================== ========= ========= ========= ========= ========== ==========

The queue units' area includes their memories: 3,814.8 um2 for nine 128x64 memories in release
2.2 and 7,132.1 um2 for nine 256x64 memories here (estimates, from the generated views). The
standard cells grow from 3,832.8 to 4,134.7 um2 (7.9%). The flip-flops by domain are 5,602
(core), 1,251 (link) and 215 (fabric), against 5,161, 1,235 and 215.

Outline
-------

The formula takes the synthesized cell area, adds 0.073 um2 a flip-flop for the scan swap, 8%
for hold cells and 5% for repair and the tree, and divides the sum with the memories by 53%:
(4,134.7 + 0.073 x 7,058) x 1.13 = 5,254.5 um2, and (5,254.5 + 7,132.1) / 0.53 = 23,370.8
um2. On the row and site grid at 1.6:1 that gives a core of 193.536 by 120.960 um (3,584 sites
by 448 rows, 23,410.1 um2) and, with release 1.0's core margins, a die of 197.856 by 123.660 um
(aspect 1.6000). The plan's estimate was a core of about 193 by 120 um. The keep-out lies at
(92.928, 35.220) to (104.928, 47.220) um, 17.9 um below the memories' bottom edge at 65.070 um.

Placed timing
-------------

At SS with scan flip-flops, clock gates, the 5% derates and the uncertainty, the placed
derivative meets 0.909 ns with room:

============================= ============ ============ ==========
Figure (placement, SS)        release 2.2  release 4.0  Limit
============================= ============ ============ ==========
setup slack clk_core          +54.9 ps     +39.1 ps     about -45
setup slack clk_lnk           +119.9 ps    +89.8 ps     about -45
setup slack clk_fab           +645.2 ps    +616.3 ps
placed cells                  28,214       31,135
utilization (project check)   50.67%       51.34%       49.9 to 51.9 (4.0)
SLVT cells                    1.6%         1.4%         at most 28%
longest scan chain            430          467          at most 800
============================= ============ ============ ==========

The worst core path is the encoder stage (``u_merge_encoder.s4_data_q`` to ``s5_beats_q``), as
in release 2.2. The new map and poison selects are not among the worst paths, so no RTL change
was needed for timing. The limit of about -45 ps is the issue's 5% of the period.

Cells by group
--------------

From ``make deep_census CENSUS_STAGE=3_place`` (run r27's groups, netlists written from the
placed databases). Hold cells, port buffers and the tree come only after the tree.

=============== ========= ======= ========= =======
Group           2.2 cells 2.2 um2 4.0 cells 4.0 um2
=============== ========= ======= ========= =======
spare cells     160       20.3    160       20.3
repair buffers  1,520     98.4    2,144     131.8
scan flip-flops 6,601     2,406.1 7,058     2,572.6
clock gates     29        7.6     42        11.0
lockup latches  100       21.9    122       26.7
logic           19,804    1,894.7 21,609    2,065.1
total           28,214    4,448.9 31,135    4,827.5
=============== ========= ======= ========= =======

Not measured here
-----------------

Hold, TT hold, the hold-cell share, skew, insertion delay, the port registers, wire length, IR
drop, power by group and DRC come after the tree and routing, in runs r31 and r32. This
placement has the memory groups at the core's west and east edges, as the formula places
them, and run r31 judges that arrangement.
