r28: release 3.1's layout, SIGNOFF PASS at 4,705.4 um2
=======================================================

Release 3.0's netlist was laid out afresh by ``make area`` in ``build/compact_area`` on commit
cc0e0ad, with the port buffer cells, repair margins and recovery stage of
``flow/settings_area.tcl``. Synthesis, floorplan, placement and the clock tree are release
3.0's, and the port cells are swapped after the tree. Synthesis to the recovered GDS took
2 min 54 s on 8 threads. The sign-off of ``signoff/chipkill_slice_8800_compact_area.toml``
with ``--record`` gave SIGNOFF PASS in 8 min 14 s, and ``make area_checks``,
``test_area_utilization`` and ``test_area_floorplan`` passed on the same layouts.

::

   PASS  frozen       3 of 3 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   figures: ... cell_area_um2=4705.4 ... power_mw=40.663 period_ns=0.909 setup_slack_ns=0.023737 hold_slack_ns=0.003358
   SIGNOFF PASS chipkill_slice_8800_compact_area: 31 passed; not applicable: antenna, levels, record

How it got there
----------------

About twenty trial layouts came before this one, each about three minutes from synthesis.

* The port cells first went in before the tree. The trees then moved (the latest core register
  up to 15 ps later, design review row 57), so the swap moved to the repair step, after the
  tree. This layout's insertion delays are within 2.5 ps of release 3.0's.
* HB3 port cells left a hold cell on every link bit and most DFI bits. With HB4, 298 hold cells
  stay on the DFI read paths and 7 on the link data (design review row 59).
* The first recovery stage trusted its estimates. A resized cell's nets are routed again, and
  one scan input net came back 5.5 fF lighter, so its path lost 15 ps of hold and ended at
  -9 ps. The stage now routes and extracts after its edits, takes back those that end under
  1 ps and repeats. Here it took back 23 of 469 edits in its first round and none in its second.
* Removing repair buffers on joined nets of up to 40 um gave 401 slew violations at SS, and a
  plain port buffer made a delay cell gave two. Repair buffers now go only where the
  joined net stays within 20 um and four loads, and a cell that the stage enlarges must not
  add a slew or capacitance violation.
* A hold margin of 4 ps in repair left the routed layout at -4.4 ps, and setup repair at -10 ps
  with a hold margin of 10 ps left it at -0.9 ps. The stage mends such an endpoint by enlarging the last delay cell on its path. Here
  it enlarged ``hold4208`` (BUFx4 to HB2) on a scan input.

Against release 3.0
-------------------

=========================================== ============== ============== ==============
Figure                                      release 3.0    release 3.1    Limit
=========================================== ============== ============== ==============
standard-cell area (sign-off)               4,862.3 um2    4,705.4 um2    at most 4,716
placed cells                                33,020         31,069
power on the workload (sign-off)            41.284 mW      40.663 mW      at most 41.284
setup slack, func SS (sign-off)             +31.0 ps       +23.7 ps       at least 0
hold slack, worst over modes and corners    +7.5 ps        +3.4 ps        at least 0
hold slack at TT (sign-off)                 +12.0 ps       +8.8 ps        at least 0
hold slack at TT (project check)            +12.6 ps       +4.3 ps        at least 0
hold and delay cells                        4.49%          3.08%          under 8%
SLVT cells                                  6.24%          1.45%          at most 28%
clock skew (core, link, fabric)             23.0, 5.9,     23.5, 5.6,     at most 80 ps
                                            10.8 ps        10.4 ps
insertion delay (core, link, fabric)        277.9, 274.8,  275.4, 274.3,  within 10 ps of
                                            272.6 ps       271.3 ps       release 3.0
port registers against the mean (sign-off)  12.7 ps        15.7 ps        at most 30 ps
utilization (project check)                 66.58%         65.38%         63.5 to 65.5%
wire length (sign-off)                      243,468 um     243,420 um
static IR drop, 2.75 mW per memory          0.79%          0.79%          at most 2%
                                            (5.5 mV)       (5.5 mV)
DRC (sign-off)                              0              0              0
=========================================== ============== ============== ==============

Cells by group, from ``make area_census_3_1`` (run r27's groups), after routing and after the
recovery stage:

=============== ========= ======= =========== ======= ========= =======
Group           3.0 cells 3.0 um2 3.1 routed  um2     3.1 cells 3.1 um2
=============== ========= ======= =========== ======= ========= =======
spare cells     160       20.3    160         20.3    160       20.3
hold cells      2,469     194.2   913         56.8    546       32.9
port buffers    1,941     157.8   1,941       165.3   1,941     165.3
repair buffers  1,620     99.9    1,782       119.5   1,777     119.1
clock tree      301       57.8    301         57.8    301       57.8
scan flip-flops 6,601     2,406.1 6,601       2,406.1 6,601     2,406.1
clock gates     29        7.6     29          7.6     29        7.6
lockup latches  101       22.1    101         22.1    101       22.1
logic           19,798    1,896.5 19,613      1,874.2 19,613    1,874.2
total           33,020    4,862.3 31,441      4,729.6 31,069    4,705.4
=============== ========= ======= =========== ======= ========= =======

* The port cells and repair margins took 132.7 um2 before the recovery stage, and the stage
  took 24.2 um2 more (372 cells removed, 74 made smaller, one enlarged).
* The port buffers grew by 7.5 um2: HB4 (0.102 um2) stands on 918 inputs where BUFx3
  (0.087 um2) stood.
  Repair sized all 640 ``dfi_wrdata`` HB1 cells up to BUFx2 for their 10 fF load, which is
  still smaller than the tool's BUFx3.
* The repair buffers grew by 19.2 um2, from setup repair on the slower input cells. This was
  not traced further.
* The SLVT share fell from 6.24% to 1.45%, since the 1,358 BUFx3 SLVT port buffers are gone.

Hold cells by sink, and those needed in some mode and corner (slack under own delay):

=========================================== ========= ========== ========= ==========
Sink                                        3.0 cells 3.0 needed 3.1 cells 3.1 needed
=========================================== ========= ========== ========= ==========
``u_chipkill_decoder.g_input[*].data_q``    1,222     741        298       195
``u_link_ingress.wq_wr_row`` (D)            585       298        21        13
``lnk_out_data`` ports                      254       0          6         0
``u_ahb_registers.counter``                 161       0          132       0
``u_link_ingress.wq_wr_row`` (D and logic)  71        19         0         0
``ahb_hrdata`` ports                        32        0          21        0
others                                      144       37         68        41
=========================================== ========= ========== ========= ==========

Power by group, from ``make area_power_breakdown`` against run r25's table, both without the
memories' fixed 24.75 mW (the breakdown's own groups, which put the 20 spare flip-flops with
the flip-flops and the other spares with fill):

================== ======= ======= ======
Group              3.0, mW 3.1, mW Change
================== ======= ======= ======
scan flip-flops    7.794   7.801   +0.007
logic              3.084   3.013   -0.071
clock tree buffers 2.345   2.346   +0.001
port buffers       1.227   1.074   -0.153
repair buffers     0.772   0.824   +0.052
memories           0.659   0.667   +0.008
hold cells         0.522   0.058   -0.464
clock gates        0.067   0.067   0.000
lockup latches     0.064   0.064   0.000
total              16.534  15.913  -0.621
================== ======= ======= ======

Not checked here
----------------

The merged constraints that the stage times are 5 to 8 ps more pessimistic than the modes on
the port paths, so about 11 um2 of hold cells that no mode needs stay (design review row 61).
The hold cells between a port and its buffer are never candidates (row 62). The six extra
mutant draws of run r22 were not run again, since the RTL and the benches are release 2.2's.
The hand-off's timing check is in the integration notes.
