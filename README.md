# Chipkill data slice

`chipkill_slice` is the chipkill data slice of a CXL memory expander, one of four, each
serving one DDR5-8000 channel of two 40-bit subchannels. It takes 64-byte write lines from
the host link into a write queue, corrects every DRAM read with an RS(10,8) code over
GF(2^8) that survives a failed x4 device, merges partial writes over corrected data,
re-encodes and drives the DFI at 1:4, and returns corrected read lines to the link through
a read queue. It is one flat ASAP7 block with nine two-clock 128x64 memories, clocked at
1 GHz (core and DFI), 1 GHz (link, asynchronous) and 500 MHz (AHB-Lite fabric), and signed
off in functional, scan shift and stuck-at capture modes at SS, TT and FF. Release 2.0 is
its speed grade for DDR5-8800 channels, with the core and link clocks at 1.1 GHz (0.909 ns),
in the same outline and pins. Release 2.1 is a metal-only ECO on release 2.0's routed layout,
made with seven of its spare cells: a CONTROL write that BUSY keeps from starting a command now
gets the AHB-Lite ERROR response, and ID reads 0x434B_0002.

![Routed layout: link pins north, DFI pins south, the memory row below the link band, the thermal keep-out in the middle](doc/layout.png)

## Targets and results

The release 1.1 column gives the figures of the sign-off run r08 of the ECO database on
commit 9f157cf (`runs/r08_eco_error_response.rst`) and the project's own checks on the same
database. Run r09 rebuilt the release commit 3061809 from a clean clone into the same routed
layouts, byte for byte, and so did runs r10 and r11 (commits cbd1398 and 7f5f97d), which
changed only the tests and documents, and release 2.0's clean-clone run r15 (commit
e843642). Its testbench's figures (runs, bench time, coverage and mutants) are those of run
r11 (`runs/r11_speed_grade_bench.rst`). The release 2.0 column gives the figures of the
DDR5-8800 grade's sign-off run r14 on commit dc18871 (`runs/r14_grade_signoff.rst`), the
project's own checks on the same routed database and its hand-off. Run r15 rebuilt release
2.0's commit e843642 from a clean clone into the same routed layout, with the same sign-off
figures (`runs/r15_release_2_0.rst`). The release 2.1 column gives the figures of run r17
on commit d257706 (`runs/r17_release_2_1_eco.rst`): the whole sign-off of the metal-only ECO
and the project's own checks on its routed database. Run r19 rebuilt release 2.1's commit
d22a787 from a clean clone into the same routed layout, with the same sign-off figures
(`runs/r19_release_2_1.rst`). The memory views are
estimates scaled from the kit's typical single-port abstract, so every figure that involves
the memories is an estimate.

| Target | Limit | Release 1.1 (1 GHz) | Release 2.0 (DDR5-8800, 1.1 GHz) | Release 2.1 (metal-only ECO on 2.0) | Measured by |
| --- | --- | --- | --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +54.2 ps (func) | +42.9 ps (func) | +42.9 ps (func) | sign-off slack |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.6 ps (FF) | +6.3 ps (FF) | +6.3 ps (FF) | sign-off slack |
| Hold at TT, all modes | slack >= 0 | +19.4 ps | +11.6 ps | +11.6 ps | own script |
| Hold buffers and delay cells | < 8% of cell area | 3.98% | 4.04% | 4.04% | own script, hand-off report |
| SLVT cells | <= 28% | 1.40% | 3.37% | 3.37% | own script |
| Die area, frozen at RTL freeze | <= 17,290 um2 | 17,289.0 um2 (166.320 x 103.950 um) | the same outline, frozen against release 1.0 | release 2.0's outline, frozen with its base layers | sign-off goals, frozen |
| Utilization, aspect | 53% (52 to 54%), 1.6:1 | 52.75%, 1.6000:1 | 53.17%, 1.6000:1 | 53.17%, 1.6000:1 | own script |
| Clock skew per domain (core, link, fabric) | <= 80 ps | 25.0, 15.3, 16.4 ps | 28.9, 7.1, 20.8 ps | 28.9, 7.1, 20.8 ps | own script |
| Insertion delay per domain | <= 350 ps | 298.0, 283.2, 295.7 ps | 303.4, 298.7, 316.4 ps | 303.4, 298.7, 316.4 ps | own script |
| Port registers against the mean arrival | <= 30 ps | 12.7 ps | 23.0 ps | 23.0 ps | sign-off clocks |
| Static IR drop per rail | <= 2% | 0.74% (5.2 mV) at 2.5 mW a memory | 0.82% (5.7 mV) at 2.75 mW a memory | 0.82% (5.7 mV) at 2.75 mW a memory | sign-off ir |
| Crossings, Gray pointer bits | <= one period; 700 ps at DDR5-8800 | within 1,000 ps | within 909 ps, pointer bits 191 ps of 700 | within 909 ps, pointer bits within 700 | sign-off slack |
| Thermal keep-out after routing | no cell or wire below M6 | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | own script |
| DFI lines per core cycle, balanced load | >= 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Link flits per cycle, lesser direction | >= 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Read-modify-write turnaround | <= 7 cycles | 6 | 6 (5.454 ns) | 6 (5.454 ns) | testbench |
| Scan chains | 16, <= 800 flops, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each | own script, scan shift simulation |
| DRC, LVS | no error | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | sign-off drc, lvs |
| Line and branch coverage | >= 90% each | 99.69% and 99.49% (release 1.0), 99.70% and 99.50% (release 1.1) | 99.70% and 99.50% | 99.70% and 99.50% | sign-off coverage |
| Mutants caught, official draw | >= 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 in both configurations, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | sign-off mutants |
| Cells | about 48,000 | 26,509 synthesized from the patched RTL, 32,482 placed (see below) | 26,631 synthesized, 33,158 placed, 160 of them spare cells | 26,624 synthesized from the patched RTL, 33,158 placed as in release 2.0, 143 spare cells left | synthesis, sign-off size |

The fill puts 29,688 decap cells (6,815.7 um2, about 80.8 pF at TT) into the free sites
before detailed routing, and fillers into what is left. The ECO of release 1.1 took 24 of
them out for its 20 cells and put 22 back. The grade's layout has 28,794 decap cells
(6,761.7 um2, 80.4 pF).

![Routed layout of the DDR5-8800 grade, drawn in the same way](doc/layout_8800.png)

![The west corner of release 2.1's routed layout: the 17 nets that the ECO routed again (green) and the seven spare cells of group 4 that it used (yellow)](doc/layout_8800_eco.png)

The pictures are drawn by `make doc_picture`, `make grade_picture` and `make grade_eco_picture`
from the routed DEFs. The whole of release 2.1's layout looks as release 2.0's, so its picture
shows only the corner that the ECO changed: the AHB-Lite registers at the west edge and spare
group 4 about 20 um east of them.

## Releases

| Release | Commit | Signed off by | Change |
| --- | --- | --- | --- |
| 1.0 | c840d38 | run r07: a clean clone, `make signoff` and `signoff run --release`, SIGNOFF PASS | first release |
| 1.1 | 3061809 | run r09: a clean clone, `make signoff` and `signoff run --release` on the ECO configuration, SIGNOFF PASS | the AHB-Lite ERROR response, as an ECO on release 1.0's routed layout |
| 2.0 | e843642 | run r15: a clean clone, `make signoff` (SIGNOFF PASS for all three configurations) and `signoff run --release` on the grade's configuration, SIGNOFF PASS | the DDR5-8800 speed grade, `clk_core` and `clk_lnk` at 0.909 ns, laid out afresh in the same outline and pins |
| 2.1 | d22a787 | run r19: a clean clone, `make signoff` (SIGNOFF PASS for all four configurations) and `signoff run --release` on release 2.1's configuration, SIGNOFF PASS | ERROR for a CONTROL write while BUSY and ID 0x434B_0002, as a metal-only ECO on release 2.0's routed layout with seven of its spare cells |

A release is named by its commit. Release 1.1 keeps release 1.0's RTL, tests and scripts as
they are, so `make` still rebuilds release 1.0's routed database byte for byte. The change is
a set of patches in `eco/`, which make applies to a copy, and `flow/eco.tcl`, which copies the
cone of the patched netlist into release 1.0's routed database: 20 cells added, the tie cell
of `ahb_hresp` removed, no released cell moved and 42 nets rerouted. It has its own sign-off
configuration, `signoff/chipkill_slice_eco.toml`, with the same locked limits, a `[frozen]`
table that starts from release 1.0's routed layout, and goals on the cells moved, added and
removed and the nets rerouted. The ECO stage takes 6 s, and `make eco` from the two netlists
57 s, against 97 s for a full rebuild to GDS.

Release 2.0, the DDR5-8800 grade, builds from release 1.1's patched copy, with the grade's
own patches from `grade_8800/` applied after release 1.1's (none so far), and is laid out
afresh into `build/grade` from its own netlist: synthesis at 0.909 ns, then release 1.0's
stage scripts with the frozen outline and pins, which `make grade` runs in about 90 s. The
mode constraints are shared between the grades, and `constraints/speed_grade.tcl` sets each
grade's periods and bounds from `SPEED_GRADE`. Its sign-off configuration,
`signoff/chipkill_slice_8800.toml`, includes the grade's locked limits, has its own design
description with every bench run at the grade's clocks, and freezes release 1.0's ports,
pins, pin order and outline. Releases 1.0 and 1.1 still rebuild to their routed DEFs, md5
66150a99... and 8ee4374a...

Release 2.1 builds from the grade's copy with the patches of `eco/release_2_1` applied after
it, and `make grade_eco` joins its gate-level patch (`eco/release_2_1/patch.v`, seven gates
mapped by hand) to release 2.0's routed database through spare cells of group 4, in about 10 s:
the stage finds every tap and spare cell by query, moves the spares' inputs from their tie net
to the patch's nets, routes the 17 changed nets on M2 to M4 in a scratch session that holds
every other net as fixed wiring, and splices those routes into release 2.0's DEF. No cell is
added, removed, moved or resized, and M1 and every layer from V4 up stay as in release 2.0.
Its sign-off configuration, `signoff/chipkill_slice_8800_eco.toml`, includes the grade's
locked limits and freezes release 2.0's base layers, V4 to M9, pins, outline, placement and
clock trees. Releases 1.0, 1.1 and 2.0 still rebuild to their routed DEFs, md5 66150a99...,
8ee4374a... and ad5c29a9...

## Status

Release 2.1, the metal-only ECO on release 2.0's routed layout, passes its whole sign-off:
SIGNOFF PASS for `chipkill_slice_8800-eco` in run r17 (31 checks passed; antenna and levels
do not apply), and the project's own checks pass on its routed database. Run r19 made the
release from a clean clone of commit d22a787: `make signoff` gave SIGNOFF PASS for all four
configurations and rebuilt the four routed DEFs byte for byte (releases 1.0, 1.1 and 2.0 as
released, release 2.1 as in r17), and the release bars gave SIGNOFF PASS on release 2.1.
Its frozen table held release 2.0's base layers, cells and places, V4 to M9, pins, outline and clock trees, with no
cell added, removed, moved or resized and 17 nets routed again on M2 to M4. The patch is seven
spare cells of group 4, mapped by hand after a first mapping by synthesis took cells of three
groups (run r16, design review row 30). The review of release 2.1 found twelve faults, none
serious (design review rows 30 to 41), and one of their fixes was itself corrected when the
testbench showed it wrong against the RTL (row 36). Releases 1.0, 1.1 and 2.0 keep the
OKAY answer to CONTROL while BUSY and ID 0x434B_0001, and their sources and scripts rebuild
to the same routed DEFs.

Release 2.0, the DDR5-8800 grade, passes its whole sign-off: SIGNOFF PASS for
`chipkill_slice_8800` in run r14 (31 checks passed; antenna and levels do not apply), and the
project's own checks pass on its routed database. Run r15 made the release from a clean clone
of commit e843642: `make signoff` gave SIGNOFF PASS for all three configurations and rebuilt
the three routed DEFs byte for byte (releases 1.0 and 1.1 as released, the grade as in r14),
and the release bars gave SIGNOFF PASS on the grade. Release 1.1's
routed database, timed at the grade's clocks with no flow (run r12), failed 31 setup endpoints
by up to 44.8 ps, on the link parity bits, `sch_kind`, the decoder's gate enable, one encoder
stage and one DFI output. The grade's own synthesis at 0.909 ns closed every one of them. Its
first layout missed hold on four scan inputs, because the flow timed the scan ports against
`clk_core`, and the grade's flow now times them against `test_clk` alone (run r13). The
grade's review (design review rows 21 to 29) added a 700 ps bound on each Gray pointer bit
and scan flip-flops among the spare cells (run r14). No RTL patch, floorplan change or ECO was
needed, and nothing is pending.

Release 1.1 is signed off. Its testbench has since been made to run at the DDR5-8800 grade's
clocks (run r11), with the RTL, constraints, flow and both routed layouts unchanged. Every
case of the three testbenches is now placed by the clock edges and events that it needs, and
every run of both configurations passes at 169 pairs of core and link periods from 0.80 to
1.10 ns, the grade's pairs among them (`make bench_speed_grade`). Release 1.1's testbench
failed the `reset_core` run at 0.909 ns; the cause was the testbench, and the RTL does what
the specification says. The last whole sign-offs give SIGNOFF PASS for both configurations:
release 1.0's layout under `signoff/chipkill_slice.toml` (runs r06 and r07, and again in r09,
r10 and r11) and the ECO's under `signoff/chipkill_slice_eco.toml` (runs r08 to r11). Run
r11 was `make signoff` on a clean clone of commit 7f5f97d, and rebuilt both routed DEFs
byte for byte. No new test found a fault in either release.
Every check passed, including the frozen outline's goal on the die area, the ECO's frozen
table and goals, and the recorded figures. Antenna (the kit has no antenna rules) and levels
(no hardened block) do not apply, nor does frozen for release 1.0. The project's own checks
pass on both routed databases: scan shift through all 16 chains, the four-state simulation
after reset, equivalence of the routed netlist with its RTL (the patched RTL for the ECO),
TT hold in all three modes, the hold-cell and SLVT shares, utilization and aspect, the clock
trees and the floorplan with the thermal keep-out. The sign-off's RTL check pairs every
register with no exception. Nothing is pending.

What stays open or was not checked:

* The design has 26,549 cells after synthesis, not the planned 48,000, at the planned eight
  correction lanes. The merge and encoder serve both subchannels from one path, and the
  flip-flop count is below the plan's estimate. Nothing was added to reach a size.
* The memory views are the project's own estimates, so the timing, power and IR figures
  that involve the memories are estimates too, and the memories are black boxes in DRC
  and LVS.
* The decaps' capacitance is estimated from their devices alone, and the power figure leaves
  their leakage out, since the kit's Liberty has no entry for them.
* Mutants (run r11). The official draw and six more (seeds 2 to 7) were run on the present
  testbench in both configurations. The official draws catch every mutant. The other draws leave 11 survivors in release
  1.0's configuration and 10 in the ECO's, the same mutants as in run r10. Each survivor is a lost or changed reset value
  that the 32-cycle reset clears, a register that is always written before it is read, or a
  reservation bit that no ready decision reads, and run r10 gives the reason for each. These
  reasons come from reading the logic, not from a proof.
* Seven survivors of those draws, the official draw's among them (the write-queue read
  port's gate held open), change no port. They are caught only by the clock-gate testbench,
  which observes the gated clocks and the memories' enables from inside the design, or by
  the injection testbench. Both are extra benches, which the sign-off does not count at a
  release, so with the release bars the official draw keeps its one survivor (29 of 30).
* The ECO copies the patched netlist's cone down to registers and ports, so it repeats the
  reset and address-phase gates that the released design already has (within its 20 cells).
* A fabric reset can cut an ERROR response after its first cycle. The specification states
  it cycle by cycle, the top level must reset the AHB-Lite master with `rst_fab_n`, and
  release 1.1's testbench checks the cut response (review row 18), also for a fall of
  `rst_fab_n` in the second ERROR cycle with the next transfer's address phase on the bus.
* The STATUS.BUSY bounds of the specification count each synchronizer as taking a change at
  the first edge after it, as the simulator does. In silicon each step can take one cycle
  more, which the specification states and no test can show.
* The period sweep of run r11 ran in the project's simulator. Verilator, which the sign-off
  uses, ran the five pairs of `make bench_speed_grade` and, since release 2.0, every run of
  the grade's configuration at 0.909 ns (0.909/0.915 for `reorder`).
* The "clear cut by the fabric reset" case of `registers` ends "cleared" at every pair run,
  so its other branch is never reached.
* The sign-off takes the reset bypass of the test modes on its written reason alone.
* The sign-off's RTL check still rests 106 of 21,540 compare points, in the decoder's
  syndrome registers, on random cycles; the project's own equivalence check proves them.
* The hold budget's planned split does not hold: most hold cells sit on port input paths,
  though the total (3.98%, and 4.04% at the grade) is well inside 8%.
* The grade's port-input hold cells still stand ahead of the fan-out where an input also
  feeds logic (design review row 22). Moving them behind it was not tried, since those paths
  keep 50 to 60 ps of setup slack at SS.
* The 700 ps bound on the Gray pointer bits is the grade's. Releases 1.0 and 1.1 keep their
  constraints, in which the crossing bound of 1,000 ps alone holds the pointers; their routed
  pointer paths are 171 to 207 ps (release 1.1, the flow's extraction, run r12), with at most
  26 ps of skew in either domain.
* Only the official mutant draw ran on the grade's configuration. Its sources are release
  1.1's, so the six extra draws of run r11 stand for its RTL, but they were not run there.
  On release 2.1's configuration the six extra draws ran too (run r18): they leave nine
  survivors, all of run r10's list, and none in `ahb_registers`, the unit that release 2.1
  changes. With the release bars, release 2.1's official draw keeps one survivor (29 of 30),
  the write-queue read gate held open, as releases 1.1 and 2.0 do.
* The grade's sign-off RTL check rests 101 of 21,542 compare points, in the decoder's
  syndrome registers, on random cycles; the project's own equivalence check of the grade
  proves them.
* Release 2.1's patch is mapped by hand; no tool here computes a functional patch, and
  synthesis onto the spare types ignores how many cells of each type a group holds. The
  equivalence checks, the sign-off's and the project's, prove the patched layout equal to the
  patched RTL.
* Release 2.1's testbench measures the handshake's edges at two phases of `clk_core` against
  `clk_fab` (at 0.909 ns, counter load and BUSY fall at 4 and 7 fabric edges, and at 3 and 6).
  Other phases, and the fall of BUSY at 5 edges that 0.85 ns gives, are not in the sign-off's
  runs. A fabric reset that falls and rises between two `clk_fab` edges is shorter than the
  specification allows, and the OKAY answer that it can leave (design review row 40) is not
  tested. The reset in cycle a - 1 behind a clear reached only the case in which the core side
  takes the request too late.

The RTL was frozen at commit 4d00885 and changed once after it, at commit 6290ffe, to
number the reservation table's rows from 0 (see the run record r06). The outline is
166.320 by 103.950 um (core 162.000 by 101.250 um), in both grades.

The block has one level, so timing flat across a hierarchy does not apply.

## Hand-off

    make handoff

writes release 1.1's views for the top level to `build/handoff` from the ECO database,
after `make signoff`: the GDS, the
abstract LEF, Liberty timing models at SS, TT and FF, the routed netlist and its SPEF, one
standalone SDC for each of func, shift and capture, the hold-buffer report, the clock
latencies of each domain, and the timing of the standalone SDCs in a fresh session beside
the sign-off's. `doc/integration.rst` is the integration note for the top level: what
release 1.1 changed, the views, pins and supply straps, IR drop share, clocks, port budgets,
resets, scan chains, thermal keep-out and memory views.

    make grade_handoff

writes the DDR5-8800 grade's views of the same kinds to `build/handoff_8800`, from the
grade's routed database, with standalone SDCs at the grade's clocks. `doc/integration.rst`
says what differs for the grade.

    make grade_eco_handoff

writes release 2.1's views to `build/handoff_8800_eco`, from the ECO's routed database.
`doc/integration.rst` says what changes at the ports, the new ID and which masks differ from
release 2.0.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks, the lock, design and
bench checks of the ECO configuration on the patched copy, of the DDR5-8800 grade on its
copy and of release 2.1 on its copy, the benches outside the sign-off (`make bench_extra`), the flow through placement with
its own checks and the floorplan check, the early sign-off of the placed layout, and
equivalence checking of the placed netlist against the RTL, for release 1.0 and for the
grade.

    make signoff

rebuilds every stage from a clean checkout to GDS, runs the project's own checks on the
routed database (`make checks`) and release 1.0's whole sign-off, then applies the ECO
(`make eco`), runs the same checks on the ECO database (`make eco_checks`) and the ECO's whole
sign-off, then builds the DDR5-8800 grade (`make grade`), runs the same checks on it
(`make grade_checks`) and its whole sign-off, then applies release 2.1's metal-only ECO to the
grade's routed database (`make grade_eco`), runs the same checks on it (`make
grade_eco_checks`) and its whole sign-off, and writes the three hand-offs. `make
grade_eco_compare` tables the slack of the ECO's endpoints in release 2.0 and 2.1.
`make grade_baseline` times release 1.1's routed database at the grade's clocks.

Besides the sign-off's own bench, two testbenches wrap the main one: the injection bench,
which flips stored write-queue bits, and the clock-gate bench, an internal observation that
counts the edges of every gated clock and the memories' enables where the specification's
clock-gate table says they must be quiet. The sign-off counts both for coverage and mutants,
and `make bench_extra` runs them with the testbench at `LANES` = 4 and the model's test.

    make bench_periods CORE_NS=0.909 LINK_NS=0.915

runs every run of the three testbenches, on release 1.0's RTL and on release 1.1's patched
copy, with `clk_core` and `clk_lnk` at the periods given in ns, and checks that each run
applied them to the picosecond. `make bench_speed_grade` runs the DDR5-8800 grade's pairs
(0.909/0.909, 0.909/0.915, 0.909/1.0 and 1.0/0.909) and the released 1.0/1.0, and is part of
`make bench_extra`.

The project needs the machine's `signoff` command, which is its sign-off, and the tools that
`tools/README.rst` lists, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is best made a link to a folder under
`/var/cache`. Stages are redone when the content of their inputs changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `macros/` | generator and generated views of `ram_1w1r_128x64` |
| `model/`, `tb/` | reference model and testbenches |
| `constraints/` | one SDC per mode, and the flow's own repair constraints |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configurations of release 1.0, of the ECO, of the DDR5-8800 grade and of release 2.1, and the locked limits |
| `eco/` | the RTL, testbench and model patches of release 1.1, and its design description; in `eco/release_2_1`, release 2.1's patches, design description, gate-level patch and taps |
| `grade_8800/` | the DDR5-8800 grade's design description, and its RTL patches (none so far) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool include, the synthesis script and the tool notes |
