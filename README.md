# Chipkill data slice

`chipkill_slice` is the chipkill data slice of a CXL memory expander, one of four, each
serving one DDR5-8000 channel of two 40-bit subchannels. It takes 64-byte write lines from
the host link into a write queue, corrects every DRAM read with an RS(10,8) code over
GF(2^8) that survives a failed x4 device, merges partial writes over corrected data,
re-encodes and drives the DFI at 1:4, and returns corrected read lines to the link through
a read queue. It is one flat ASAP7 block with nine two-clock 128x64 memories, clocked at
1 GHz (core and DFI), 1 GHz (link, asynchronous) and 500 MHz (AHB-Lite fabric), and signed
off in functional, scan shift and stuck-at capture modes at SS, TT and FF.

Release 2.0 is its speed grade for DDR5-8800 channels, with the core and link clocks at
1.1 GHz (0.909 ns), in the same outline and pins. Release 2.1 is a metal-only ECO on release
2.0's routed layout, made with seven of its spare cells. A CONTROL write that BUSY keeps from
starting a command now gets the AHB-Lite ERROR response, and ID reads 0x434B_0002. Release
2.2 recovers power on the DDR5-8800 grade with more clock gating, laid out afresh with release
2.1's function, outline and pins: 41.686 mW on the workload, against 46.072 mW for release 2.1.
Release 3.0 is release 2.2 in the top level's smaller outline of 149.04 x 93.15 um (80.3% of
the area), with the same ports in the same order and a new memory arrangement: eight memories
under the link band and the ninth in a second tier at the east edge. Release 3.1 is release
3.0 with 3.2% less standard-cell area (4,705.4 um2), a drop-in replacement with the same ports,
pins, outline and clock trees: its input ports take delay cells as their port buffers, and a
recovery stage after routing removes or shrinks the hold cells that the routed layout does not
need.

Release 4.0, in progress, is a deep-queue derivative for an expander behind a switch: release
2.2's function at the DDR5-8800 grade with both queues doubled to 128 lines on nine two-clock
256x64 memories, so that the link keeps one flit a cycle with a credit loop of 160 link cycles
outside the block. Its first full pass is signed off and its RTL and outline are frozen (see
below); closure, hand-off and the release follow.

Releases 1.0 to 3.1 carry four faults around resets, which the
[release notes](doc/releases.rst) list under Reset faults: a write slot at the core's reset edge
gets no write cycles, the egress closes one link edge late so that a poisoned row can leave
unpoisoned, `lnk_out_flush` can fall for one cycle, and two counter words can arrive in part
across a reset. The reset repair mends them in a patch layer on release 2.2's sources, which
release 4.0 takes too, and release 3.1 is laid out again from it with release 3.1's ports, pins,
outline and scripts. The mended layout passes every check but release 3.1's cell-area goal, and
is not a release.

![Routed layout of release 3.1: link pins north, DFI pins south, eight memories below the link band, the ninth in a second tier at the east edge, the thermal keep-out in the middle](doc/layout_8800_compact_area.png)

## Targets and results

Each column holds the figures of one release's sign-off run and of the project's own checks
on the same routed database: run r06 on commit 0138c68 for release 1.0, r25 on 1d816a9 for
3.0 and r28 on cc0e0ad for 3.1. Coverage and mutants of release 1.0 come from run r11 on
commit 7f5f97d, and those of releases 3.0 and 3.1 from release 2.2's bench and RTL. The
release commits rebuilt from clean clones into the same routed layouts, with the same figures
(runs r07, r26 and r29). The
[release notes](doc/releases.rst) hold the whole table with releases 1.1 to 2.2. The memory
views are estimates scaled from the kit's typical single-port abstract, so every figure that
involves the memories is an estimate.

| Target | Limit | 1.0 (1 GHz) | 3.0 (2.2 in the compact outline) | 3.1 (3.0 with its area recovered) | Measured by |
| --- | --- | --- | --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +54.4 ps (func) | +31.0 ps (func) | +23.7 ps (func) | sign-off slack |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.6 ps (FF) | +7.5 ps (FF) | +3.4 ps (FF) | sign-off slack |
| Hold at TT, all modes | slack >= 0 | +19.4 ps | +12.6 ps | +4.3 ps | own script |
| Hold buffers and delay cells | < 8% of cell area | 3.98% | 4.49% | 3.08% | own script, hand-off report |
| SLVT cells | <= 28% | 1.40% | 6.24% | 1.45% | own script |
| Die area, frozen at RTL freeze | <= 17,290 um2 | 17,289.0 um2 (166.320 x 103.950 um) | 13,883.1 um2 (149.040 x 93.150 um), the top level's outline, limit 13,884 um2 | release 3.0's outline, pins and ports, frozen against release 3.0 | sign-off goals, frozen |
| Utilization, aspect | 53% (52 to 54%), 1.6:1 | 52.73%, 1.6000:1 | 66.58%, 1.6000:1, against its own target of 66.8% (65.8 to 67.8%), which the outline sets | 65.38%, 1.6000:1, against its own window of 63.5 to 65.5%, whose top is the cell-area goal | own script |
| Clock skew per domain (core, link, fabric) | <= 80 ps | 25.0, 15.4, 18.2 ps | 23.0, 5.9, 10.8 ps | 23.5, 5.6, 10.4 ps | own script |
| Insertion delay per domain | <= 350 ps | 297.9, 283.2, 295.5 ps | 277.9, 274.8, 272.6 ps | 275.4, 274.3, 271.3 ps, within 10 ps of release 3.0's | own script |
| Port registers against the mean arrival | <= 30 ps | 12.7 ps | 12.7 ps | 15.7 ps | sign-off clocks |
| Static IR drop per rail | <= 2% | 0.74% (5.2 mV) at 2.5 mW a memory | 0.79% (5.5 mV) at 2.75 mW a memory | 0.79% (5.5 mV) at 2.75 mW a memory | sign-off ir |
| Power on the workload | <= 43.5 mW, from release 2.2 | 41.853 mW | 41.284 mW | 40.663 mW, at most release 3.0's 41.284 mW | sign-off record, goals |
| Standard-cell area | <= 4,716 um2 for 3.1 | 4,787.2 um2 | 4,862.3 um2 | 4,705.4 um2 | sign-off goals |
| Crossings, Gray pointer bits | <= one period; 700 ps at DDR5-8800 | within 1,000 ps | within 909 ps, pointer bits within 700 | within 909 ps, pointer bits within 700 | sign-off slack |
| Thermal keep-out after routing | no cell or wire below M6 | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | own script |
| DFI lines per core cycle, balanced load | >= 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Link flits per cycle, lesser direction | >= 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Read-modify-write turnaround | <= 7 cycles | 6 | 6 (5.454 ns) | 6 (5.454 ns) | testbench |
| Scan chains | 16, <= 800 flops, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each, 101 lockup latches | 16, at most 430, one domain each, 101 lockup latches, release 3.0's order | own script, scan shift simulation |
| DRC, LVS | no error | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | sign-off drc, lvs |
| Line and branch coverage | >= 90% each | 99.69% and 99.49% | 99.70% and 99.02% (release 2.2's bench) | 99.70% and 99.02% (release 2.2's bench) | sign-off coverage |
| Mutants caught, official draw | >= 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | sign-off mutants |
| Cells | about 48,000 | 26,549 synthesized, 32,463 placed | 26,539 synthesized (release 2.2's netlist), 33,020 placed, 160 of them spare cells | 26,539 synthesized (release 2.2's netlist), 31,069 placed, 160 of them spare cells | synthesis, sign-off size |

## Releases

| Release | Commit | Run | What it is |
| --- | --- | --- | --- |
| 1.0 | c840d38 | [r07](runs/r07_release.rst) | the first release, at 1 GHz |
| 1.1 | 3061809 | [r09](runs/r09_release_1_1.rst) | the AHB-Lite ERROR response, as an ECO on release 1.0's routed layout |
| 2.0 | e843642 | [r15](runs/r15_release_2_0.rst) | the DDR5-8800 speed grade, `clk_core` and `clk_lnk` at 0.909 ns, laid out afresh in the same outline and pins |
| 2.1 | d22a787 | [r19](runs/r19_release_2_1.rst) | ERROR for a CONTROL write while BUSY and ID 0x434B_0002, as a metal-only ECO on release 2.0's routed layout with seven of its spare cells |
| 2.2 | b04d8d9 | [r23](runs/r23_release_2_2.rst) | power recovery on the DDR5-8800 grade by more clock gating, 41.686 mW on the workload, laid out afresh with release 2.1's function, outline and pins |
| 3.0 | 2355924 | [r26](runs/r26_release_3_0.rst) | release 2.2 in the top level's outline of 149.04 x 93.15 um, its ports in the same order, a new memory arrangement, 66.58% utilization, 41.284 mW |
| 3.1 | 0e73821 | [r29](runs/r29_release_3_1.rst) | release 3.0 with 4,705.4 um2 of standard cells (3.2% less) and 40.663 mW, a drop-in replacement with the same ports, pins, outline and clock trees |

A release is named by its commit. Each release run took a clean clone through `make signoff`
and `signoff run --release`, and both gave SIGNOFF PASS. The [release notes](doc/releases.rst)
give how each release is built, what was checked, the whole table of targets and results and
the pictures of releases 1.1 to 3.0.

## What is closed and what is open

Closed:

* Release 3.1 passes its whole sign-off in [run r28](runs/r28_release_3_1_layout.rst) on commit
  cc0e0ad, with 4,705.4 um2 of standard cells against the goal of 4,716 um2, 40.663 mW on the
  workload, release 3.0's ports, pins, outline and trees, and insertion delays within 2.5 ps of
  release 3.0's. [Run r27](runs/r27_area_census.rst) counted release 3.0's cells and hold
  needs, and design review rows 56 to 63 are the review of its plan. [Run
  r29](runs/r29_release_3_1.rst) rebuilt commit 0e73821 from a clean clone with SIGNOFF PASS for
  all seven configurations and the six released DEFs byte for byte, and the release bars passed
  on release 3.1.
* Releases 1.0 to 3.0 pass their whole sign-offs (runs r06, r08, r14, r17, r21 and r25), and
  each release commit was rebuilt from a clean clone into the same routed layout with SIGNOFF
  PASS and the release bars passed (runs r07, r09, r15, r19, r23 and r26).
* The project's own checks pass on every released routed database and on release 3.1's. The
  one pending row is the cell-area goal of release 3.1's mended layout, which is not a release
  (see below).

Open or not tested:

* Releases 1.0 to 3.1 keep the four reset faults that the release notes list under Reset faults.
  Release 3.1's mended layout (below) gets SIGNOFF OPEN, with its cell-area goal missed, keeps
  its latest core register 14.1 ps above release 3.0's insertion delay, and is not released.
* Release 3.1 keeps 15.7 ps between its port registers and their mean arrival (release 3.0:
  12.7 ps) and +3.4 ps of hold at FF (7.5 ps). The recovery stage times the flow's merged
  constraints, 5 to 8 ps more pessimistic than the modes on the port paths, so about 11 um2 of
  hold cells that no mode needs stay, and it never takes a cell between a port and its buffer
  (design review rows 61 and 62). The growth of the repair buffers (+19.2 um2) was not traced.
* In releases 2.2 and 3.0 the worst link input path carries hold cells both ahead of the port
  buffer and behind the parity adders (design review row 22). Release 3.1's HB4 link port
  buffers leave 7 hold cells on the link data.
* With the release bars, the official mutant draw keeps one survivor (29 of 30) in every
  release, which an extra bench catches outside the release bars. The six extra draws were not
  run on releases 2.0, 3.0 and 3.1, whose RTL and benches are those of releases 1.1 and 2.2.
* The memory views are estimates, and the memories are black boxes in DRC and LVS. The decaps'
  capacitance is estimated from their devices alone, and their leakage is left out of power.
* The sign-off's RTL check rests about 0.5% of its compare points (105 of 21,557 in release
  3.1) on random cycles. The project's own equivalence check proves them.

### Release 3.1 with the reset repair

The figures come from run [r38](runs/r38_snapshot_core_reset.rst): the sign-off of the mended
layout in `build/mended` on commit c648743, after a counter command acknowledged just before a
core reset was made to be carried out, and the project's own checks on the same routed database.
Released columns above stay as they were.

| Target | Limit | 3.1 mended |
| --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +33.5 ps (func) |
| Hold, all modes, SS, TT and FF | slack >= 0 | +1.3 ps (FF); +9.7 ps at TT (own script) |
| Hold buffers and delay cells, SLVT | < 8%, <= 28% | 3.57%, 2.50% |
| Standard-cell area | <= 4,716 um2 | **4,793.9 um2, missed** (listed in signoff/pending) |
| Utilization | 63.5 to 65.5% | **66.06%, missed** (own script, the same miss) |
| Skew (core, link, fabric) | <= 80 ps | 40.9, 28.7, 11.2 ps |
| Insertion delay (core, link, fabric) | within 10 ps of release 3.0's 277.9, 274.8, 272.6 ps | **290.5 ps, missed**, 267.1, 274.6 ps (own script) |
| Port registers against the mean arrival | <= 30 ps | 22.3 ps |
| Static IR drop, 2.75 mW a memory | <= 2% | 0.78% (5.5 mV) |
| Power on the workload | <= 41.284 mW | 40.781 mW |
| Coverage, official mutant draw | >= 90%; 85% and 70% | 99.71% and 99.07%; 30 of 30 and 20 of 20, 29 of 30 and 20 of 20 by the design's own bench |
| Ports, pins, outline | release 3.1's | the same (sign-off frozen) |
| DRC, LVS | no error | 0 beyond the stock markers, LVS clean |

Closed: the four faults, mended in RTL (`eco/reset_repair`) and in release 4.0's copy; five new
runs, four of which fail on release 2.2's RTL (`make test_reset_repair_bench`); the crossing
entries, whose old reasons do not hold across a reset and without which the crossing check fails
on release 3.1's routed netlist; the fabric-reset decision of the counter handshake, now taken
through `sync_cell` and listed with the synchronizers, where the crossing check fails on the
earlier netlists of runs r34 and r35; a counter command acknowledged at the edge before a core
reset, now carried out with the cleared counters, whose run `snapshot_core_reset` fails on the
RTL of run r37 (`make test_snapshot_reset_bench`); the interface document's reset rules and the
eight rules that it left open; design review rows 74 to 80, row 78 (a flit at the link reset
edge) closed as meeting the requirement; the mended layout's hand-off (`make mended_handoff`),
whose fresh session keeps +4.3 ps of hold at FF.

Open: the cell-area goal and the utilization window that follows it, since the mended RTL was
synthesized and laid out afresh (an ECO on release 3.1's routed layout, which would keep its
netlist, was not made), and synthesis of this RTL came out 42.5 um2 larger than that of run
r37's; the core's insertion delay, whose latest register is 12.6 ps above release 3.0's, against
10 ps; the link domain's register mean and port registers, 10.4 and 10.6 ps earlier than
release 3.1's, which the top level's budgets count from. A clean clone of commit 922c1c2
rebuilt both routed DEFs of run r38 byte for byte with `make mended deep`. A whole clean `make
signoff` of it was not run.

### Release 4.0, in progress

The figures come from run [r38](runs/r38_snapshot_core_reset.rst) on commit c648743: the
derivative with the reset repair and the counter handshake's two mends, laid out again on its
frozen outline in `build/deep`, signed off and checked by the project's own scripts. It is
not a release. Released columns above stay as they were.

| Target | Limit | 4.0 with the reset repair |
| --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +34.8 ps (func) |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.3 ps (FF); +16.7 ps at TT (own script) |
| Hold buffers and delay cells, SLVT | < 8%, <= 28% | 3.72%, 1.62% |
| Outline, utilization | 1.6:1, 53% (52 to 54%) | 197.856 x 123.660 um die, 53.22%, frozen at RTL freeze |
| Skew, insertion delay (core, link, fabric) | <= 80 ps, <= 350 ps | 32.4, 10.2, 16.0 ps; 313.9, 295.2, 297.1 ps |
| Port registers against the mean arrival | <= 30 ps | 18.2 ps |
| Static IR drop, 2.75 mW a memory | <= 2% | 0.86% (6.0 mV) |
| Power on the workload | <= 43.5 mW | 41.430 mW |
| Credit loop, flits per link cycle | >= 1.0 | 1.0 (release 2.2's RTL: 0.33) |
| DFI lines, link flits, turnaround | >= 1.0, >= 1.0, <= 7 | 1.0, 1.0, 6 |
| Coverage, official mutant draw | >= 90%; 85% and 70% | 99.71% and 99.11%; 29 of 30 and 20 of 20, 27 of 30 and 19 of 20 by the design's own bench |
| DRC, LVS | no error | 0 beyond the stock markers, LVS clean |

Closed: the specification and interface sections and review rows 64 to 73, the 256x64 memory
views, the derivative's RTL, model and testbench patches (every run passes on the RTL, and the
credit loop reaches 1.0), the first synthesis and outline (run r30), the floorplan at global
route (run r31), the first full pass with SIGNOFF PASS and the project's own checks (run r32),
the layout with the reset repair, SIGNOFF PASS (run r35), and again with the synchronized
fabric-reset decision, SIGNOFF PASS (run r37), and with a counter command carried out across a
core reset, SIGNOFF PASS (run r38), RTL freeze with the outline in the specification's section
Release 4.0 (the RTL changed since only by the counter handshake's mends of runs r37 and r38), and a clean `make signoff` of commit f8c5ff3 with SIGNOFF
PASS for all eight configurations and the seven released DEFs byte for byte (run r33).

Open: closure on the frozen outline, the hand-off views and the release itself (part two); the
mutant of the official draw that holds the error counters' gate open,
which no port shows and only the gate bench's unit rules catch outside the sign-off (run r33);
and the outline's goal, which joins the locked limits only after freeze.

The [release notes](doc/releases.rst), section Open items and what was not tested, give the
whole list with its reasons. The [table of runs](runs/runs.rst) lists every run that decided
something.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, the lock, design and
bench checks of the ECO configuration on the patched copy, of the DDR5-8800 grade on its copy
and of releases 2.1 and 2.2 on theirs, the benches outside the sign-off (`make bench_extra`),
release 2.2's lockstep against release 2.1 and its gate bench with their fault tests, the
flow through placement with its own checks and the floorplan check, the early sign-off of the
placed layout, and equivalence checking of the placed netlist against the RTL, for release
1.0, for the grade and for releases 2.2, 3.0, 3.1 and 4.0. For releases 3.0 and 3.1 it also runs
the lock and design checks and the test of each floorplan check against release 2.2's placement;
their bench is release 2.2's, which runs once. Release 4.0 has its own bench, which runs with
its mutants, its power-gate bench and that bench's fault test. Release 3.1's mended layout adds
its copy's lock, design, bench and mutant checks, its power-gate bench, the reset repair's runs
on release 2.2's RTL and the snapshot run on a copy with the counter handshake's fault, which
must fail, and its placement, early sign-off and equivalence.

    make signoff

rebuilds every stage from a clean checkout to GDS, and runs the project's own checks and the
whole sign-off of releases 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 and of release 4.0 in turn,
then the six hand-offs (`make handoff`, `make grade_handoff`, `make grade_eco_handoff`, `make
lp_handoff`, `make compact_handoff` and `make area_handoff`). It ends with release 3.1's
mended layout, its sign-off (SIGNOFF OPEN, with the cell-area goal listed), its hand-off
(`make mended_handoff`) and its own checks,
which fail on its utilization, so the target stops there with every other result built. `make test` runs the tests
of the project's own checks and scripts. The [repository notes](doc/repository.rst) list the
other targets, the testbenches and the folders, and the
[integration notes](doc/integration.rst) describe the hand-off views for the top level.

The project needs the machine's `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists for synthesis, the router, the simulator and
equivalence checking, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is best made a link to a folder under
`/var/cache`. Stages are redone when the content of their inputs changes.

## Documents

* [Chipkill slice specification](doc/plan.rst)
* [Chipkill slice interface](doc/interface.rst)
* [Chipkill slice integration notes](doc/integration.rst)
* [Design review](doc/design_review.rst)
* [Chipkill slice releases](doc/releases.rst)
* [Chipkill slice repository](doc/repository.rst)
* [Runs](runs/runs.rst)
* [Tools](tools/README.rst)
