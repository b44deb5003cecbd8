Chipkill slice repository
=========================

The repository holds the RTL of the chipkill slice, its testbenches, the layout flow and the
sign-off configurations of every release. Make drives the whole flow from the top-level
``Makefile``, and each release after 1.0 adds its own include (``eco.mk``, ``grade.mk``,
``release_2_1.mk``, ``release_2_2.mk``, ``release_3_0.mk``, ``release_3_1.mk``,
``reset_repair.mk`` and ``release_4_0.mk``, with the census in ``census.mk``). Stages are redone when the content of their inputs changes. Every
result goes to ``build/``, which is best made a link to a folder under ``/var/cache``.

Folders
-------

==================== ==========================================================================
Folder               Contents
==================== ==========================================================================
``doc/``             specification (``plan.rst``), interface (``interface.rst``), design review,
                     integration notes, release notes and this page
``rtl/``             the RTL, one module per file
``macros/``          generator and generated views of ``ram_1w1r_128x64`` and ``ram_1w1r_256x64``
``model/``           reference model
``tb/``              testbenches
``constraints/``     one SDC per mode, and the flow's own repair constraints
``flow/``            floorplan, power grid, scan, placement, clock tree, routing, recovery, ECO
                     and hand-off scripts, the settings, and the grade's, the compact outline's
                     release 3.1's and release 4.0's own settings (``settings_8800.tcl``,
                     ``settings_compact.tcl``, ``settings_area.tcl``, ``settings_deep.tcl``)
``scripts/``         the project's own checks and reports
``tests/``           tests of those checks and scripts, and their bad inputs
``signoff/``         sign-off configurations of release 1.0, of the ECO, of the DDR5-8800 grade
                     and of releases 2.1, 2.2, 3.0, 3.1 and 4.0, and the locked limits
``eco/``             the RTL, testbench and model patches of release 1.1, and its design
                     description
``eco/release_2_1``  release 2.1's patches, design description, gate-level patch and taps
``eco/release_2_2``  release 2.2's RTL patch and design description
``eco/reset_repair`` the reset repair's RTL and testbench patches on release 2.2's copy, and
                     the design description of release 3.1's mended layout
``eco/release_4_0``  release 4.0's RTL, testbench and model patches on the mended copy, and its
                     design description
``grade_8800/``      the DDR5-8800 grade's design description, and its RTL patches (none so far)
``runs/``            table of runs and a record of each run that decided something
``tools/``           the tool include, the synthesis script and the tool notes
==================== ==========================================================================

Make targets
------------

``make signoff`` rebuilds every stage from a clean checkout to GDS and then works through the
releases in order:

#. The project's own checks on release 1.0's routed database (``make checks``) and its whole
   sign-off.
#. The ECO of release 1.1 (``make eco``), the same checks on the ECO database
   (``make eco_checks``) and the ECO's whole sign-off.
#. The DDR5-8800 grade (``make grade``), the same checks on it (``make grade_checks``) and its
   whole sign-off.
#. Release 2.1's metal-only ECO on the grade's routed database (``make grade_eco``), the same
   checks on it (``make grade_eco_checks``) and its whole sign-off.
#. Release 2.2's layout (``make lp``), the same checks on it (``make lp_checks``) and its
   whole sign-off.
#. Release 3.0's layout in the compact outline (``make compact``), the same checks on it
   (``make compact_checks``), the test of its utilization window (``make
   test_compact_utilization``) and its whole sign-off.
#. Release 3.1's layout with its recovery stage (``make area``), the same checks on it
   (``make area_checks``), the test of its utilization window (``make
   test_area_utilization``) and its whole sign-off.
#. Release 4.0's first full pass (``make deep``), the same checks on it (``make deep_checks``)
   and its whole sign-off, which is not a release.
#. The six hand-offs, which the integration notes describe in their section Hand-off
   commands.
#. Release 3.1's mended layout (``make mended``), its whole sign-off, its hand-off (``make
   mended_handoff``) and the same checks on it (``make mended_checks``), which is not a release. Its routed utilization is over the
   window, so the checks and the target stop there, after every other result is built.

================================== ===========================================================
Target                             What it does
================================== ===========================================================
``make ci``                        the test command of continuous integration (see below)
``make test``                      the tests of the project's own checks and scripts
``make grade_eco_compare``         tables the slack of the ECO's endpoints in releases 2.0
                                   and 2.1
``make grade_baseline``            times release 1.1's routed database at the grade's clocks
``make bench_extra``               the benches outside the sign-off (see below)
``make bench_periods``             every run of the three testbenches at given periods
``make bench_speed_grade``         the DDR5-8800 grade's pairs of periods
``make handoff``                   the hand-off views of release 1.1
``make grade_handoff``             the hand-off views of release 2.0
``make grade_eco_handoff``         the hand-off views of release 2.1
``make doc_picture``               the picture of release 1.1, from its routed DEF
``make grade_picture``             the picture of release 2.0, from its routed DEF
``make grade_eco_picture``         the picture of release 2.1's corner, from its routed DEF
``make lp_handoff``                the hand-off views of release 2.2
``make lp_picture``                the picture of release 2.2, from its routed DEF
``make power_breakdown``           release 2.1's sign-off power by group, unit, gate and bank
``make lp_power_breakdown``        the same for release 2.2
``make lp_flow_power``             the flow's power report at placement and global route,
                                   releases 2.0 and 2.2
``make lp_lockstep``               release 2.2 beside release 2.1, every output port compared
``make bench_power_gates``         release 2.2's gate bench, with the counter and poison rules
``make compact_handoff``           the hand-off views of release 3.0
``make compact_picture``           the picture of release 3.0, from its routed DEF
``make compact_power_breakdown``   the power breakdown of release 3.0
``make compact_floorplan_figures`` each class of functional path's worst setup slack and the
                                   memory and data port nets' wire length at global route,
                                   releases 2.2 and 3.0
``make area_census``               release 3.0's and 2.2's cells by group, port buffer,
                                   threshold voltage and hold need (run r27)
``make area_census_3_1``           the same for release 3.1 beside release 3.0
``make area_handoff``              the hand-off views of release 3.1
``make area_picture``              the picture of release 3.1, from its routed DEF
``make area_power_breakdown``      the power breakdown of release 3.1
``make deep_place``                release 4.0's placement in ``build/deep``, with the
                                   floorplan check
``make deep_floorplan_figures``    the path classes, bus lengths and fullest tiles at global
                                   route, release 2.2 and a trial of release 4.0
``make deep_census``               the cells of releases 2.2 and 4.0 by group at a stage
``make deep_power_breakdown``      the power breakdown of release 4.0
``make deep_bench_power_gates``    release 4.0's gate bench with its unit rules
``make deep_picture``              the picture of release 4.0, from its routed DEF
``make mended_place``              release 3.1's mended layout through placement in
                                   ``build/mended``, with the floorplan check
``make mended_bench_power_gates``  release 2.2's gate bench with its unit rules on the mended
                                   copy
``make test_reset_repair_bench``   the reset repair's runs on release 2.2's RTL, each of which
                                   must fail with its own message
``make test_snapshot_reset_bench`` ``snapshot_core_reset`` on a copy whose core reset clears the
                                   counter handshake's take delay, which must fail
``make mended_picture``            the picture of release 3.1's mended layout
================================== ===========================================================

``make ci`` runs the sign-off's lock, design, bench, coverage and mutant checks. Then it runs
the lock, design and bench checks of the ECO configuration on the patched copy, of the
DDR5-8800 grade on its copy and of releases 2.1 and 2.2 on theirs. It adds the benches outside
the sign-off (``make bench_extra``), release 2.2's lockstep and gate bench with their fault
tests, the flow through placement with its own checks and the floorplan check, and the early
sign-off of the placed layout. Last comes equivalence checking of the placed netlist against
the RTL, for release 1.0, for the grade and for releases 2.2, 3.0, 3.1 and 4.0. Releases 3.0
and 3.1 add their lock and design checks and the test of each floorplan check against release
2.2's placement. Their bench is release 2.2's, which runs once. Release 4.0 adds its lock,
design, bench and mutant checks, its gate bench with its fault test, and the test of its
floorplan check against release 2.2's placement. Release 3.1's mended layout adds the mended
copy's lock, design, bench and mutant checks, its gate bench, the reset repair's runs on release
2.2's RTL, the snapshot run on a copy with the counter handshake's fault, and its placement,
early sign-off and equivalence. Every step runs even after a
failure, and the target fails if any step failed.

Testbenches
-----------

Besides the sign-off's own bench, these testbenches wrap the main one:

* the injection bench, which flips stored write-queue bits;
* the clock-gate bench, an internal observation that counts the edges of every gated clock and
  the memories' enables where the specification's clock-gate table says they must be quiet;
* from release 2.2, its gate bench, which checks that each new gate ticks exactly at the edges
  that load its bank, and the lockstep bench, which runs release 2.1's RTL beside the design
  and compares every output port before every clock edge.

The sign-off counts the injection, clock-gate and gate benches for coverage and mutants, but
not at a release, and the lockstep bench runs only under make. ``make bench_extra``
runs them with the testbench at ``LANES`` = 4 and the model's test.

::

   make bench_periods CORE_NS=0.909 LINK_NS=0.915

runs every run of the three testbenches, on release 1.0's RTL and on release 1.1's patched
copy, with ``clk_core`` and ``clk_lnk`` at the periods given in ns. It checks that each run
applied them to the picosecond. ``make bench_speed_grade`` runs the DDR5-8800 grade's pairs
(0.909/0.909, 0.909/0.915, 0.909/1.0 and 1.0/0.909) and the released 1.0/1.0, and is part of
``make bench_extra``.

Tools
-----

The project needs the machine's ``signoff`` command, which is its sign-off, and the tools that
the tool notes in ``tools/`` list, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in ``$FLOW_HOME``.
