r27: standard-cell census of releases 3.0 and 2.2
=================================================

Release 3.0's routed layout (commit 2355924, ``build/compact``, routed DEF md5
200be1a6cccd5761829f514dc56f5207, checked before the run) and release 2.2's (``build/lp``,
routed DEF md5 876d06f7e33ae5cfc8a048d2d039ff03) were counted by ``make area_census``, which
runs ``scripts/cell_census.py`` on each routed netlist (md5 adedcd38024206fbdb0cb56928efba21 and
ec81aea6469293189d6d5ebaf2443cb4). The census ran from the working tree on commit 13217c7, with
``census.mk`` included from a scratch makefile beside the project's own, before the Makefile
included it. Cell areas come from the SIZE lines of the kit's R, L and SL cell LEFs.
Each hold cell's need comes from ``scripts/hold_needs.tcl`` in the func, shift and capture
modes at SS, TT and FF, with the layout's own extracted parasitics, in 18 single-thread
sessions under ``make -j9``. The whole target took 10 s.

The groups are taken by instance name and cell, in this order: spare cells (``spare_*``), hold
cells (``hold*``), port buffers (``input*``, ``output*``, ``port_buffer*``), repair buffers
(``rebuffer*``, ``load_slew*``, ``remap*``, ``split*``), clock tree (the tree's names in the
power breakdown), scan flip-flops (``SDF*``), clock gates (``ICG*``), lockup latches
(``scan_lockup*``) and logic. The nine memories are left out, and the routed netlists carry no
taps, fillers or decaps. The totals are run r25's cell areas.

=============== ========= ========= ========= ========= =========
Group           2.2 cells 2.2 um2   3.0 cells 3.0 um2   3.0 share
=============== ========= ========= ========= ========= =========
spare cells     160       20.3      160       20.3      0.42%
hold cells      2,239     185.7     2,469     194.2     3.99%
port buffers    1,942     156.6     1,941     157.8     3.25%
repair buffers  1,558     101.7     1,620     99.9      2.05%
clock tree      457       86.6      301       57.8      1.19%
scan flip-flops 6,601     2,406.1   6,601     2,406.1   49.48%
clock gates     29        7.6       29        7.6       0.16%
lockup latches  100       21.9      101       22.1      0.45%
logic           19,741    1,888.9   19,798    1,896.5   39.00%
total           32,827    4,875.2   33,020    4,862.3   100.00%
=============== ========= ========= ========= ========= =========

Hold cells and the port buffers sized as delay cells (387 cells, 24.2 um2) take 4.49% of
release 3.0's cell area, and 4.17% of release 2.2's (283 cells, 17.5 um2), as in run r25.

Against the first reading and the power table
---------------------------------------------

The first reading of release 3.0 gave the same totals and the same spare, hold and repair
groups. The other groups differ by cells that the netlist places on a group boundary:

============================= ===== ===== ===============================================
Cells                         Cells um2   In the census
============================= ===== ===== ===============================================
reset synchronizer flip-flops 10    3.8   logic, not flip-flops (DFFASRHQNx1 without scan
                                          in the five ``u_rst_*_sync`` synchronizers)
tree cells not ``clkbuf*``    20    3.6   clock tree, not logic (11 ``clock_delay``, 8
                                          ``memory_clock``, 1 ``clock_branch``)
``port_buffer*`` cells        21    1.9   port buffers, not logic (16 on ``scan_in``,
                                          ``clk_core``, ``clk_lnk``, ``clk_fab``,
                                          ``test_clk``, ``scan_en``)
clock gates                   29    7.6   a group of their own, not logic
lockup latches                101   22.1  a group of their own, not logic
============================= ===== ===== ===============================================

With these cells moved back, the census gives the first reading to the cell and to 0.1 um2:
scan flip-flops 6,611 and 2,409.9 um2, clock tree 281 and 54.3 um2 (54.25), port buffers 1,920
and 155.9 um2, logic 19,959 and 1,927.9 um2.

The power table of run r25 counts 301 tree buffers and 1,941 port buffers, as the census does.
Its 6,621 flip-flops are the census's 6,601 and the 20 spare flip-flops
(``spare_*_sdfhx1_*``), which the power breakdown groups by cell before name. It puts the
other 140 spare cells under fill, taps and spares, which run r25 left out, so its groups sum to
32,880 of the 33,020 cells.

Port buffers
------------

============================= ========= ========= ========= =========
Cell                          2.2 cells 2.2 um2   3.0 cells 3.0 um2
============================= ========= ========= ========= =========
BUFx3_ASAP7_75t_SL            1,209     105.8     1,358     118.8
HB1xp67_ASAP7_75t_R           258       15.0      347       20.2
BUFx2_ASAP7_75t_R             313       22.8      130       9.5
BUFx2_ASAP7_75t_L             95        6.9       37        2.7
HB4xp67_ASAP7_75t_R           17        1.7       35        3.6
HB3xp67_ASAP7_75t_R           6         0.5       5         0.4
six others                    44        3.8       29        2.6
============================= ========= ========= ========= =========

Of release 3.0's 387 delay cells, 256 are the port buffers of ``lnk_out_data``, 42 of
``dfi_wrdata``, 32 of ``ahb_hrdata`` and 40 of ``dfi_rddata``.

Hold need
---------

A hold cell is needed in a mode and corner where its slack less its own delay is under 0 ps.
Shift and capture give the same figures for every hold and delay cell of both layouts, so the
table names both.

==================================== ========= ========= ========= =========
Binding mode and corner              2.2 cells 2.2 um2   3.0 cells 3.0 um2
==================================== ========= ========= ========= =========
shift and capture FF                 547       50.0      893       79.2
shift and capture TT                 0         0         187       18.8
shift and capture SS                 1         0.1       14        1.2
func, shift and capture FF           0         0         1         0.1
needed in no mode and corner         1,668     133.7     1,369     94.6
untimed or missing, else not needed  23        1.9       5         0.4
==================================== ========= ========= ========= =========

No hold cell binds in func alone. At a 5 ps margin, 840 of release 3.0's hold cells (54.2 um2)
are needed nowhere, and at 10 ps 427 (25.9 um2). Each figure is for the cell alone, and 1,014
of the 1,369 cells needed nowhere at 0 ps stand beside another hold or delay cell, with which
they share a slack. For example, ``hold5933`` (24.4 ps) and ``hold5934`` (13.7 ps) stand in
series on ``lnk_in_data[125]`` with 26.3 ps of hold slack at capture FF. Either can go, but not
both. The five untimed cells are on the reset inputs of the synchronizers and on ``scan_en`` at
``u_link_ingress.wq_wr_row``.

Hold cells from 2,239 to 2,469
------------------------------

The rise sits at the outputs. Release 2.2 had no hold cell ahead of an output port, and release
3.0 has 290 (17.0 um2), nearly all HB1:

============== ========= ========= ========== ========= ========= ==========
Port group     2.2 cells 2.2 um2   2.2 needed 3.0 cells 3.0 um2   3.0 needed
============== ========= ========= ========== ========= ========= ==========
dfi_rddata     1,255     113.0     358        1,219     105.0     741
lnk_in_data    556       43.5      135        549       44.1      249
none           326       20.9      26         308       19.8      43
lnk_out_data   0         0         0          254       14.8      0
lnk_in_be      65        5.2       23         71        5.5       39
ahb_hrdata     0         0         0          32        1.9       0
scan_in        17        1.4       3          9         0.8       9
other          20        1.6       3          27        2.2       14
============== ========= ========= ========== ========= ========= ==========

* The 254 hold cells on ``lnk_out_data`` and the 32 on ``ahb_hrdata`` stand behind port
  buffers that repair had already sized as HB1 (256 and 32 in release 3.0, against 241 and 16
  in release 2.2, where the rest were BUFx3 SLVT). None of them is needed in any mode and
  corner, even at 10 ps. Their least slack less delay is 17.1 ps on ``lnk_out_data`` and
  12.3 ps on ``ahb_hrdata``, both at capture FF.
* Timed once more by hand with the flow's repair constraints (``hold_needs.tcl`` with
  ``MODE=flow_repair``) at SS, TT and FF on the routed layout, they leave at least 10.0 ps on
  ``lnk_out_data`` and 5.3 ps on ``ahb_hrdata`` without them. Only 2 of the 286 would miss the
  repair's margin of 10 ps there. Repair inserted them on global-route parasitics, which were
  not timed again here, so why it needed them was not traced.
* Elsewhere there are 60 fewer. The decoder's input registers (``g_input[*].data_q``) have 33
  fewer, the scan inputs of ``dfi_wrdata_q`` 59 fewer, and the decoder's delay stage
  (``g_delay[*].data_q``) and the write-queue memories' write data 18 and 8 new ones.
* The area rose by 8.5 um2 only, because HB1 cells replaced HB3 (HB1 382 to 766, HB3 1,211 to
  983). Release 3.0's hold cells are needed more often (1,095 against 548), which agrees with
  its lower hold slack at TT in run r25.

SLVT share from 5.30% to 6.24%
------------------------------

The SLVT cells rose from 1,739 of 32,827 to 2,059 of 33,020 (320 more), in three places:

=============== ========= ========= ====== ==================================================
Group           2.2 SLVT  3.0 SLVT  Change Where
=============== ========= ========= ====== ==================================================
port buffers    1,222     1,371     +149   inputs +230 (``dfi_rddata`` +119, ``lnk_in_data``
                                           +102), outputs -81 (``dfi_wrdata`` -46,
                                           ``ahb_hrdata`` -16, ``lnk_out_data`` -14)
logic           438       596       +158   ``u_slice_control`` +70, ``u_error_counters``
                                           +67, ``u_chipkill_decoder`` +28
repair buffers  57        69        +12    ``u_link_egress`` +9
other groups    22        23        +1     hold cells +3, clock gates -2
=============== ========= ========= ====== ==================================================

* The input port buffers went from BUFx2 R and L to BUFx3 SLVT. On ``dfi_rddata`` BUFx2 R fell
  from 225 to 71 and BUFx3 SLVT rose from 391 to 507, and on ``lnk_in_data`` BUFx2 R and L fell
  from 136 to 47 and BUFx3 SLVT rose from 94 to 201.
* On the outputs the change runs the other way, since repair sized more of their buffers as
  HB1 delay cells.
* The logic cells are small gates swapped to SLVT: OR2x2 +41, AND2x2 +13, INVx2 +10, NAND2x1 and
  NOR2x1 +9 each, AND2x4 +7. An unnamed cell counts in the unit of the registers that it drives.

Why repair chose BUFx3 SLVT for more input buffers, and SLVT gates in the slice control and
error counters, was not traced.

Checks of the script
--------------------

``tests/census_checks.sh`` (``make test_census`` with ``census.mk``) runs the script on small
netlists made for the test. It must refuse a cell with no LEF size, a statement that it does
not read, a hold table of another layout and a missing netlist, and it must count an untimed
hold cell apart from those needed nowhere:

::

   pass: a master with no LEF size refused (cell_census: .../unknown_master.v: no LEF size for BOGUSx1_ASAP7_75t_R (_9999_))
   pass: a statement that is not read refused (cell_census: .../unparsed.v line 3606: cannot parse 'assign y = n5;')
   6 passed, 0 failed

With the LEF check taken out of a scratch copy of the script, the test failed as it should
(``FAIL: a master with no LEF size accepted``, 5 passed, 1 failed). With the routed files
missing, ``make area_census`` stops at the first stamp (``stamp: missing input``).

Not measured
------------

* The need of a cell is an estimate for that cell alone. Removing it also changes its
  driver's load and wire, and cells in series share one slack, so the cells needed nowhere are
  an upper bound on what can go. The recovery stage must time what it removes.
* Shift and capture are timed with their own constraints. The repair constraints were timed
  by hand only for the output hold cells above.
* Power by group is run r25's and was not measured again. No sign-off ran.
