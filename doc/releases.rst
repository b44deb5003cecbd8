Chipkill slice releases
=======================

The chipkill slice is one flat ASAP7 block, and each release is one routed layout of it. We
name a release by its commit and rely on no tag. Release 1.0 is the first layout at 1 GHz, and
release 1.1 adds the AHB-Lite ERROR response as an ECO on its routed layout. Release 2.0 is the
speed grade for DDR5-8800 channels, laid out afresh in the same outline and pins, and release
2.1 is a metal-only ECO on release 2.0's routed layout. Release 2.2 recovers power on the DDR5-8800
grade with more clock gating, laid out afresh with release 2.1's function, outline and pins,
release 3.0 is release 2.2 in the top level's smaller outline, and release 3.1 is release 3.0
with its standard-cell area recovered, as a drop-in replacement.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Signed off by
     - Change
   * - 1.0
     - c840d38
     - run r07: a clean clone, ``make signoff`` and ``signoff run --release``, SIGNOFF PASS
     - first release
   * - 1.1
     - 3061809
     - run r09: a clean clone, ``make signoff`` and ``signoff run --release`` on the ECO
       configuration, SIGNOFF PASS
     - the AHB-Lite ERROR response, as an ECO on release 1.0's routed layout
   * - 2.0
     - e843642
     - run r15: a clean clone, ``make signoff`` (SIGNOFF PASS for all three configurations)
       and ``signoff run --release`` on the grade's configuration, SIGNOFF PASS
     - the DDR5-8800 speed grade, ``clk_core`` and ``clk_lnk`` at 0.909 ns, laid out afresh
       in the same outline and pins
   * - 2.1
     - d22a787
     - run r19: a clean clone, ``make signoff`` (SIGNOFF PASS for all four configurations)
       and ``signoff run --release`` on release 2.1's configuration, SIGNOFF PASS
     - ERROR for a CONTROL write while BUSY and ID 0x434B_0002, as a metal-only ECO on
       release 2.0's routed layout with seven of its spare cells
   * - 2.2
     - b04d8d9
     - run r23: a clean clone, ``make signoff`` (SIGNOFF PASS for all five configurations)
       and ``signoff run --release`` on release 2.2's configuration, SIGNOFF PASS
     - power recovery on the DDR5-8800 grade by more clock gating, 41.686 mW on the workload,
       laid out afresh with release 2.1's function, outline and pins
   * - 3.0
     - 2355924
     - run r26: a clean clone, ``make signoff`` (SIGNOFF PASS for all six configurations)
       and ``signoff run --release`` on release 3.0's configuration, SIGNOFF PASS
     - release 2.2 in the top level's outline of 149.04 by 93.15 um, with its ports in the
       same order and a new memory arrangement, 41.284 mW on the workload
   * - 3.1
     - 0e73821
     - run r29: a clean clone, ``make signoff`` (SIGNOFF PASS for all seven configurations)
       and ``signoff run --release`` on release 3.1's configuration, SIGNOFF PASS
     - release 3.0 with 4,705.4 um2 of standard cells and 40.663 mW, with release 3.0's ports,
       pins, outline and clock trees

The present tree must still rebuild every released layout to its routed DEF byte for byte.
Run r29 rebuilt all seven:

======= ================================ ==============
Release md5 of the routed DEF            Release run
======= ================================ ==============
1.0     66150a99aa97dec1fed53b9c5b2f7662 run r07
1.1     8ee4374a710f7f925248909631ba4d4b run r09
2.0     ad5c29a9d9dd770e96850309b95f936b run r15
2.1     71c7dda10c686cd7905fb79324beb822 run r19
2.2     876d06f7e33ae5cfc8a048d2d039ff03 run r23
3.0     200be1a6cccd5761829f514dc56f5207 run r26
3.1     462c52d09787a6f70ba5249e861641fa run r29
======= ================================ ==============

Sources of the figures
----------------------

The memory views are our own estimates, scaled from the kit's typical single-port abstract,
so every figure that involves the memories is an estimate.

* Release 1.0. Sign-off run r06 on commit 0138c68 and the project's own checks on the same
  routed database. Run r07 rebuilt the release commit c840d38 from a clean clone into the same
  routed layout, byte for byte.
* Release 1.1. Sign-off run r08 of the ECO database on commit 9f157cf and the project's own
  checks on the same database. Run r09 rebuilt the release commit 3061809 from a clean clone
  into the same routed layouts, byte for byte. So did runs r10 and r11 (commits cbd1398 and
  7f5f97d), which changed only the tests and documents, and release 2.0's clean-clone run r15
  (commit e843642).
* Testbench figures of releases 1.0 and 1.1 (runs, bench time, coverage and mutants) are those
  of run r11.
* Release 2.0. The DDR5-8800 grade's sign-off run r14 on commit dc18871, the project's own
  checks on the same routed database and its hand-off. Run r15 rebuilt release 2.0's commit
  e843642 from a clean clone into the same routed layout, with the same sign-off figures.
* Release 2.1. Run r17 on commit d257706, which holds the whole sign-off of the metal-only ECO
  and the project's own checks on its routed database. Run r19 rebuilt release 2.1's commit
  d22a787 from a clean clone into the same routed layout, with the same sign-off figures.

Release 1.0
-----------

The RTL was frozen at commit 4d00885 and changed once after it, at commit 6290ffe, to number
the reservation table's rows from 0 (run r06). The outline is 166.320 by 103.950 um (core
162.000 by 101.250 um), and both grades keep it. The block has one level, so timing flat
across a hierarchy does not apply.

The fill places 29,688 decap cells (6,815.7 um2, about 80.8 pF at TT) into the free sites
before detailed routing, and fillers into what is left.

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, tests and scripts as they are, so ``make`` still rebuilds
release 1.0's routed database byte for byte. The change is a set of patches in ``eco/``, which
make applies to a copy, and ``flow/eco.tcl``, which copies the cone of the patched netlist into
release 1.0's routed database. The ECO adds 20 cells, removes the tie cell of ``ahb_hresp``,
moves no released cell and reroutes 42 nets. It took 24 decaps out for its 20 cells and put 22
back.

It has its own sign-off configuration, ``signoff/chipkill_slice_eco.toml``, with the same
locked limits. Its ``[frozen]`` table starts from release 1.0's routed layout, and its goals
bound the cells moved, added and removed and the nets rerouted. The ECO stage takes 6 s, and
``make eco`` from the two netlists 57 s, against 97 s for a full rebuild to GDS.

.. figure:: layout.png

   Routed layout of release 1.1: link pins north, DFI pins south, the memory row below the
   link band, the thermal keep-out in the middle

Release 1.1 is signed off. The last whole sign-offs give SIGNOFF PASS for both configurations.
Release 1.0's layout passed under ``signoff/chipkill_slice.toml`` in runs r06 and r07, and
again in r09, r10 and r11. The ECO's passed under ``signoff/chipkill_slice_eco.toml`` in runs
r08 to r11. Run r11 was ``make signoff`` on a clean clone of commit 7f5f97d, and it rebuilt
both routed DEFs byte for byte.

* Every check passed, including the frozen outline's goal on the die area, the ECO's frozen
  table and goals, and the recorded figures.
* Antenna (the kit has no antenna rules) and levels (no hardened block) do not apply, nor
  does frozen for release 1.0.
* The project's own checks pass on both routed databases: scan shift through all 16 chains,
  the four-state simulation after reset, equivalence of the routed netlist with its RTL (the
  patched RTL for the ECO), TT hold in all three modes, the hold-cell and SLVT shares,
  utilization and aspect, the clock trees and the floorplan with the thermal keep-out.
* The sign-off's RTL check pairs every register with no exception.

Since then the testbench has been made to run at the DDR5-8800 grade's clocks (run r11), with
the RTL, constraints, flow and both routed layouts unchanged. Every case of the three
testbenches is now placed by the clock edges and events that it needs. Every run of both
configurations passes at 169 pairs of core and link periods from 0.80 to 1.10 ns, the grade's
pairs among them (``make bench_speed_grade``). Release 1.1's testbench failed the
``reset_core`` run at 0.909 ns. The cause was the testbench, and the RTL does what the
specification says. No new test found a fault in either release, and nothing is pending.

Release 2.0, the DDR5-8800 grade
--------------------------------

Release 2.0 has the core and link clocks at 1.1 GHz (0.909 ns) in the same outline and pins.
It builds from release 1.1's patched copy, with the grade's own patches from ``grade_8800/``
applied after release 1.1's (none so far). It is laid out afresh into ``build/grade`` from its
own netlist, synthesized at 0.909 ns, by release 1.0's stage scripts with the frozen outline
and pins. ``make grade`` runs this in about 90 s.

The mode constraints are shared between the grades, and ``constraints/speed_grade.tcl`` sets
each grade's periods and bounds from ``SPEED_GRADE``. The sign-off configuration,
``signoff/chipkill_slice_8800.toml``, includes the grade's locked limits and has its own design
description with every bench run at the grade's clocks. It freezes release 1.0's ports, pins,
pin order and outline. The grade's layout has 28,794 decap cells (6,761.7 um2, 80.4 pF).

How the grade was closed:

* Release 1.1's routed database, timed at the grade's clocks with no flow (run r12), failed 31
  setup endpoints by up to 44.8 ps. They were on the link parity bits, ``sch_kind``, the
  decoder's gate enable, one encoder stage and one DFI output. The grade's own synthesis at
  0.909 ns closed every one of them.
* The first layout missed hold on four scan inputs, because the flow timed the scan ports
  against ``clk_core``. The grade's flow now times them against ``test_clk`` alone (run r13).
* The grade's review (design review rows 21 to 29) added a 700 ps bound on each Gray pointer
  bit and scan flip-flops among the spare cells (run r14).
* No RTL patch, floorplan change or ECO was needed.

Release 2.0 passes its whole sign-off, SIGNOFF PASS for ``chipkill_slice_8800`` in run r14 (31
checks passed, antenna and levels do not apply), and the project's own checks pass on its
routed database. Run r15 made the release from a clean clone of commit e843642. There
``make signoff`` gave SIGNOFF PASS for all three configurations and rebuilt the three routed
DEFs byte for byte (releases 1.0 and 1.1 as released, the grade as in r14). The release bars
gave SIGNOFF PASS on the grade. Nothing is pending.

Release 2.1, the metal-only ECO
-------------------------------

Release 2.1 changes two rules of the AHB-Lite registers. A CONTROL write that BUSY keeps from
starting a command now gets the ERROR response, and ID reads 0x434B_0002. Releases 1.0, 1.1
and 2.0 keep the OKAY answer to CONTROL while BUSY and ID 0x434B_0001, and their sources and
scripts rebuild to the same routed DEFs.

It builds from the grade's copy with the patches of ``eco/release_2_1`` applied after it.
``make grade_eco`` joins its gate-level patch (``eco/release_2_1/patch.v``, seven gates mapped
by hand) to release 2.0's routed database through spare cells of group 4, in about 10 s. The
stage takes these steps:

#. Every tap and spare cell is found by query.
#. The spares' inputs move from their tie net to the patch's nets.
#. The 17 changed nets are routed on M2 to M4 in a scratch session that holds every other net
   as fixed wiring.
#. Those routes are spliced into release 2.0's DEF.

No cell is added, removed, moved or resized, and M1 and every layer from V4 up stay as in
release 2.0. The sign-off configuration, ``signoff/chipkill_slice_8800_eco.toml``, includes
the grade's locked limits and freezes release 2.0's base layers, V4 to M9, pins, outline,
placement and clock trees. ``make grade_eco_compare`` tables the slack of the ECO's endpoints
in releases 2.0 and 2.1.

.. figure:: layout_8800_eco.png

   The west corner of release 2.1's routed layout: the 17 nets that the ECO routed again
   (green) and the seven spare cells of group 4 that it used (yellow)

The whole of release 2.1's layout looks as release 2.0's, so its picture shows only the corner
that the ECO changed. The AHB-Lite registers are at the west edge and spare group 4 is about
20 um east of them.

The patch is seven spare cells of group 4. It was mapped by hand after a first mapping by
synthesis took cells of three groups (run r16, design review row 30). The review of release
2.1 found twelve faults, none serious (design review rows 30 to 41). One of their fixes was
itself corrected when the testbench showed it wrong against the RTL (row 36).

Release 2.1 passes its whole sign-off, SIGNOFF PASS for ``chipkill_slice_8800-eco`` in run r17
(31 checks passed, antenna and levels do not apply), and the project's own checks pass on its
routed database. Its frozen table held release 2.0's base layers, cells and places, V4 to M9,
pins, outline and clock trees. No cell was added, removed, moved or resized, and 17 nets were
routed again on M2 to M4. Run r19 made the release from a clean clone of commit d22a787. There
``make signoff`` gave SIGNOFF PASS for all four configurations and rebuilt the four routed
DEFs byte for byte (releases 1.0, 1.1 and 2.0 as released, release 2.1 as in r17), and the
release bars gave SIGNOFF PASS on release 2.1.

Release 2.2
-----------

Release 2.2 recovers power on the DDR5-8800 grade with more clock gating, with release 2.1's
function at every port, its ID (0x434B_0002), and release 1.0's outline, pins and pin order.
Its target is at most 43.5 mW on the workload, against the 46.072 mW of release 2.1, and it
draws 41.686 mW (run r21).

* It builds from release 2.1's copy with the RTL patch of ``eco/release_2_2`` applied after
  it, and is laid out afresh in ``build/lp`` from its own netlist, as release 2.0 is. With
  ``LOW_POWER`` set, the tree step moves every register gate to the centre of its sinks.
* Run r20 split release 2.1's power and chose the banks to gate. Each decoder stage of each
  subchannel has a gate of its own, enabled by its valid bit, where release 2.1 had one gate
  open at 94% of edges. The encoder stage, the error counters and the read queue's poison
  bits get gates too, and the merge command is held while no write is in the merge.
* The review of the section found no serious fault (design review rows 42 to 48).
* The testbench, the model and the test patches of releases 1.1 and 2.1 run unchanged. A
  lockstep testbench (``make lp_lockstep``) runs release 2.1's RTL beside release 2.2's and
  finds every output port equal before every clock edge, on all twelve runs at ``LANES`` = 8
  and five at ``LANES`` = 4. A new bench file (``make bench_power_gates``) checks that each
  new gate ticks exactly at the edges that load its bank, and the sign-off runs it too on the
  gate cells alone.
* The 16 gates of release 2.1 keep their instance paths. ``u_pipeline_gate`` now gates stage 0
  of subchannel 0 and ``u_merge_gate`` stage 4 alone.
* The spare-cell groups of release 2.0 stand in the layout with the same 160 cells.

Release 2.2 passes its whole sign-off, SIGNOFF PASS for ``chipkill_slice_8800_lp`` in run r21
(31 checks passed, antenna and levels do not apply), and the project's own checks pass on its
routed database. Run r22 holds the six extra mutant draws. Run r23 made the release from a
clean clone of commit b04d8d9. There ``make signoff`` gave SIGNOFF PASS for all five
configurations and rebuilt the five routed DEFs byte for byte (releases 1.0 to 2.1 as
released, release 2.2 as in r21), and the release bars gave SIGNOFF PASS on release 2.2.

.. figure:: layout_8800_lp.png

   Routed layout of release 2.2: link pins north, DFI pins south, the memory row below the
   link band, the thermal keep-out in the middle

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 is release 2.2 in the top level's smaller outline: a die of 149.040 by 93.150 um
(13,883 um2, 80.3% of release 2.2's), at the same aspect, with the same ports on the same edges
in the same order. It has release 2.2's function, ID and clock gating, and draws 41.284 mW on
the workload (run r25).

* It builds from release 2.2's patched copy, with no patch of its own, and synthesis gives
  release 2.2's netlist byte for byte. It is laid out afresh in ``build/compact`` by the same
  scripts, with its outline, memory places, spare points and utilization window in
  ``flow/settings_compact.tcl`` (``OUTLINE=compact``).
* The nine memories no longer fit in one row. Run r24 took three arrangements through global
  route and chose A: the write queue and three read-queue memories under the link band, and
  read-queue memory 3 in a second tier at the east edge.
* The cells fill the smaller core to 66.58%, and the derivative's utilization window is 65.8
  to 67.8%, which the outline sets. The floorplan and utilization checks take each level's
  window and memory places from its settings, and each is seen to reject a layout outside
  them.
* The review of the section (design review rows 49 to 55) found one moderate fault, in the
  link inputs' hold figure, which the section now corrects.

Release 3.0 passes its whole sign-off, SIGNOFF PASS for ``chipkill_slice_8800_compact`` in run
r25 (31 checks passed, antenna and levels do not apply), and the project's own checks pass on
its routed database. Its frozen comparison keeps release 2.2's ports and pin order, since the
top level places the derivative's pins afresh. Run r26 made the release from a clean clone of
commit 2355924. There ``make signoff`` gave SIGNOFF PASS for all six configurations and rebuilt
the six routed DEFs byte for byte (releases 1.0 to 2.2 as released, release 3.0 as in r25), and
the release bars gave SIGNOFF PASS on release 3.0.

.. figure:: layout_8800_compact.png

   Routed layout of release 3.0: link pins north, DFI pins south, eight memories below the link
   band, the ninth in a second tier at the east edge, the thermal keep-out in the middle

Release 3.1, area recovery
--------------------------

Release 3.1 is release 3.0 with 4,705.4 um2 of standard cells, 3.2% under release 3.0's
4,862.3 um2, and 40.663 mW on the workload against 41.284 mW (run r28). The ports, pins,
outline, function, netlist, placement and clock trees are release 3.0's, so the top level
takes it in release 3.0's place.

* It is laid out afresh in ``build/compact_area`` by the same scripts, with the settings of
  ``flow/settings_area.tcl`` on top of release 3.0's (``LEVEL=area``).
* The DFI read, link data and byte-enable inputs take HB4 delay cells as their port buffers,
  swapped in after the tree, which give most of their hold need in the test modes once for
  every load. Setup repair gives up 10 ps of release 3.0's slack and hold repair keeps 6 ps.
* A recovery stage after routing (``flow/recover.tcl``) tries each of hold repair's cells and
  the short repair buffers in turn, removes or shrinks it where every corner keeps its slack,
  routes and extracts again, takes back any edit that ends under 1 ps, and enlarges the last
  delay cell on any other path under 1 ps. It took 24.2 um2 of the 156.9 um2.
* Run r27 counted release 3.0's cells and the hold need of each hold cell in every mode and
  corner (``make area_census``), and traced release 3.0's rise in hold cells and SLVT share.
* The review of the plan (design review rows 56 to 63) found that the trees moved with the
  port cells, that the trials missed the goal, that the inputs' hold need was understated and
  that the stage trusted its estimates. Each was fixed before run r28 but rows 61 and 62.
* The routed utilization window is 63.5 to 65.5%, whose top is the cell-area goal, and the
  placement check keeps release 3.0's band. Each is seen to reject a layout outside it
  (``make test_area_floorplan test_area_utilization``).

Release 3.1 passes its whole sign-off, SIGNOFF PASS for ``chipkill_slice_8800_compact_area`` in
run r28, and the project's own checks pass on its routed database. Its frozen comparison keeps
release 3.0's ports, pins and outline. Run r29 made the release from a clean clone of commit
0e73821. There ``make signoff`` gave SIGNOFF PASS for all seven configurations and rebuilt the
seven routed DEFs byte for byte (releases 1.0 to 3.0 as released, release 3.1 as in r28), and
the release bars gave SIGNOFF PASS on release 3.1.

Reset faults
------------

Releases 1.0 to 3.1 share four faults around resets, which the reset repair mends (see the
specification's section Reset repair). At the ports of a released design they show as follows:

* A write or read-modify-write slot offered in the cycle after ``rst_core_n`` falls transfers
  at the edge at which the core registers take the reset, and gets no write cycle on
  ``dfi_wrdata_en``, so DRAM stores whatever the PHY drives for a write without data.
* The egress acts on a core reset one ``clk_lnk`` edge after ``lnk_out_flush`` rises. In that
  cycle it can still offer a new line's first flit, or a second flit other than the poisoned
  completion, and with ``clk_lnk`` slower than ``clk_core`` a row that a core reset has just
  cleared can leave with ``lnk_out_poison`` low.
* With ``rst_lnk_n`` low while the core side ends its 24-cycle wait after a core reset,
  ``lnk_out_flush`` can fall for one link cycle and rise again without the queues reopening.
* A fabric reset at the edge at which the core side takes a snapshot or clear can leave some
  counter bits cleared and others not, and a link reset right after the queues reopen from a
  core reset can add part of the lost-line count to ``LOST_LINES``.

Reset repair
------------

The patch layer ``eco/reset_repair`` mends the four faults on a copy of release 2.2's patched
sources in ``build/mended/src``, and release 4.0's copy is made from it. ``make mended`` lays the
mended copy out afresh with release 3.1's scripts, settings, outline and pins, and its
configuration ``chipkill_slice_8800_compact_area-mended`` includes release 3.1's limits and keeps
release 3.1's ports, pins and outline in its frozen comparison, so the layout can take release
3.1's place in the top level. It is not a release.

Run r38 signed it off on commit c648743: every check passes, with setup +33.5 ps, hold +1.3 ps
and 40.781 mW on the workload, but the cell area is 4,793.9 um2 against release 3.1's goal of
4,716 um2, so the verdict is SIGNOFF OPEN with that goal in ``signoff/pending``. The project's
own checks pass on the same routed database but its utilization, 66.06% against the window's top
of 65.5%, which is the same goal. The netlist comes from a fresh synthesis of the mended RTL,
56.3 um2 larger than release 3.1's. An ECO on release 3.1's routed layout, which would keep its
netlist and so its area, was not made. Release 4.0 with the same RTL change signs off with
SIGNOFF PASS in the same run.

Targets and results of releases 1.0 to 3.0
------------------------------------------

Each column holds the figures of one release's sign-off run and of the project's own checks on
the same routed database: run r06 on commit 0138c68 for release 1.0, r08 on 9f157cf for 1.1,
r14 on dc18871 for 2.0, r17 on d257706 for 2.1, r21 on c39bbad for 2.2 (coverage and mutants
of 2.2 on commit 22b65a5, with its gate bench in the sign-off) and r25 on 1d816a9 for 3.0.
Coverage and mutants of releases 1.0 and 1.1 come from run r11 on commit 7f5f97d. The README
gives releases 1.0, 3.0 and 3.1 side by side.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 (1 GHz)
     - 1.1 (1 GHz)
     - 2.0 (DDR5-8800, 1.1 GHz)
     - 2.1 (metal-only ECO on 2.0)
     - 2.2
     - 3.0 (2.2 in the compact outline)
     - Measured by
   * - Setup, all modes, SS with 5% OCV
     - slack >= 0
     - +54.4 ps (func)
     - +54.2 ps (func)
     - +42.9 ps (func)
     - +42.9 ps (func)
     - +27.8 ps (func)
     - +31.0 ps (func)
     - sign-off slack
   * - Hold, all modes, SS, TT and FF
     - slack >= 0
     - +8.6 ps (FF)
     - +8.6 ps (FF)
     - +6.3 ps (FF)
     - +6.3 ps (FF)
     - +9.7 ps (FF)
     - +7.5 ps (FF)
     - sign-off slack
   * - Hold at TT, all modes
     - slack >= 0
     - +19.4 ps
     - +19.4 ps
     - +11.6 ps
     - +11.6 ps
     - +18.4 ps
     - +12.6 ps
     - own script
   * - Hold buffers and delay cells
     - < 8% of cell area
     - 3.98%
     - 3.98%
     - 4.04%
     - 4.04%
     - 4.17%
     - 4.49%
     - own script, hand-off report
   * - SLVT cells
     - <= 28%
     - 1.40%
     - 1.40%
     - 3.37%
     - 3.37%
     - 5.30%
     - 6.24%
     - own script
   * - Die area, frozen at RTL freeze
     - <= 17,290 um2
     - 17,289.0 um2 (166.320 x 103.950 um)
     - 17,289.0 um2 (166.320 x 103.950 um)
     - the same outline, frozen against release 1.0
     - release 2.0's outline, frozen with its base layers
     - the same outline, frozen against release 1.0
     - 13,883.1 um2 (149.040 x 93.150 um), the top level's outline, limit 13,884 um2
     - sign-off goals, frozen
   * - Utilization, aspect
     - 53% (52 to 54%), 1.6:1
     - 52.73%, 1.6000:1
     - 52.75%, 1.6000:1
     - 53.17%, 1.6000:1
     - 53.17%, 1.6000:1
     - 53.27%, 1.6000:1
     - 66.58%, 1.6000:1, against its own target of 66.8% (65.8 to 67.8%), which the outline sets
     - own script
   * - Clock skew per domain (core, link, fabric)
     - <= 80 ps
     - 25.0, 15.4, 18.2 ps
     - 25.0, 15.3, 16.4 ps
     - 28.9, 7.1, 20.8 ps
     - 28.9, 7.1, 20.8 ps
     - 24.3, 28.7, 11.6 ps
     - 23.0, 5.9, 10.8 ps
     - own script
   * - Insertion delay per domain
     - <= 350 ps
     - 297.9, 283.2, 295.5 ps
     - 298.0, 283.2, 295.7 ps
     - 303.4, 298.7, 316.4 ps
     - 303.4, 298.7, 316.4 ps
     - 299.6, 282.9, 293.9 ps
     - 277.9, 274.8, 272.6 ps
     - own script
   * - Port registers against the mean arrival
     - <= 30 ps
     - 12.7 ps
     - 12.7 ps
     - 23.0 ps
     - 23.0 ps
     - 27.3 ps
     - 12.7 ps
     - sign-off clocks
   * - Static IR drop per rail
     - <= 2%
     - 0.74% (5.2 mV) at 2.5 mW a memory
     - 0.74% (5.2 mV) at 2.5 mW a memory
     - 0.82% (5.7 mV) at 2.75 mW a memory
     - 0.82% (5.7 mV) at 2.75 mW a memory
     - 0.82% (5.7 mV) at 2.75 mW a memory
     - 0.79% (5.5 mV) at 2.75 mW a memory
     - sign-off ir
   * - Power on the workload
     - <= 43.5 mW, from release 2.2
     - 41.853 mW
     - 41.856 mW
     - 46.071 mW
     - 46.072 mW
     - 41.686 mW
     - 41.284 mW
     - sign-off record, goals
   * - Crossings, Gray pointer bits
     - <= one period; 700 ps at DDR5-8800
     - within 1,000 ps
     - within 1,000 ps
     - within 909 ps, pointer bits 191 ps of 700
     - within 909 ps, pointer bits within 700
     - within 909 ps, pointer bits within 700
     - within 909 ps, pointer bits within 700
     - sign-off slack
   * - Thermal keep-out after routing
     - no cell or wire below M6
     - 0 cells, 0 signal and 0 supply shapes
     - 0 cells, 0 signal and 0 supply shapes
     - 0 cells, 0 signal and 0 supply shapes
     - 0 cells, 0 signal and 0 supply shapes
     - 0 cells, 0 signal and 0 supply shapes
     - 0 cells, 0 signal and 0 supply shapes
     - own script
   * - DFI lines per core cycle, balanced load
     - >= 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - testbench
   * - Link flits per cycle, lesser direction
     - >= 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - testbench
   * - Read-modify-write turnaround
     - <= 7 cycles
     - 6
     - 6
     - 6 (5.454 ns)
     - 6 (5.454 ns)
     - 6 (5.454 ns)
     - 6 (5.454 ns)
     - testbench
   * - Scan chains
     - 16, <= 800 flops, one domain each
     - 16, at most 430, one domain each
     - 16, at most 430, one domain each
     - 16, at most 430, one domain each
     - 16, at most 430, one domain each
     - 16, at most 430, one domain each, 100 lockup latches
     - 16, at most 430, one domain each, 101 lockup latches
     - own script, scan shift simulation
   * - DRC, LVS
     - no error
     - 0 DRC markers beyond the stock ones, LVS clean
     - 0 DRC markers beyond the stock ones, LVS clean
     - 0 DRC markers beyond the stock ones, LVS clean
     - 0 DRC markers beyond the stock ones, LVS clean
     - 0 DRC markers beyond the stock ones, LVS clean
     - 0 DRC markers beyond the stock ones, LVS clean
     - sign-off drc, lvs
   * - Line and branch coverage
     - >= 90% each
     - 99.69% and 99.49%
     - 99.70% and 99.50%
     - 99.70% and 99.50%
     - 99.70% and 99.50%
     - 99.70% and 99.02%
     - 99.70% and 99.02% (release 2.2's bench)
     - sign-off coverage
   * - Mutants caught, official draw
     - >= 85% of 30 and 70% of 20
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - 30 of 30 and 20 of 20, 29 of 30 by the design's own bench
     - sign-off mutants
   * - Cells
     - about 48,000
     - 26,549 synthesized, 32,463 placed
     - 26,509 synthesized from the patched RTL, 32,482 placed
     - 26,631 synthesized, 33,158 placed, 160 of them spare cells
     - 26,624 synthesized from the patched RTL, 33,158 placed as in release 2.0, 143 spare cells left
     - 26,539 synthesized, 32,827 placed, 160 of them spare cells
     - 26,539 synthesized (release 2.2's netlist), 33,020 placed, 160 of them spare cells
     - synthesis, sign-off size

Pictures
--------

``make doc_picture``, ``make grade_picture``, ``make grade_eco_picture``, ``make
lp_picture``, ``make compact_picture`` and ``make area_picture`` draw the pictures of releases
1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 from their routed DEFs. The README shows release 3.1's.

Open items and what was not tested
----------------------------------

Size and views:

* The design has 26,549 cells after synthesis, not the planned 48,000, at the planned eight
  correction lanes. The merge and encoder serve both subchannels from one path, and the
  flip-flop count is below the plan's estimate. Nothing was added to reach a size.
* The memory views are the project's own estimates, so the timing, power and IR figures that
  involve the memories are estimates too. The memories are black boxes in DRC and LVS.
* The decaps' capacitance is estimated from their devices alone. The power figure leaves
  their leakage out, since the kit's Liberty has no entry for them.

Mutants:

* Run r11 ran the official draw and six more (seeds 2 to 7) on the present testbench in both
  configurations. The official draws catch every mutant. The other draws leave 11 survivors in
  release 1.0's configuration and 10 in the ECO's, the same mutants as in run r10. Each
  survivor is a lost or changed reset value that the 32-cycle reset clears, a register that is
  always written before it is read, or a reservation bit that no ready decision reads. Run r10
  gives the reason for each. These reasons come from reading the logic, not from a proof.
* Seven survivors of those draws, the official draw's among them (the write-queue read port's
  gate held open), change no port. Only the clock-gate testbench, which observes the gated
  clocks and the memories' enables from inside the design, or the injection testbench catches
  them. Both are extra benches, which the sign-off does not count at a release, so with the
  release bars the official draw keeps its one survivor (29 of 30).
* Only the official mutant draw ran on the grade's configuration. Its sources are release
  1.1's, so the six extra draws of run r11 stand for its RTL, but they were not run there.
* On release 2.1's configuration the six extra draws ran too (run r18). They leave nine
  survivors, all of run r10's list, and none in ``ahb_registers``, the unit that release 2.1
  changes. With the release bars, release 2.1's official draw keeps one survivor (29 of 30),
  the write-queue read gate held open, as releases 1.1 and 2.0 do.

Release 1.1's ECO and the fabric reset:

* The ECO copies the patched netlist's cone down to registers and ports, so it repeats the
  reset and address-phase gates that the released design already has (within its 20 cells).
* A fabric reset can cut an ERROR response after its first cycle. The specification states it
  cycle by cycle, and the top level must reset the AHB-Lite master with ``rst_fab_n``. Release
  1.1's testbench checks the cut response (review row 18), also for a fall of ``rst_fab_n`` in
  the second ERROR cycle with the next transfer's address phase on the bus.

Simulation:

* The STATUS.BUSY bounds of the specification count each synchronizer as taking a change at
  the first edge after it, as the simulator does. In silicon each step can take one cycle
  more, which the specification states and no test can show.
* The period sweep of run r11 ran in the project's simulator. Verilator, which the sign-off
  uses, ran the five pairs of ``make bench_speed_grade``. Since release 2.0 it has also run
  every run of the grade's configuration at 0.909 ns (0.909/0.915 for ``reorder``).
* The "clear cut by the fabric reset" case of ``registers`` ends "cleared" at every pair run,
  so its other branch is never reached.

Sign-off and equivalence:

* The sign-off takes the reset bypass of the test modes on its written reason alone.
* The sign-off's RTL check still rests 106 of 21,540 compare points, in the decoder's
  syndrome registers, on random cycles. The project's own equivalence check proves them.
* The grade's sign-off RTL check rests 101 of 21,542 compare points, in the decoder's syndrome
  registers, on random cycles. The project's own equivalence check of the grade proves them.

Hold and crossings:

* The hold budget's planned split does not hold. Most hold cells sit on port input paths,
  though the total (3.98%, and 4.04% at the grade) is well inside 8%.
* The grade's port-input hold cells still stand ahead of the fan-out where an input also
  feeds logic (design review row 22). Moving them behind it was not tried, since those paths
  keep 50 to 60 ps of setup slack at SS.
* The 700 ps bound on the Gray pointer bits is the grade's. Releases 1.0 and 1.1 keep their
  constraints, in which the crossing bound of 1,000 ps alone holds the pointers. Their routed
  pointer paths are 171 to 207 ps (release 1.1, the flow's extraction, run r12), with at most
  26 ps of skew in either domain.

Release 2.1:

* The patch is mapped by hand. No tool here computes a functional patch, and synthesis onto
  the spare types ignores how many cells of each type a group holds. The equivalence checks,
  the sign-off's and the project's, prove the patched layout equal to the patched RTL.
* The testbench measures the handshake's edges at two phases of ``clk_core`` against
  ``clk_fab``. At 0.909 ns the counter load and the fall of BUSY come at 4 and 7 fabric edges,
  and at 3 and 6. Other phases, and the fall of BUSY at 5 edges that 0.85 ns gives, are not in
  the sign-off's runs.
* A fabric reset that falls and rises between two ``clk_fab`` edges is shorter than the
  specification allows. The OKAY answer that it can leave (design review row 40) is not
  tested.
* The reset in cycle a - 1 behind a clear reached only the case in which the core side takes
  the request too late.

Release 2.2:

* The flow's own power report, at placement and global route, takes the workload's activity on
  1,994 pins from an RTL run and propagates the rest. It agrees with the sign-off in direction
  at global route but not in size, and at placement it does not compare (run r21).
* Design review row 22 was measured (``make lp_hold_fanout``) but not tried in a layout: 119
  hold cells stand ahead of the fan-out of 87 link data bits, and at most 0.02 mW rests on them.
* With the release bars the official draw keeps one survivor, ``scan_en`` inverted at a stage 3
  gate's test enable, which holds that gate open. The gate bench catches it outside the
  release bars.
* The gate bench's counter rule runs only under make, and ``test_mode`` is not among its runs.

Release 3.0:

* The floorplan study (run r24) ran before the review of the section came in. The review's
  fixes went into the specification afterwards, and row 55's fix, queue gates moved off the
  memories before the tree step, was not taken, since the port registers stand 12.7 ps from
  their mean in the sign-off. The offset of ``u_read_queue.rd_poison`` alone was not reported.
* The worst path at SS, ``lnk_in_data[125]`` to the parity bit ``wq_wr_row[303]`` at +31.0 ps,
  carries 109 ps of hold cells ahead of the port buffer and 89 ps behind the parity adders, as
  in release 2.2. No step moves the link inputs' hold delay ahead of the fan-out, since the
  path meets setup.
* The six extra mutant draws were not run on release 3.0, whose RTL and benches are release
  2.2's (run r22).
* The study's arrangements B and C were taken to global route only, and their settings are not
  kept. A's share of SLVT cells after repair (6.2% against 1.6% and 1.1% for B and C) was not
  traced.
* The sign-off's RTL check rests 107 of 21,557 compare points on random cycles, which the
  project's own equivalence check proves.

Release 3.1:

* The recovery stage times the flow's merged constraints, which are 5 to 8 ps more pessimistic
  than the modes on the port paths, since one session cannot take each mode's reference
  register for each corner as the sign-off does. About 11 um2 of hold cells that no mode needs
  stay (design review row 61).
* Hold cells on a port net, between a port and its buffer, are never candidates (row 62), and
  85 of them stay.
* The repair buffers grew by 19.2 um2 against release 3.0, from setup repair on the slower
  input cells. This was not traced further.
* The port registers stand 15.7 ps from their mean arrival, against 12.7 ps, and the worst hold
  is +3.4 ps at FF, against +7.5 ps.
* The six extra mutant draws were not run on release 3.1, whose RTL and benches are release
  2.2's (run r22).
* The sign-off's RTL check rests 105 of 21,557 compare points on random cycles, which the
  project's own equivalence check proves.

Release 4.0, in progress (first full pass, run r32; with the reset repair, runs r35, r37 and r38):

* Release 4.0 is not released. Its first full pass signs off, and closure, the hand-off and the
  release come in part two.
* The official draw leaves one survivor, the error counters' gate held open, which changes no
  port and which only the gate bench's unit rules catch, outside the sign-off, as in release
  2.2 (29 of 30, run r33). A second survivor of run r32, a read-queue done bit held high, is
  caught by the ``read_order`` run added since.
* A core reset with both queues full loses 255 lines, so the top bit of the link side's 9-bit
  lost-line count is never seen at the ports (design review row 73).
* The credit-loop run names lines by a fixed random stream, so its figure of 1.0 flit a cycle
  rests on one seed, with the window 8 lines above the bench's 32.
* Design review row 71 (the line checks from the registered pointers) was not taken, since the
  routed pass keeps 56 to 107 ps on those paths.
* The DRC deck ran on 52 of the die's 260 windows. The six extra mutant draws of earlier
  releases were not run on the derivative.
* The sign-off's RTL check rests 106 of 22,981 compare points on random cycles, which the
  project's own equivalence check proves.

Reset repair (runs r34, r37 and r38):

* The mended layout of release 3.1 misses release 3.1's cell-area goal (4,793.9 against 4,716
  um2) and the routed utilization window that follows from it (66.06% against 65.5%). An ECO on
  release 3.1's routed layout was not made. Synthesis of run r38's RTL came out 42.5 um2 larger
  than that of run r37's, in units that the change does not touch.
* The mended layout's latest ``clk_core`` register comes 290.5 ps after the clock port at SS,
  12.6 ps above release 3.0's insertion delay of 277.9 ps, where the specification wants 10 ps at
  most. The link domain's register mean and port registers come 10.4 and 10.6 ps earlier than
  release 3.1's, and the other domains' within 2 ps of release 3.1's (run r38).
* ``snapshot_core_reset`` fails on the RTL of run r37 (``make test_snapshot_reset_bench``, in
  functional and test mode). It passes on release 2.2's RTL, which copies at the take, and was
  not run on the RTL of earlier releases.
* ``snapshot_core_reset`` sees only the ports, so it infers that the acknowledge rose at T from
  the measured clock edges and from BUSY falling while the core side is still in reset. It reads
  STATUS two fabric edges apart (BUSY set at W+2 and clear at W+4), covers phases of 16 to
  176 ps between W and the next ``clk_core`` edge, and the bench's own handshake monitor still
  leaves a command that a core reset meets unmodelled.
* The new runs fail on release 2.2's RTL in the simulator (``make test_reset_repair_bench``).
  They were not run on the RTL of releases 1.0 to 2.1, which has the same code.
* The counter-word faults have no run of their own: the sign-off's crossing check, run without
  the old entries, is what shows them, and it judges structure, not a reset's timing.
* No mean time between failures was computed for the synchronizers, the one that samples
  ``snapshot_live`` included; each is a ``sync_cell`` of two flip-flops.
* Not checked by the new runs: a read slot at the core reset edge, whose outcome no port shows;
  ``close_poisoned`` takes a ``clk_lnk`` edge whose next ``clk_core`` edge comes 2.5 to 8.5 ps
  later, not exactly 3 ps, and drops ``rst_core_n`` 2 ps after the ``clk_lnk`` edge; ``flush_sweep`` pairs each link-fall offset (10 to 20 cycles) with one rise
  offset instead of covering every pair, and release 2.2's RTL fails only 5 of its 33 rounds
  (rises about 23.75 to 24.75 core cycles after the core reset's).
* The new runs were seen to fail on release 4.0's old RTL in the simulator, but not in
  Verilator: a Verilator build of the old RTL did not finish compiling in about 36 minutes and
  was stopped.
* The six extra mutant draws were not run on the mended copy.
