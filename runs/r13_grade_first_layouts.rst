r13: first layouts of the DDR5-8800 grade
=========================================

The grade was built from its own copy of the sources (release 1.1's patched RTL, no patch of
its own) by ``make grade``: synthesis at 909 ps, the floorplan script with the frozen outline
and release 1.0's pins, scan swap and stitch, placement, the clock trees, repair, global and
detailed routing, fill and GDS, all with ``SPEED_GRADE=8800``. The whole flow takes about
90 s. Synthesis at 909 ps gave 26,640 cells (26,509 for release 1.1 at 1 GHz) and a worst
slack of -65 ps before placement, on ideal clocks and fan-out wires.

First pass: hold on scan inputs
-------------------------------

The first pass met setup and hold in functional mode at every corner (func SS +37.2 ps in the
flow's own timing), but four shift and capture endpoints missed hold, all from ``scan_in``:

::

   6_final  shift   SS           4458.5        -51.0          4
   6_final  shift   FF           4583.3        -34.5          4

   hold: 4 endpoints under 0 ps in 4 classes
          1      -34.5      -34.5     1      9.1  scan_in -> u_link_egress.read_half
          1      -33.8      -33.8     0      0.0  scan_in -> u_link_egress.skid_second
          1      -32.2      -32.2     0      0.0  scan_in -> u_read_queue.rd_poison
          1      -14.1      -14.1     1      8.6  scan_in -> u_ahb_registers.ahb_hrdata

The flow's repair constraints time the scan ports against ``clk_core`` with the DFI's 500 ps,
which no sign-off mode does. At 909 ps that leaves 409 ps from a west-edge ``scan_in`` pin to
a chain head in the egress at the east end, so setup repair drove those nets with pairs of
INVx8 SLVT repeaters and hold repair then found no room for its cells. The grade's flow now
times the scan ports against ``test_clk`` alone, as the shift and capture modes do
(``constraints/flow_repair.sdc``). The DDR5-8000 grade keeps its flow constraints, so that
releases 1.0 and 1.1 rebuild to the same routed DEFs.

Second pass: the spare cells and the sign-off
---------------------------------------------

The second pass (commit 5dd8ab5) also placed the ten spare groups (150 cells and ten tie
cells) before detailed placement. Every mode met at every corner in the flow's timing (func SS
+21.3 ps, hold +8.5 ps at FF), the project's own checks passed (scan shift on 16 chains,
four-state simulation, equivalence, TT hold +17.1 ps, hold cells 3.91%, SLVT 1.38%,
utilization 53.02%, skew at most 26.8 ps and insertion at most 306.4 ps), and the whole
sign-off of the grade passed 31 checks. Only ``record`` failed, since ``runs/signoff.csv`` had
no row of the grade yet.

::

   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for chipkill_slice_8800
   SIGNOFF FAIL chipkill_slice_8800 (not signed off): 31 passed; failed: record

The baseline's classes in this layout, at SS in functional mode:

=================================================== ========== ==========
Class                                               r12 (ps)   r13 (ps)
=================================================== ========== ==========
``lnk_in_data`` to the write-queue row              -44.8      +34.4
``lnk_in_be`` to the write-queue row                -29.9      +35.6
encoder stage 4 to 5                                -13.1      +27.0
decoder stage 2 to 3 (lanes)                        above 0    +30.7
worst of the layout (``rq_drain_gray_seen``)        above 0    +21.3
=================================================== ========== ==========

These are the flow's figures. The sign-off gave +29.6 ps of setup at SS and +7.3 ps of hold
at FF. The link parity now comes from XOR gates, and the link input paths still carry two
hold cells of 147 to 166 ps at SS, which they can spare. No path needed an RTL change, a new
floorplan or an ECO.
