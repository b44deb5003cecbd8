Chipkill slice integration notes
================================

The chipkill slice is one flat ASAP7 block of 166.320 by 103.950 um with nine two-clock
memories placed inside it.
These notes are for the team that places it at the top level.
They describe release 1.1, which is release 1.0's routed layout with one functional ECO.
Every figure below comes from run r08, its sign-off and the ``make handoff`` that followed
it on the ECO database, except in the section on the DDR5-8800 grade, whose figures come from
run r14, in the section on release 2.1, whose figures come from run r17 and
``make grade_eco_handoff``, and in the section on release 3.0, whose figures come from run r25
and ``make compact_handoff``.

Changes in release 1.1
----------------------

Release 1.1 answers a disallowed AHB-Lite transfer with the two-cycle ERROR response, as
``doc/interface.rst`` specifies. Release 1.0 answered every transfer OKAY.
For the top level this changes the following:

* ``ahb_hresp`` is now driven by a register of ``clk_fab`` through its port buffer, and is
  timed against the AHB-Lite output budget of 1000 ps. Release 1.0 tied it low.
* Chain 15 holds one more flop (``u_ahb_registers.ahb_hresp``), between
  ``u_ahb_registers.word_q[9]`` and ``u_rst_fab_sync.reset_q``. It is now 214 cells long
  (213 flops and 1 lockup latch), and it inverts once more, so the test patterns of chain 15
  must be generated again. The other 15 chains are unchanged.
* Every hand-off view is written again from the ECO database.

The outline, the pins and their order, the supply straps, the clock trees (one more sink on
a ``clk_fab`` leaf), the port budgets and the place of every release 1.0 cell are unchanged.
The ECO added 20 cells beside the AHB-Lite registers, in sites freed from decaps, and removed
the tie cell of ``ahb_hresp``.

The DDR5-8800 grade
-------------------

Release 2.0 is the same block for DDR5-8800 channels, with ``clk_core`` and ``clk_lnk`` at
0.909 ns (1.1 GHz). ``clk_fab`` stays at 2.0 ns and ``test_clk`` at 10 ns. Its function is
release 1.1's. It has its own netlist and routed layout, built afresh from synthesis at the
grade's period, so every view differs from release 1.1's, but the following are the same, so
that the top level can take either grade in the same place:

* the outline (166.320 by 103.950 um), the pins, their layers and their order;
* the supply straps on M7 and the keep-out, which holds no cell and no wire below M6;
* the port budgets in ps (they do not scale with the period) and the output loads;
* the nine memories' places, and 16 scan chains of one domain each (6,601 flops and 46
  lockup latches, in a new order, so the test patterns must be generated for the grade).

``make grade_handoff`` writes the grade's views, of the same names and kinds as release
1.1's, into ``build/handoff_8800``. Its standalone SDCs carry the grade's periods, a bound of
909 ps on every crossing and reset pin, and 700 ps on each Gray pointer bit between the
queue sides. Timed in a fresh session with the hand-off files alone:

======= ============ ============ ============
Mode    Check        Hand-off     Sign-off
======= ============ ============ ============
func    setup, SS    +34.8 ps     +42.9 ps
func    hold, TT     +11.6 ps     +12.1 ps
func    hold, FF     +8.4 ps      +6.3 ps
shift   setup, SS    +4447.9 ps   +4486.9 ps
shift   hold, FF     +8.4 ps      +6.3 ps
capture setup, SS    +4447.9 ps   +4486.9 ps
capture hold, FF     +8.4 ps      +6.3 ps
======= ============ ============ ============

The differences have the causes given below for release 1.1. Further for the grade:

* Static IR drop is 0.82% (5.7 mV) on each rail with 2.75 mW in each memory, which leaves
  1.18% of the 2% to the top's grid.
* Mean register latency at SS is 292.2 ps on ``clk_core``, 296.4 ps on ``clk_lnk`` and
  311.3 ps on ``clk_fab`` (``clock_latency.txt``), so the top balances the grade's clocks to
  other figures than release 1.1's.
* Hold cells are 4.04% of the standard-cell area, 1,282 of them on DFI inputs and 650 on link
  inputs (``hold_buffers.txt``).
* The layout holds ten groups of spare cells for metal-only fixes, named ``spare_N_*``, each
  with two scan flip-flops and thirteen gates on one tie cell. Eight stand on a grid of four
  columns by two rows south of the memory row and two in the link band above the memories.
  Their outputs are open, so they are invisible at the ports.
* After a core reset the scheduler port stays closed for the same 24 core cycles, 21.8 ns at
  the grade.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with a metal-only ECO, made with seven of its spare
cells. It changes two rules of the AHB-Lite registers, as the interface document's section on
CONTROL while BUSY gives them cycle by cycle:

* A CONTROL write whose address phase finds STATUS.BUSY set, or that is taken at the edge at
  which another CONTROL write starts a command, gets the two-cycle ERROR response on
  ``ahb_hresp`` and starts no command, whatever its data. Releases 1.0 to 2.0 answer it OKAY
  and ignore it. A driver that sees ERROR on a CONTROL write must poll STATUS until BUSY is
  clear and write again.
* ID reads 0x434B_0002. Releases 1.0, 1.1 and 2.0 read 0x434B_0001.

No port, pin, layer, place or budget changes, and the top level takes release 2.1 in release
2.0's place. ``ahb_hresp`` keeps its register and port buffer, and only the transfers that get
ERROR grow by the refused CONTROL writes. The new logic reaches ``ahb_hresp`` from
``ahb_hwdata[1:0]`` as well, for a CONTROL write right behind another, and that path keeps
+537.6 ps of setup slack at SS inside the block.

Only the masks of M2, M3, M4, V1, V2 and V3 differ from release 2.0: 17 nets have new wiring
on those layers. M1, every layer from V4 up and every base layer are as in release 2.0, as are
the cells and their places, the fill, the supply straps and the clock trees. The scan chains
keep their order and length, but the capture logic of the AHB-Lite registers has changed, so
the stuck-at patterns must be generated again for release 2.1's netlist. Group 4 of the spare
cells keeps eight free cells and the other nine groups all fifteen of theirs.

``make grade_eco_handoff`` writes release 2.1's views, of the same names and kinds as release
2.0's, into ``build/handoff_8800_eco``. Its standalone SDCs are release 2.0's, and its fresh
session gives release 2.0's worst slacks (func setup +34.8 ps at SS, hold +8.4 ps at FF and
+11.6 ps at TT), beside the sign-off's +42.9, +6.3 and +12.1 ps, with the same causes.

Release 2.2
-----------

Release 2.2 is the DDR5-8800 grade with more clock gating, laid out afresh from its own
netlist. Nothing changes at the ports: the function is release 2.1's at every port, cycle for
cycle, ID reads 0x434B_0002, and the outline, pins, pin order, supply straps, keep-out, port
budgets and output loads are release 2.0's, so the top level takes release 2.2 in release
2.1's place. What differs:

* Power on the workload is 41.686 mW at TT, against 46.072 mW for release 2.1 (run r21), with
  the nine memories at 2.75 mW each. The block's own logic takes 16.9 mW in place of 21.3 mW.
* Static IR drop stays at 0.82% (5.7 mV) on each rail.
* Mean register latency at SS is 288.3 ps on ``clk_core``, 280.6 ps on ``clk_lnk`` and
  291.6 ps on ``clk_fab`` (``clock_latency.txt``), against release 2.0's 292.2, 296.4 and
  311.3 ps, so the top balances release 2.2's clocks to these figures.
* The scan chains hold the same 6,601 flops with 100 lockup latches in a new order, so the
  test patterns must be generated for release 2.2's netlist.
* Hold cells are 4.17% of the standard-cell area, 1,272 of them on DFI inputs and 661 on link
  inputs (``hold_buffers.txt``).
* The ten spare-cell groups keep release 2.0's 160 cells in the same groups, but only 18 of
  them stand exactly where release 2.0 has them, so an ECO script must find them by name.

``make lp_handoff`` writes release 2.2's views into ``build/handoff_8800_lp``. Its standalone
SDCs are release 2.0's. Timed in a fresh session with the hand-off files alone:

======= ============ ============ ============
Mode    Check        Hand-off     Sign-off
======= ============ ============ ============
func    setup, SS    +22.3 ps     +27.8 ps
func    hold, TT     +18.4 ps     +17.8 ps
func    hold, FF     +9.6 ps      +9.7 ps
shift   setup, SS    +4481.6 ps   +4507.7 ps
capture setup, SS    +4481.4 ps   +4507.4 ps
======= ============ ============ ============

Release 3.0
-----------

Release 3.0 is release 2.2 in the top level's smaller outline, laid out afresh from release
2.2's netlist with a new memory arrangement. The function is release 2.2's at every port,
cycle for cycle, and ID reads 0x434B_0002. The ports, their edges, their layers and their order
are release 2.2's, and so are the port budgets, the output loads and the keep-out's rule. What
differs:

* The die is 149.040 by 93.150 um (13,883 um2), with the core at (2.160, 1.350) to (146.880,
  91.800) um. Release 2.2's die is 166.320 by 103.950 um.
* Every pin has a new position on its edge. The link ingress pins are spread over the north
  edge from x = 2.16 to 73.52 um and the link egress pins from 75.52 to 146.88 um, DFI
  subchannel 0 over the south edge from 2.16 to 73.52 um and subchannel 1 from 75.52 to
  146.88 um, and the west pins from y = 1.35 to 91.80 um, each on its track in release 2.2's
  order. The abstract LEF of the hand-off gives every position.
* The supply pins are 14 M7 straps for ``VDD`` and 14 for ``VSS``, 0.544 um wide, from
  y = 1.341 to 91.809 um at a pitch of 10.8 um.
* The keep-out is the square from (68.520, 25.050) to (80.520, 37.050) um.
* Power on the workload is 41.284 mW at TT, against 41.686 mW for release 2.2 (run r25), with
  the nine memories at 2.75 mW each.
* Static IR drop is 0.79% (5.5 mV) on ``VSS`` and 0.70% (4.9 mV) on ``VDD``, against 0.82%
  (5.7 mV), so 1.21% of the 2% per rail is left to the top's grid.
* Mean register latency at SS is 267.9 ps on ``clk_core``, 272.9 ps on ``clk_lnk`` and
  270.4 ps on ``clk_fab`` (``clock_latency.txt``), against release 2.2's 288.3, 280.6 and
  291.6 ps, so the top balances release 3.0's clocks to these figures.
* The scan chains hold the same 6,601 flops with 101 lockup latches in a new order, so the
  test patterns must be generated for release 3.0's netlist.
* Hold cells are 4.49% of the standard-cell area, 1,263 of them on DFI inputs and 659 on link
  inputs (``hold_buffers.txt``).
* The ten spare-cell groups hold release 2.2's 160 cells at new places: eight between the
  core's south edge and the first memory tier, and two in the link band.

``make compact_handoff`` writes release 3.0's views into ``build/handoff_8800_compact``. Its
standalone SDCs are release 2.0's. Timed in a fresh session with the hand-off files alone:

======= ============ ============ ============
Mode    Check        Hand-off     Sign-off
======= ============ ============ ============
func    setup, SS    +26.1 ps     +31.0 ps
func    hold, TT     +12.6 ps     +12.0 ps
func    hold, FF     +10.0 ps     +8.9 ps
shift   setup, SS    +4471.9 ps   +4500.0 ps
shift   hold, FF     +4.7 ps      +8.9 ps
capture setup, SS    +4471.8 ps   +4499.8 ps
======= ============ ============ ============

Release 3.1
-----------

Release 3.1 is release 3.0 with 3.2% less standard-cell area, and it replaces release 3.0 in
the top level as it stands. The ports, pin shapes, supply pins, outline, keep-out, function,
ID 0x434B_0002 and port budgets are release 3.0's, and the sign-off's frozen check keeps the
ports, the pins and the outline against release 3.0's routed DEF. The scan chains hold the
same flops in the same order, so release 3.0's scan order and test patterns stand. What the
top level reads afresh:

* Power on the workload is 40.663 mW at TT, against 41.284 mW for release 3.0 (run r28), with
  the nine memories at 2.75 mW each.
* Static IR drop is 0.79% (5.5 mV), as in release 3.0.
* Mean register latency at SS is 268.1 ps on ``clk_core``, 272.2 ps on ``clk_lnk`` and
  269.1 ps on ``clk_fab`` (``clock_latency.txt``), against release 3.0's 267.9, 272.9 and
  270.4 ps. The trees are release 3.0's, so the top's balance stands.
* Hold buffers and delay cells take 3.08% of the standard-cell area, against 4.49%. Of the
  1,769, 930 are HB4 cells, nearly all port buffers of the DFI read and link inputs, and 546
  are hold repair's cells (``hold_buffers.txt``).
* The DFI read, link data and byte-enable inputs have an HB4 delay cell as their port buffer,
  so their input capacitance in the TT timing model rises from 0.89 to 1.04 fF on
  ``dfi_rddata[0]`` and from 0.70 to 0.89 fF on ``lnk_in_data[0]``. The pin shapes are release
  3.0's.

``make area_handoff`` writes release 3.1's views into ``build/handoff_8800_compact_area``.
Timed in a fresh session with the hand-off files alone:

======= ============ ============ ============
Mode    Check        Hand-off     Sign-off
======= ============ ============ ============
func    setup, SS    +13.2 ps     +23.7 ps
func    hold, TT     +8.6 ps      +9.3 ps
func    hold, FF     +2.9 ps      +3.4 ps
shift   setup, SS    +4467.7 ps   +4494.2 ps
shift   hold, FF     +2.9 ps      +3.4 ps
capture setup, SS    +4467.6 ps   +4494.1 ps
======= ============ ============ ============

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, after ``make signoff``.

============================== ====================================================================
View                           How it is made
============================== ====================================================================
``chipkill_slice.gds``         the routed DEF streamed with the kit's cell layouts; the memories
                               are cells that hold only their LEF pins
``chipkill_slice.lef``         abstract of the routed database, written in the TT session, pins
                               on their shapes, supply pins on the M7 straps, M1 to M7 obstructed
``chipkill_slice_ss.lib``,     timing model of func mode, one session a corner, from the routed
``_tt.lib``, ``_ff.lib``       database and SPEF, without the input driving cell
``chipkill_slice.v``           the routed netlist, without taps, decaps and fillers
``chipkill_slice.spef``        the router's extraction of the routed database
``func.sdc``, ``shift.sdc``,   standalone constraints of each mode, written from the routed
``capture.sdc``                database (see below)
``hold_buffers.txt``           hold buffers and delay cells by count, area and place
``clock_latency.txt``          clock latencies of each domain at SS, TT and FF
``timing_check.txt``           the standalone constraints timed in a fresh session
============================== ====================================================================

The standalone SDCs hold no ``source`` command, no path and no Tcl.
Each port budget counts from one register clock pin per clock, named in the file, which is
the pin nearest the clock's mean arrival at SS, TT and FF at once (at most 0.7 ps off).
The timer then takes that pin's latency at each corner.
Each file was read in a fresh session with only the netlist, the SPEF, the kit's Liberty and
the memory views.
Its worst slacks stand beside the sign-off's here.

======= ============ ============ ============
Mode    Check        Hand-off     Sign-off
======= ============ ============ ============
func    setup, SS    +47.9 ps     +54.2 ps
func    hold, TT     +19.4 ps     +18.8 ps
func    hold, FF     +9.1 ps      +8.6 ps
shift   setup, SS    +4445.1 ps   +4473.3 ps
shift   hold, TT     +15.5 ps     +18.8 ps
shift   hold, FF     +6.4 ps      +8.6 ps
capture setup, SS    +4445.1 ps   +4473.3 ps
capture hold, TT     +15.5 ps     +18.8 ps
capture hold, FF     +6.4 ps      +8.6 ps
======= ============ ============ ============

The larger differences have three causes, which ``timing_check.txt`` gives path by path:

* The sign-off extracts the layout again with its own settings and gets about 10% less wire
  capacitance. Endpoint by endpoint the two agree to a median of 1 to 3 ps, and the
  hand-off SPEF is the more pessimistic on the worst func setup path (-6.3 ps) and the
  worst test-mode hold path (-3.3 ps at TT, at the scan input of
  ``u_link_egress.skid_second[254]``).
* A lockup latch opens on the falling edge of the clock whose rising edge launches its data.
  The sign-off credits the common clock path across the two edges, and the fresh session
  does not, so test-mode setup through a latch reads 16 to 28 ps lower.
* The kit's ICG Liberty has a conditional clock arc that a stock OpenSTA session takes
  instead of the plain one when ``scan_en`` is held at 1, so that no rising clock passes any
  clock gate in shift mode and most registers go untimed. The session of this check keeps
  the plain arcs. A top-level timer must be seen to time all 16 clock gates in shift mode.

Pins
----

=========== ===== ========================================================================
Edge        Layer Pins
=========== ===== ========================================================================
north       M5    ``lnk_in_*`` on the west half, each data byte beside its enable, and
                  ``lnk_out_*`` on the east half
south       M5    ``dfi_*`` of subchannel 0 on the west half and subchannel 1 on the east
                  half; the read and write bits of each device side by side, in device
                  order from west to east
west        M4    clocks, ``test_clk``, resets, ``test_mode``, ``scan_en``, ``scan_in``,
                  ``scan_out``, ``sch_*`` and ``ahb_*``, from north to south
east        none
=========== ===== ========================================================================

The supply pins are the block's M7 straps: 15 for ``VDD`` and 15 for ``VSS``, each 0.544 um
wide, running the full core height (y = 1.341 to 102.609 um) at a pitch of 10.8 um.
The top connects to them from M8 with vias onto every strap.
The block draws nothing above M7.

IR drop
-------

The sign-off measured 0.74% (5.2 mV) of static drop on each rail inside the block, with
2.5 mW in each memory and every M7 strap held at the supply.
The drops add, so 1.26% of the 2% per rail is left to the top's grid down to the M7 straps.

Clocks
------

Each domain's tree starts at a clock mux by the west edge.
In func mode ``clk_core``, ``clk_lnk`` and ``clk_fab`` are timed and ``test_clk`` is held
low.
In shift and capture mode ``test_clk`` drives all three trees, with ``test_mode`` at 1 and
the functional clocks held low; ``scan_en`` is 1 in shift and 0 in capture.

Latency from the clock port, with derates off and the hand-off SPEF
(``clock_latency.txt``):

======== ========= ==================== ================== ==================
Corner   Clock     Registers, mean      Port registers     Memory clock pins
                   (range)              (range)            (range)
======== ========= ==================== ================== ==================
SS       clk_core  284.9 (272.9-298.0)  274.5-298.0        219.6-230.8
SS       clk_lnk   280.1 (267.8-283.2)  275.9-283.2        239.9-260.1
SS       clk_fab   292.0 (279.3-295.7)  282.4-286.1
TT       clk_core  214.1 (203.0-224.7)  204.4-224.7        163.1-168.2
TT       clk_lnk   210.5 (199.3-213.4)  204.7-213.4        174.5-193.2
TT       clk_fab   216.4 (207.2-219.7)  208.5-211.2
FF       clk_core  174.4 (162.8-183.6)  164.6-183.6        131.3-133.4
FF       clk_lnk   171.4 (160.8-174.2)  164.1-174.2        137.5-155.5
FF       clk_fab   173.1 (165.5-176.4)  165.7-168.9
======== ========= ==================== ================== ==================

All figures are in ps.
Port registers are the flip-flops within reach of a data port.
The memory clock pins hang ahead of their domain's registers on purpose (40 ps asked of the
tree, 30 to 60 ps at SS as built), to ease the memories' input hold.
The top should balance each of its clocks to the mean register latency of the domain.
The sign-off's own mean arrivals, from its extraction and with its derates, are 271.8,
269.9 and 281.1 ps at SS.

Port budgets
------------

Budgets count from each clock's mean arrival at its registers, through the reference pins of
the standalone SDCs.
The minimum input delays are the input hold that the block assumes: an input may change no
earlier than that after the clock's mean arrival at the block's registers.

=================== ========== ============= ============= =============
Interface           Clock      Input, max    Input, min    Output, max
=================== ========== ============= ============= =============
host link           clk_lnk    400 ps        0 ps          400 ps
DFI                 clk_core   500 ps        40 ps         500 ps
scheduler           clk_core   450 ps        0 ps          450 ps
AHB-Lite            clk_fab    1000 ps       0 ps          1000 ps
test ports          test_clk   3000 ps       0 ps          3000 ps
=================== ========== ============= ============= =============

The minimum output delay is 0 on every output.
Each reset is bounded at 1000 ps from its pin to its synchronizers, with removal not
checked.
Outputs are timed into 5 fF, the DFI write outputs into 10 fF.

Hold repair padded the input paths against these minimum delays.
Of the 2,330 hold buffers and delay cells (190.5 um2, 3.98% of the standard-cell area),
1,287 sit on DFI inputs and 486 on link inputs (``hold_buffers.txt``).
A top level that can promise a larger minimum input delay frees them, and the setup slack
they cost.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a reset
synchronizer on its own clock.
Every reset must be held low for at least 32 cycles of its own clock.

* A core reset alone empties both queues, clears the core side's counters, tags and
  reservations, and still drives the write data cycles of accepted writes on the DFI, poisoned.
  The link side raises ``lnk_out_flush`` until the link layer acknowledges on
  ``lnk_in_flush_ack``.
* A link reset alone clears the link side. The core side closes the scheduler port, lets
  every accepted slot finish, then clears its pointers and reports ready.
* A fabric reset alone clears the AHB-Lite registers and the fabric side of the counter
  handshake. It abandons an AHB-Lite transfer in progress and can cut an ERROR response
  after its first cycle, so ``rst_fab_n`` must also reset the AHB-Lite master (release 1.1).

After a core reset the scheduler port stays closed for 24 core cycles after the reset ends,
and until the link side is ready.

Scan
----

``scan_en`` selects shift, and ``test_mode`` switches every tree to ``test_clk`` and passes
the reset pins straight to their domains.
In func mode both must be held at 0; ``scan_out`` is then held low.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

======== =========== ======== ==============
Chains   Domain      Flops    Lockup latches
======== =========== ======== ==============
0 to 11  clk_core    429-430  1 to 4 each
12 to 14 clk_lnk     410-411  1 to 5 each
15       clk_fab     213      1
======== =========== ======== ==============

The chains hold 6,601 flops and 47 lockup latches (DLLx1) in all.
A chain runs branch by branch, where a branch is the set of flops behind one clock gate, and
a latch sits wherever the chain passes from one branch to the next.
Shifting through every chain passed in a simulation of the routed netlist without delays.

Thermal keep-out
----------------

The thermal sensor's keep-out is the square from (77.160, 28.650) to (89.160, 40.650) um.
It holds no cell, no supply shape and no signal wire or via on M1 to M5; the floorplan check
of the routed database counts zero of each.
Only M6 and M7 cross it, so the top may route M6 and M7 over the sensor's site, and M8 and
M9 anywhere over the block.

Memory views
------------

The memory ``ram_1w1r_128x64`` has views of the project's own: a LEF of 17.064 by 24.840 um,
Liberty at SS, TT and FF, and a behavioural model.
They are scaled from the kit's typical single-port 128x64 abstract, so every figure that
rests on a memory is an estimate, and the memories are empty cells in DRC and LVS.
When the real views arrive, the following must be redone:

* the floorplan, if the size or the pin places differ, since the nine memories fill the
  core's width in one row;
* the memory clock advance of 40 ps and the hold repair of the memory inputs;
* the IR drop and power with the memories' own currents in place of 2.5 mW each;
* DRC and LVS with the memories' layouts, and then the whole sign-off and the hand-off.

Hand-off commands
-----------------

Each release has its own hand-off target, which writes views of the kinds listed under
Hand-off views. ``make signoff`` runs all six last, since their timing checks compare with
the sign-off's figures.

=========================== ======= ======================================= ==============================
Command                     Release Folder                                  Written from
=========================== ======= ======================================= ==============================
``make handoff``            1.1     ``build/handoff``                       the ECO database, after
                                                                            ``make signoff``
``make grade_handoff``      2.0     ``build/handoff_8800``                  the grade's routed database,
                                                                            with standalone SDCs at the
                                                                            grade's clocks
``make grade_eco_handoff``  2.1     ``build/handoff_8800_eco``              the ECO's routed database
``make lp_handoff``         2.2     ``build/handoff_8800_lp``               release 2.2's routed database
``make compact_handoff``    3.0     ``build/handoff_8800_compact``          release 3.0's routed database
``make area_handoff``       3.1     ``build/handoff_8800_compact_area``     release 3.1's recovered
                                                                            database
=========================== ======= ======================================= ==============================

Every hand-off holds the GDS, the abstract LEF, Liberty timing models at SS, TT and FF, the
routed netlist and its SPEF, and one standalone SDC for each of func, shift and capture. It
also holds the hold-buffer report, the clock latencies of each domain, and the timing of the
standalone SDCs in a fresh session beside the sign-off's. These notes give what release 1.1
changed, the views, pins and supply straps, IR drop share, clocks, port budgets, resets, scan
chains, thermal keep-out and memory views. What differs for the grade is under The DDR5-8800
grade. The changes of release 2.1 at the ports, its new ID and the masks that differ from
release 2.0 are under Release 2.1, what release 2.2 changes (power, IR drop, clock
latencies, none at the ports) under Release 2.2, and release 3.0's outline, pin positions and
the rest under Release 3.0.
