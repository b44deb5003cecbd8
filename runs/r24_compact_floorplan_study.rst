r24: floorplan study of release 3.0
===================================

The three memory arrangements of the specification (Release 3.0: compact derivative) were
taken through placement, the tree, repair and global route at 0.909 ns, each from release
2.2's netlist, in the derivative's outline of 149.04 by 93.15 um, with 4 threads and the same
flow and settings but for the memory places. The arrangements were set in scratch settings
files beside ``flow/settings_compact.tcl`` (``OUTLINE=compactB`` and ``compactC``), which are
not kept. Each took 77 s. The figures come from the flow's reports at global route, from
``scripts/path_classes.tcl`` (worst setup slack at SS of each class of functional path, with
the global routes' parasitics) and from ``scripts/bus_lengths.tcl`` (half-perimeter wire
length of the nets on each memory port and each data port group). The study ran while the
review of the section was still being written; its findings came in afterwards and are in
the design review document.

========================================= ========== ========== ========== ==========
Figure at global route                    2.2        A          B          C
========================================= ========== ========== ========== ==========
DFI read to decoder, SS (ps)              +51.6      +92.0      +71.9      +10.8
decoder stages                            +51.4      +44.1      +26.7      +20.3
decoder to merge                          +518.4     +511.0     +472.3     +480.9
write queue to merge                      +158.2     +166.7     +162.1     +139.2
merge and encoder stages                  +17.3      +32.3      +40.2      +22.7
merge to DFI write                        +71.5      +57.1      +72.3      +92.0
decoder to read queue                     +238.9     +203.8     +181.8     +105.2
link ingress inputs                       +22.4      +24.1      +37.7      +75.9
read queue to egress                      +461.2     +423.2     +467.2     +417.2
link egress outputs                       +255.5     +209.0     +184.3     +237.7
scheduler inputs                          +31.1      +95.5      +55.3      +16.4
wire length, all nets (um)                229,287    218,941    221,948    227,725
write-queue read nets (um)                23,202     19,529     21,722     19,609
read-queue write nets (um)                10,833     10,162     9,451      8,023
read-queue read nets (um)                 2,505      7,728      2,157      9,978
overflow                                  none       none       none       none
fullest tile (share, layer, place)        74.5% M2   82.4% M6   82.6% M4   77.0% M6
                                          north row  under WQ 4 beside the  under WQ 4
                                                                keep-out
port registers from the mean, core /      6.0 / 4.6  9.2 / 3.0  13.3 /     5.1 / 6.6
link / fabric, SS after the tree (ps)     / 3.8      / 4.8      26.2 / 3.5 / 5.0
tree buffers                              437        283        317        484
mean insertion, core / link / fabric (ps) 288 / 279  265 / 272  272 / 266  270 / 278
                                          / 289      / 268      / 261      / 266
utilization (release 2.2: routed)          53.27%     66.6%      66.5%      67.0%
========================================= ========== ========== ========== ==========

Release 2.2's column is its own global route (run r21), timed the same way.

Choice
------

Arrangement A is chosen. It has the shortest wires, 4.6% under release 2.2 and 1.4% and 3.9%
under B and C, and the best turnaround: its worst stage on the read-modify-write path (merge
and encoder at +32.3 ps) is 5.6 ps above B's decoder stages and 12 ps above C's, and its DFI
inputs have +92 ps. Every port path has at least the link inputs' +24.1 ps, which is release
2.2's figure, and the port registers stand within 9.2 ps of their mean arrival. Its tree is the
smallest, at 283 buffers against release 2.2's 437, because the longest branch is shorter and
the gated branches need less padding, as the specification expected.

* B puts the link's port registers 26.2 ps from their mean arrival, close to the limit of
  30 ps, with the fifth write-queue memory and its link registers in the second tier. Its
  fullest tile is M4 beside the keep-out, between it and that memory.
* C moves half of the read queue down, which lengthens the read-queue read nets fourfold and
  the wires in all by 8,800 um over A. Its DFI inputs keep only +10.8 ps and its scheduler
  inputs +16.4 ps. The cause was not traced.
* A's fullest tile is M6 under the fifth write-queue memory, at the mouth of the channel
  between the queues, at 82.4%. The detailed route is the test of it.

The read-queue memory in A's second tier sends its read data 33 um north to the egress, and
that class keeps +423 ps. A's larger share of SLVT cells after repair (6.2% against 1.6% and
1.1%) was not traced in the study, and the layout's record gives the routed figure.
