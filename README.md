# Chipkill data slice

`chipkill_slice` is the chipkill data slice of a CXL memory expander, one of four, each
serving one DDR5-8000 channel of two 40-bit subchannels. It takes 64-byte write lines from
the host link into a write queue, corrects every DRAM read with an RS(10,8) code over
GF(2^8) that survives a failed x4 device, merges partial writes over corrected data,
re-encodes and drives the DFI at 1:4, and returns corrected read lines to the link through
a read queue. It is one flat ASAP7 block with nine two-clock 128x64 memories, clocked at
1 GHz (core and DFI), 1 GHz (link, asynchronous) and 500 MHz (AHB-Lite fabric), and signed
off in functional, scan shift and stuck-at capture modes at SS, TT and FF.

![Routed layout: link pins north, DFI pins south, the memory row below the link band, the thermal keep-out in the middle](doc/layout.png)

## Targets and results

Figures come from commit 0138c68: the sign-off run r06 (`runs/r06_closure_signoff.rst`) and
the project's own checks on the same routed database. Run r07 rebuilt the release commit
c840d38 from a clean clone into the same routed layout, byte for byte. The memory views are estimates scaled
from the kit's typical single-port abstract, so every figure that involves the memories is an
estimate.

| Target | Limit | Result | Measured by |
| --- | --- | --- | --- |
| Setup, all modes, SS with 5% OCV | slack >= 0 | +54.4 ps (func) | sign-off slack |
| Hold, all modes, SS, TT and FF | slack >= 0 | +8.6 ps (FF) | sign-off slack |
| Hold at TT, all modes | slack >= 0 | +19.4 ps | own script |
| Hold buffers and delay cells | < 8% of cell area | 3.98% | own script, hand-off report |
| SLVT cells | <= 28% | 1.40% | own script |
| Die area, frozen at RTL freeze | <= 17,290 um2 | 17,289.0 um2 (166.320 x 103.950 um) | sign-off goals |
| Utilization, aspect | 53% (52 to 54%), 1.6:1 | 52.73%, 1.6000:1 | own script |
| Clock skew per domain (core, link, fabric) | <= 80 ps | 25.0, 15.4, 18.2 ps | own script |
| Insertion delay per domain | <= 350 ps | 297.9, 283.2, 295.5 ps | own script |
| Port registers against the mean arrival | <= 30 ps | 12.7 ps | sign-off clocks |
| Static IR drop, 2.5 mW per memory | <= 2% per rail | 0.74% (5.2 mV) | sign-off ir |
| Thermal keep-out after routing | no cell or wire below M6 | 0 cells, 0 signal and 0 supply shapes | own script |
| DFI lines per core cycle, balanced load | >= 1.0 | 1.0 | testbench |
| Link flits per cycle, lesser direction | >= 1.0 | 1.0 | testbench |
| Read-modify-write turnaround | <= 7 cycles | 6 | testbench |
| Scan chains | 16, <= 800 flops, one domain each | 16, at most 430, one domain each | own script, scan shift simulation |
| DRC, LVS | no error | 0 DRC markers beyond the stock ones, LVS clean | sign-off drc, lvs |
| Cells | about 48,000 | 26,549 synthesized, 32,463 placed (see below) | synthesis |

The fill puts 29,688 decap cells (6,815.7 um2, about 80.8 pF at TT) into the free sites
before detailed routing, and fillers into what is left.

## Release

Release 1.0 is commit c840d38, tagged `v1.0`. A clean clone of it gave SIGNOFF PASS in
`make signoff` and again with the release bars (`signoff run --release`, run r07), with
nothing pending.

## Status

The last whole sign-offs (run r06, and run r07 on a clean clone of the release) give
SIGNOFF PASS: every check passed, including the frozen outline's goal on the die area and
the recorded figures, and frozen, antenna (the kit has no antenna rules) and levels (no
hardened block) do not apply. The project's
own checks pass on the same routed database: scan shift through all 16 chains, the
four-state simulation after reset, equivalence of the routed netlist with the RTL, TT hold
in all three modes, the hold-cell and SLVT shares, utilization and aspect, the clock trees
and the floorplan with the thermal keep-out. The sign-off's RTL check pairs every register
with no exception. Nothing is pending.

What stays open or was not checked:

* The design has 26,549 cells after synthesis, not the planned 48,000, at the planned eight
  correction lanes. The merge and encoder serve both subchannels from one path, and the
  flip-flop count is below the plan's estimate. Nothing was added to reach a size.
* The memory views are the project's own estimates, so the timing, power and IR figures
  that involve the memories are estimates too, and the memories are black boxes in DRC
  and LVS.
* The decaps' capacitance is estimated from their devices alone, and the power figure leaves
  their leakage out, since the kit's Liberty has no entry for them.
* One mutant survives: the write-queue read port's clock gate held open. The memory reads
  only when its own read enable is high, so no port can show it.
* The sign-off takes the reset bypass of the test modes on its written reason alone.
* The sign-off's RTL check still rests 106 of 21,540 compare points, in the decoder's
  syndrome registers, on random cycles; the project's own equivalence check proves them.
* The hold budget's planned split does not hold: most hold cells sit on port input paths,
  though the total (3.98%) is well inside 8%.

The RTL was frozen at commit 4d00885 and changed once after it, at commit 6290ffe, to
number the reservation table's rows from 0 (see the run record r06). The outline is
166.320 by 103.950 um (core 162.000 by 101.250 um).

The block has one level, so timing flat across a hierarchy does not apply.

## Hand-off

    make handoff

writes the views for the top level to `build/handoff` after `make signoff`: the GDS, the
abstract LEF, Liberty timing models at SS, TT and FF, the routed netlist and its SPEF, one
standalone SDC for each of func, shift and capture, the hold-buffer report, the clock
latencies of each domain, and the timing of the standalone SDCs in a fresh session beside
the sign-off's. `doc/integration.rst` is the integration note for the top level: the views,
pins and supply straps, IR drop share, clocks, port budgets, resets, scan chains, thermal
keep-out and memory views.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off's lock, design, bench and mutant checks, the flow through placement
with its own checks and the floorplan check, the early sign-off of the placed layout, and
equivalence checking of the placed netlist against the RTL.

    make signoff

rebuilds every stage from a clean checkout to GDS, runs the project's own checks on the
routed database (`make checks`), the whole sign-off and the hand-off. `make bench_extra` runs the testbench at `LANES` = 4, the
error-injection testbench and the reference model's test.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool include, the synthesis script and the tool notes |
