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
under the link band and the ninth in a second tier at the east edge.

![Routed layout of release 3.0: link pins north, DFI pins south, eight memories below the link band, the ninth in a second tier at the east edge, the thermal keep-out in the middle](doc/layout_8800_compact.png)

## Targets and results

Each column holds the figures of one release's sign-off run and of the project's own checks
on the same routed database: run r06 on commit 0138c68 for release 1.0, r08 on 9f157cf for
1.1, r14 on dc18871 for 2.0, r17 on d257706 for 2.1, r21 on c39bbad for 2.2 (coverage and
mutants of 2.2 on commit 22b65a5, with its gate bench in the sign-off) and r25 on 1d816a9 for
3.0. Coverage and mutants of releases 1.0 and 1.1 come from run r11 on commit 7f5f97d. The
release commits rebuilt from clean clones into the same routed layouts, with the same figures
(runs r07, r09, r15, r19, r23 and r26). The memory views are estimates scaled from the kit's
typical single-port abstract, so every figure that involves the memories is an estimate.

| Target | Limit | 1.0 (1 GHz) | 1.1 (1 GHz) | 2.0 (DDR5-8800, 1.1 GHz) | 2.1 (metal-only ECO on 2.0) | 2.2 | 3.0 (2.2 in the compact outline) | Measured by |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +54.4 ps (func) | +54.2 ps (func) | +42.9 ps (func) | +42.9 ps (func) | +27.8 ps (func) | +31.0 ps (func) | sign-off slack |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.6 ps (FF) | +8.6 ps (FF) | +6.3 ps (FF) | +6.3 ps (FF) | +9.7 ps (FF) | +7.5 ps (FF) | sign-off slack |
| Hold at TT, all modes | slack >= 0 | +19.4 ps | +19.4 ps | +11.6 ps | +11.6 ps | +18.4 ps | +12.6 ps | own script |
| Hold buffers and delay cells | < 8% of cell area | 3.98% | 3.98% | 4.04% | 4.04% | 4.17% | 4.49% | own script, hand-off report |
| SLVT cells | <= 28% | 1.40% | 1.40% | 3.37% | 3.37% | 5.30% | 6.24% | own script |
| Die area, frozen at RTL freeze | <= 17,290 um2 | 17,289.0 um2 (166.320 x 103.950 um) | 17,289.0 um2 (166.320 x 103.950 um) | the same outline, frozen against release 1.0 | release 2.0's outline, frozen with its base layers | the same outline, frozen against release 1.0 | 13,883.1 um2 (149.040 x 93.150 um), the top level's outline, limit 13,884 um2 | sign-off goals, frozen |
| Utilization, aspect | 53% (52 to 54%), 1.6:1 | 52.73%, 1.6000:1 | 52.75%, 1.6000:1 | 53.17%, 1.6000:1 | 53.17%, 1.6000:1 | 53.27%, 1.6000:1 | 66.58%, 1.6000:1, against its own target of 66.8% (65.8 to 67.8%), which the outline sets | own script |
| Clock skew per domain (core, link, fabric) | <= 80 ps | 25.0, 15.4, 18.2 ps | 25.0, 15.3, 16.4 ps | 28.9, 7.1, 20.8 ps | 28.9, 7.1, 20.8 ps | 24.3, 28.7, 11.6 ps | 23.0, 5.9, 10.8 ps | own script |
| Insertion delay per domain | <= 350 ps | 297.9, 283.2, 295.5 ps | 298.0, 283.2, 295.7 ps | 303.4, 298.7, 316.4 ps | 303.4, 298.7, 316.4 ps | 299.6, 282.9, 293.9 ps | 277.9, 274.8, 272.6 ps | own script |
| Port registers against the mean arrival | <= 30 ps | 12.7 ps | 12.7 ps | 23.0 ps | 23.0 ps | 27.3 ps | 12.7 ps | sign-off clocks |
| Static IR drop per rail | <= 2% | 0.74% (5.2 mV) at 2.5 mW a memory | 0.74% (5.2 mV) at 2.5 mW a memory | 0.82% (5.7 mV) at 2.75 mW a memory | 0.82% (5.7 mV) at 2.75 mW a memory | 0.82% (5.7 mV) at 2.75 mW a memory | 0.79% (5.5 mV) at 2.75 mW a memory | sign-off ir |
| Power on the workload | <= 43.5 mW, from release 2.2 | 41.853 mW | 41.856 mW | 46.071 mW | 46.072 mW | 41.686 mW | 41.284 mW | sign-off record, goals |
| Crossings, Gray pointer bits | <= one period; 700 ps at DDR5-8800 | within 1,000 ps | within 1,000 ps | within 909 ps, pointer bits 191 ps of 700 | within 909 ps, pointer bits within 700 | within 909 ps, pointer bits within 700 | within 909 ps, pointer bits within 700 | sign-off slack |
| Thermal keep-out after routing | no cell or wire below M6 | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | 0 cells, 0 signal and 0 supply shapes | own script |
| DFI lines per core cycle, balanced load | >= 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Link flits per cycle, lesser direction | >= 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | testbench |
| Read-modify-write turnaround | <= 7 cycles | 6 | 6 | 6 (5.454 ns) | 6 (5.454 ns) | 6 (5.454 ns) | 6 (5.454 ns) | testbench |
| Scan chains | 16, <= 800 flops, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each | 16, at most 430, one domain each, 100 lockup latches | 16, at most 430, one domain each, 101 lockup latches | own script, scan shift simulation |
| DRC, LVS | no error | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | 0 DRC markers beyond the stock ones, LVS clean | sign-off drc, lvs |
| Line and branch coverage | >= 90% each | 99.69% and 99.49% | 99.70% and 99.50% | 99.70% and 99.50% | 99.70% and 99.50% | 99.70% and 99.02% | 99.70% and 99.02% (release 2.2's bench) | sign-off coverage |
| Mutants caught, official draw | >= 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | 30 of 30 and 20 of 20, 29 of 30 by the design's own bench | sign-off mutants |
| Cells | about 48,000 | 26,549 synthesized, 32,463 placed | 26,509 synthesized from the patched RTL, 32,482 placed | 26,631 synthesized, 33,158 placed, 160 of them spare cells | 26,624 synthesized from the patched RTL, 33,158 placed as in release 2.0, 143 spare cells left | 26,539 synthesized, 32,827 placed, 160 of them spare cells | 26,539 synthesized (release 2.2's netlist), 33,020 placed, 160 of them spare cells | synthesis, sign-off size |

## Releases

| Release | Commit | Run | What it is |
| --- | --- | --- | --- |
| 1.0 | c840d38 | [r07](runs/r07_release.rst) | the first release, at 1 GHz |
| 1.1 | 3061809 | [r09](runs/r09_release_1_1.rst) | the AHB-Lite ERROR response, as an ECO on release 1.0's routed layout |
| 2.0 | e843642 | [r15](runs/r15_release_2_0.rst) | the DDR5-8800 speed grade, `clk_core` and `clk_lnk` at 0.909 ns, laid out afresh in the same outline and pins |
| 2.1 | d22a787 | [r19](runs/r19_release_2_1.rst) | ERROR for a CONTROL write while BUSY and ID 0x434B_0002, as a metal-only ECO on release 2.0's routed layout with seven of its spare cells |
| 2.2 | b04d8d9 | [r23](runs/r23_release_2_2.rst) | power recovery on the DDR5-8800 grade by more clock gating, 41.686 mW on the workload, laid out afresh with release 2.1's function, outline and pins |
| 3.0 | 2355924 | [r26](runs/r26_release_3_0.rst) | release 2.2 in the top level's outline of 149.04 x 93.15 um, its ports in the same order, a new memory arrangement, 66.58% utilization, 41.284 mW |

A release is named by its commit. Each release run took a clean clone through `make signoff`
and `signoff run --release`, and both gave SIGNOFF PASS. The [release notes](doc/releases.rst)
give how each release is built, what was checked and the pictures of releases 1.1, 2.1 and
2.2.

## What is closed and what is open

Closed:

* Release 3.0 passes its whole sign-off in [run r25](runs/r25_release_3_0_layout.rst) on commit
  1d816a9, in the outline of 149.04 x 93.15 um at 66.58% utilization, with 41.284 mW on the
  workload, setup +31.0 ps and the port registers 12.7 ps from their mean arrival. No ECO
  stage was needed. [Run r24](runs/r24_compact_floorplan_study.rst) chose its memory
  arrangement from three, and design review rows 49 to 55 are its review. [Run
  r26](runs/r26_release_3_0.rst) rebuilt commit 2355924 from a clean clone with SIGNOFF PASS
  for all six configurations and the six routed DEFs byte for byte, and the release bars
  passed on release 3.0.
* Releases 1.0 to 2.2 pass their whole sign-offs in runs r06, r08, r14, r17 and
  [r21](runs/r21_release_2_2_layout.rst), and each release commit was rebuilt from a clean
  clone into the same routed layout with SIGNOFF PASS and the release bars passed (runs r07,
  r09, r15, r19 and r23). The present tree rebuilds all five routed DEFs byte for byte.
* The project's own checks pass on every released routed database and on release 3.0's, and
  nothing is pending.

Open or not tested:

* Release 3.0's floorplan study ran before its review came in. The review's fixes went into
  the specification, and row 55's (queue gates moved off the memories before the tree step)
  was not taken, since the port registers stand 12.7 ps from their mean.
* In releases 2.2 and 3.0 the worst link input path carries hold cells both ahead of the port
  buffer and behind the parity adders (design review row 22). It meets setup by 31.0 ps in
  release 3.0, so no step moves the delay ahead of the fan-out.
* With the release bars, the official mutant draw keeps one survivor (29 of 30) in every
  release, which an extra bench catches outside the release bars. The six extra draws were not
  run on releases 2.0 and 3.0, whose RTL and benches are those of releases 1.1 and 2.2.
* The memory views are estimates, and the memories are black boxes in DRC and LVS. The decaps'
  capacitance is estimated from their devices alone, and their leakage is left out of power.
* The sign-off's RTL check rests about 0.5% of its compare points (107 of 21,557 in release
  3.0) on random cycles. The project's own equivalence check proves them.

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
1.0, for the grade and for releases 2.2 and 3.0. For release 3.0 it also runs the lock and design
checks and the test of its floorplan check against release 2.2's placement; its bench is release
2.2's, which runs once.

    make signoff

rebuilds every stage from a clean checkout to GDS, and runs the project's own checks and the
whole sign-off of releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 in turn. It ends with the five
hand-offs (`make handoff`, `make grade_handoff`, `make grade_eco_handoff`, `make lp_handoff` and
`make compact_handoff`). `make test` runs the tests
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
