Chipkill slice specification
============================

The chipkill slice sits between the host link and one DDR5-8000 channel of a CXL memory
expander, which has four such slices.
Release 2.0, a speed grade for DDR5-8800 channels, keeps the function and outline of release
1.1 (see DDR5-8800 speed grade). Release 2.1 changes two rules of the AHB-Lite registers by a
metal-only ECO on release 2.0's routed layout, with its spare cells (see Release 2.1).
Release 2.2 recovers power on the grade with more clock gating, with release 2.1's function,
outline and pins (see Release 2.2). Release 3.0 is release 2.2 in the top level's smaller
outline of 149.04 by 93.15 um, with a new memory arrangement (see Release 3.0).
Release 3.1 recovers release 3.0's standard-cell area in the same outline and pins (see
Release 3.1). Release 4.0, in progress, is a derivative of release 2.2 with both queues doubled
to 128 lines on 256x64 memories, in an outline of its own (see Release 4.0).
The channel has two subchannels of ten x4 devices each.
The slice takes 64-byte write lines from the link, keeps them in a write queue, corrects every
DRAM read with a Reed-Solomon code that survives the loss of a whole device, merges partial
writes over the corrected data, re-encodes and drives the DFI.
Corrected read lines wait in a read queue until the link drains them.
It is one flat ASAP7 block of about 48,000 standard cells and nine two-clock SRAM macros.

The ports, registers and the behaviour seen at them are specified in the interface document
(Chipkill slice interface).
This document gives the structure, the clocking, the floorplan and the budgets.
The findings of the design review and the tests that cover them are in the design review
document.

Data flow
---------

* Host link ingress (``clk_lnk``). 256-bit write flits with 32 byte enables, two per line,
  arrive under credit flow. Each byte gets a parity bit over its data and enable, and the
  flit is written as one 320-bit row of the write queue.
* Write queue. Five memories hold 64 lines of two rows (data, enables, parity). The link
  fills it in order, and the core side reads lines in the order the scheduler names them.
* Chipkill decoder (``clk_core``). The DFI read input register samples 320 bits a
  subchannel a cycle, four codewords of each subchannel. Syndromes, correction lanes and
  the corrected data follow in three stages.
* Merge and encoder. Partial writes merge over the corrected DRAM data under their byte
  enables, full lines pass straight through, and each codeword gets its two check symbols.
  The write-queue read port delivers one row a cycle, so one merge and encoder path serves
  both subchannels and feeds each subchannel's DFI write output register.
* Read queue. Four memories hold 64 corrected lines, and flip-flops hold a poison bit for
  each row. The core side fills lines in the order the scheduler names them and the link
  side drains them in order.
* Host link egress (``clk_lnk``). 256-bit flits with a poison bit leave under valid/ready.
* Control. Queue pointers on the core side, the scheduler port with its reservation table
  and tag queues, the read-modify-write sequencing and the error counters, read through
  32-bit AHB-Lite registers on ``clk_fab``.

Units
~~~~~

================== =========== ===============================================================
Unit               Clock       Contents
================== =========== ===============================================================
link_ingress       link        flit register, byte parity, credits, write-queue write port,
                               link side of the flush handshake
write_queue        link, core  five ``ram_1w1r_128x64``, clock gates on both ports
chipkill_decoder   core        DFI read input register, syndromes, ``LANES`` pooled lanes,
                               corrected data and status
merge_encoder      core        merge, parity check, encoder with poisoning, DFI write output
                               registers and the DFI write schedule
read_queue         core, link  four ``ram_1w1r_128x64`` and 128 poison flip-flops
link_egress        link        in-order drain, flit output with a two-entry skid buffer
slice_control      core        scheduler port, reservations, claim and done maps, pointers,
                               tag queues, queue ports on the core side, reset sequencing
error_counters     core        ten saturating counters and the snapshot handshake
ahb_registers      fabric      AHB-Lite slave and register file
clock_gate         any         wrapper of the kit's integrated clock gate
clock_mux          any         test clock select at the root of each tree
sync_cell          any         two-flop synchronizer
reset_sync         any         reset synchronizer with a test bypass
================== =========== ===============================================================

Read-modify-write pipeline
--------------------------

A half-line sampled into the DFI read input register leaves the DFI write output register,
corrected, merged and re-encoded, six core cycles later.
The requirement allows seven, and we use six because an even turnaround keeps the merged
write on its subchannel's two-cycle burst grid.
If placement needs a repeater stage, it replaces a stage and never adds a seventh.

===== =================================================================================
Edge  Stage
===== =================================================================================
0     DFI read input register at the south edge (both subchannels, 640 bits)
1     S0 and S1 of eight codewords, data delayed
2     lanes: logarithms of the syndromes
3     position check and correction, corrected data and status per codeword.
      The write-queue row is read at this edge
4     merge under byte enables and parity check, just south of the write-queue read pins
5     two check symbols per codeword, poisoned where needed
6     DFI write output register of the subchannel at the south edge
===== =================================================================================

A plain write reads its rows at edges e+2 and e+3 after the slot and loads the DFI write
output register at e+5 and e+6.
A read writes its corrected rows into the read queue at edges 4 and 5 of its burst.

Correction lanes
~~~~~~~~~~~~~~~~

A lane turns a codeword's syndromes into an error position and value.
With ``LANES`` = 8 each of the eight codewords of a cycle has a lane.
With ``LANES`` = 4 the lanes are pooled between the subchannels, and the scheduler port's
read ready bits keep read data of at most one subchannel in any cycle, so four lanes always
suffice and nothing waits.
With one subchannel reading while the other writes, the balanced workload loses nothing at
``LANES`` = 4.
A read-modify-write on one subchannel overlapping a read on the other then waits, which
lowers the read-modify-write rate under a failed device to ``LANES``/8 of a full channel.
Lanes beyond four would idle, so the accepted values are 4 and 8.

Clocks and resets
-----------------

============ ========= ======================================================
Clock        Period    Source
============ ========= ======================================================
clk_core     1.000 ns  memory PLL, also the DFI clock
clk_lnk      1.000 ns  link PLL, asynchronous to clk_core
clk_fab      2.000 ns  fabric, asynchronous to both
test_clk     10.000 ns test pin; drives all three trees when test_mode is high
============ ========= ======================================================

These are the periods of the DDR5-8000 grade. The DDR5-8800 grade runs ``clk_core`` and
``clk_lnk`` at 0.909 ns.

Each domain's tree starts at a ``clock_mux`` on the west edge, where ``test_mode`` selects
``test_clk``.
Every mode has case analysis on ``test_mode``, so each tree carries exactly one clock in each
mode.
In capture mode all three trees carry ``test_clk``, so every crossing, the queue memories
included, is timed as an ordinary path of one clock.

Integrated clock gates gate both ports of each queue, the pipeline banks (decoder,
merge and encoder, each subchannel's DFI output register, link ingress and egress), the
tag-queue storage and both copies of the error counters.
Their test enable is ``scan_en``, so every gate is open while it is high.
In functional mode, with ``scan_en`` low, a gated clock may tick only at the edges of its
domain clock that the table below gives, and it must be quiet at every other edge.
The edges follow from events at the ports.
Edge e is the edge at which a scheduler slot transfers, as in the slot timing table of the
interface document, and held and free lines are as its line outcomes define them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Gate
     - Clock
     - Edges at which the gated clock may tick
   * - ingress flit register (``u_link_ingress.u_flit_gate``)
     - link
     - an edge at which a flit transfers on ``lnk_in_``
   * - write-queue write port (``u_write_queue.u_wr_gate``)
     - link
     - the edge after one at which a flit transfers on ``lnk_in_``
   * - write-queue read port (``u_write_queue.u_rd_gate``)
     - core
     - e+2 and e+3 of a write, and e+19 and e+20 of a read-modify-write, on a held line
   * - read-queue write port (``u_read_queue.u_wr_gate``)
     - core
     - e+20 and e+21 of a read on a free line
   * - read-queue read port (``u_read_queue.u_rd_gate``)
     - link
     - bounded as described below
   * - decoder pipeline (``u_chipkill_decoder.u_pipeline_gate``)
     - core
     - edges n to n+3, where read data of either subchannel are sampled at edge n
   * - merge and encoder (``u_merge_encoder.u_merge_gate``)
     - core
     - e+3 to e+5 of a write, and e+20 to e+22 of a read-modify-write, whether the line is
       held or not
   * - DFI output of subchannel s (``u_merge_encoder.g_output[s].u_output_gate``)
     - core
     - an edge after which bit s of ``dfi_wrdata_en`` is high
   * - egress output register (``u_link_egress.u_out_gate``)
     - link
     - an edge after which ``lnk_out_valid`` is high, unless it was also high before the edge
       and no flit transferred at it
   * - egress skid entries (``u_link_egress.u_skid0_gate`` and ``u_skid1_gate``)
     - link
     - an edge after which ``lnk_out_valid`` is high, and the first edge after
       ``lnk_out_flush`` rises
   * - tag queue of subchannel s (``u_slice_control.g_tags[s].u_tag_queue.u_storage_gate``)
     - core
     - e+1 of a read or read-modify-write on subchannel s
   * - counter snapshot (``u_error_counters.u_snapshot_gate``)
     - core
     - one edge within six core cycles after a CONTROL write with SNAPSHOT set takes effect
   * - counter registers (``u_ahb_registers.u_counter_gate``)
     - fabric
     - one edge within six fabric cycles after a CONTROL write with SNAPSHOT set takes effect,
       and every edge from the first after ``rst_fab_n`` falls to the third after it rises
   * - from release 2.2, decoder stage k of subchannel s (``u_pipeline_gate``, ``u_input1_gate``,
       ``g_sub[s].u_syndrome_gate``, ``u_delay_gate``, ``u_correct_gate``)
     - core
     - edge n+k, where read data of subchannel s are sampled at edge n (k = 0 to 3); at
       ``LANES`` = 4 the ``g_shared`` gates at n+1 and n+2 for either subchannel
   * - from release 2.2, merge stage (``u_merge_gate``) and encoder stage
       (``u_encoder_gate``)
     - core
     - e+3 and e+4 of a write and e+20 and e+21 of a read-modify-write, and for the encoder
       one edge later
   * - from release 2.2, error counters (``u_error_counters.u_count_gate``)
     - core
     - an edge that applies an increment or a command taken by the handshake, and every edge
       from the second after ``rst_core_n`` falls to the third after it rises
   * - from release 2.2, poison group g (``u_read_queue.g_poison[g].u_poison_gate``)
     - core
     - e+20 and e+21 of a read on a free line 16g to 16g+15, and every edge from the second
       after ``rst_core_n`` falls to the third after it rises

Three gates depend on timing that the ports do not show exactly, so their rows are bounds.
The read-queue read port reads ahead of the egress into the output register and the two skid
entries, as soon as the fill pointer has crossed.
Counted from the last fall of ``lnk_out_flush``, it ticks at no more edges than the number of
flits that have transferred on ``lnk_out_`` plus three.
It is quiet from the second edge after ``lnk_out_flush`` rises until the flush ends.
A CONTROL write takes effect at the fabric edge that ends its data phase.
The snapshot gate ticks at the core edge at which the synchronized request is first seen,
which is the third core edge after the write.
The counter gate ticks at the fabric edge at which the synchronized acknowledge meets the
request, which is the fourth fabric edge after it.
A write that is ignored because STATUS.BUSY is set gives no tick. Releases 1.0 to 2.0 answer
it OKAY, which the ports cannot tell apart, so each write with SNAPSHOT set allows at most one
tick of each of the two gates. From release 2.1 such a write is answered ERROR, and only a
write with SNAPSHOT set that is answered OKAY allows a tick.
A core reset holds the handshake, and both windows then start again when the core domain
leaves reset.
The counter registers have a synchronous reset, which is why their gate also opens while the
fabric reset is in effect.

The ``wr_en`` and ``rd_en`` pins of each queue memory are the enables of their port's gate.
A pin may be high in a cycle only if the gate of its port may tick at the edge that ends the
cycle, and the read pins of the read queue keep the same bound as their gate.
At the first two edges after a domain's reset pin falls, the reset synchronizer has not yet
reset the domain, and the gates of that domain are not held to the table.

Each memory clock pin hangs on its domain's register tree, at a leaf level chosen so that
the memory's input hold needs few delay cells.
Insertion delay is at most 350 ps and skew at most 80 ps in each domain.
Trunks run on M6 and M7 with a non-default rule, since an M4 trunk across the die would use
most of the insertion budget.

Resets assert asynchronously and release through ``reset_sync``.
Its two flip-flops clear asynchronously, and a third, plain register passes the reset to the
domain, so the asynchronous clear reaches no register outside the synchronizer.
In test the reset pin reaches the domain directly.
Only the reset synchronizers use flip-flops with asynchronous reset.
All other state has a synchronous reset or none, so every other flip-flop becomes a scan
flip-flop.
Each domain also synchronizes the other queue domain's reset, so a reset of any length is
seen on both sides of the queues.

Crossings
~~~~~~~~~

Signals cross between domains only as:

* Gray-coded queue pointers through ``sync_cell``. The pointer on the out-of-order side of
  each queue walks a done map and steps at most one line per source cycle, so its Gray code
  changes one bit per cycle.
* The ready levels of the two queue sides and the lost-line count that the link side holds
  stable while its ready level is high.
* The counter snapshot request and acknowledge, and the level that says the command is still
  live (set where it starts, cleared by a fabric reset), through ``sync_cell``, with the command
  and the snapshot words held stable while they are sampled.
* Resets through ``reset_sync``.

The memories cross by construction. A row is read on the other clock only after the pointer
that covers it has crossed, which keeps a write and a read of one row at least two read-clock
cycles apart. The read queue's poison bits follow the same pointer.

Timing budgets
--------------

The limits are SS at 0.63 V and 100 C with 5% on-chip variation for setup, and hold at SS,
TT and FF, in three modes (functional, scan shift, stuck-at capture).
The figures below are those of the DDR5-8000 grade, and DDR5-8800 speed grade gives the
budgets at 0.909 ns.

* Stage logic. One core cycle of 1,000 ps less 30 ps of uncertainty, up to 80 ps of adverse
  skew, and the flip-flop's clock-to-output and setup time at SS leaves about 800 ps.
  The 5% late derate of the data path takes that to about 760 ps, and we plan 700 ps of
  logic a stage to leave room for wires. The memory read path (clock to output at SS plus the
  wire to the merge register) must fit the same budget.
* Ports. Port delays count from the mean clock arrival at the registers, so insertion delay
  cancels out. Input and output delays of 400 ps (host link), 500 ps (DFI, with a 40 ps
  minimum input delay), 450 ps (scheduler) and 1,000 ps (AHB-Lite, on a 2,000 ps clock)
  leave at least 470 ps inside the block for every port path, less the port register's skew
  from the mean. Port registers must sit within 30 ps of their clock's mean arrival, so the
  DFI registers are balanced with the rest of the core tree.
* Hold. Hold buffers and delay cells stay under 8% of the standard-cell area after routing.
  We share that out as macro input pins 3%, DFI inputs 1%, capture-mode crossings 2% and
  scan hops 2%.
* Threshold voltage. SLVT cells stay under 28% of all cells.
* IR drop. Static drop stays under 2% per rail with 2.5 mW in each memory. The block's share
  of the chip's drop budget is the whole 2%, since the top level's own grid is not part of
  this block.

Floorplan
---------

The die is a rectangle of aspect 1.6:1 with the long edges north and south, sized for 53%
utilization.

::

   north:  lnk_in_ pins (west half)                    lnk_out_ pins (east half)
           link band: ingress, parity                  egress
           5 write-queue memories  | channel |  4 read-queue memories
           merge and encoder, control in the channel between the groups
           sub 0 syndromes   lanes around [thermal keep-out]   sub 1 syndromes
   south:  dfi_ pins, subchannel 0 (west half)         subchannel 1 (east half)
   west:   sch_, ahb_, scan_ and test_ pins, clocks, resets; control and AHB-Lite logic

* The nine memories stand in one row below the link band. Write-queue memories face their
  write pins north toward the ingress. Read-queue memories are mirrored, so that their write
  pins face south toward the decoder and their read pins face north toward the egress.
* The channel between the two groups carries the pointer and control wires.
* DFI pins of one device (its read nibbles and write nibbles of every beat) sit side by
  side, in device order, as the PHY's lanes do.
* The thermal sensor's keep-out is 12 by 12 um, centered horizontally with its center one
  third of the die height from the south edge, where DRAM traffic heats the die most. It holds
  no cells, and no wire or power strap below M6.
* Signal routing uses M1 to M7. The grid uses M1 and M2 rails with straps above, and its
  block pins are on M7, the top supply layer.

Outline
~~~~~~~

The first outline comes from the first synthesis:

    core area = ((synthesized area + 0.073 um2 x flip-flops) x 1.13 + memory area) / 0.53

where 0.073 um2 is the growth of a flip-flop swapped for a scan flip-flop, and 1.13 adds an
8% hold allowance and 5% for repair and the clock tree.
At RTL freeze the outline is set again from the routed area of the first full pass, so that
the routed design lands at 52 to 54% utilization.

Sizing
~~~~~~

The first synthesis of the full RTL at ``LANES`` = 8 gave 26,234 cells and 6,605
flip-flops (5,159 core, 1,233 link, 213 fabric), with 3,815 um2 of standard cells
(run r01).
That is far below the planned 48,000 cells.
The merge and encoder serve both subchannels from one path, because the write-queue read
port delivers one row a cycle, and the flip-flop count is below the plan's 8,500.
``LANES`` stays at 8, which is nearer 48,000 than 4 (the decoder then loses about 3,100
cells).
No logic was added to reach the planned size.

The formula gives a core of 161.568 by 100.980 um and a die of 165.888 by 103.680 um, with
2.16 um between die and core for the pins.
The first routed pass (run r02) has 4,794 um2 of standard cells and 3,815 um2 of memories,
52.8% of the core, inside 52 to 54%. At RTL freeze the core was set to 162.000 by 101.250 um
(die 166.320 by 103.950 um), the outline of both grades.
The memories take 153.6 um of the core's width, so each group sits flush with its core edge
and the channel between them is 6.3 um wide.

Memory views
------------

The kit has no two-clock 128x64 memory, so the project generates the views of
``ram_1w1r_128x64`` itself (LEF, Liberty at SS, TT and FF, and a behavioural model).
Size and timing are scaled from the kit's single-port 128x64 abstract (16.72 by 21.6 um,
218 ps clock to output, 50 ps setup and hold, all typical figures), with room for the second
port: 17.064 by 24.84 um.
The SS and FF views scale the typical figures by the kit's cell delay ratios between corners
(1.40 and 0.72).
Every figure that rests on these views is an estimate.

DDR5-8800 speed grade
---------------------

Release 2.0 is a speed grade of release 1.1 for DDR5-8800 channels. The DFI runs at 1:4 of the
4.4 GHz DRAM clock, which puts ``clk_core`` at 1.1 GHz (0.909 ns). ``clk_lnk`` rises with it to
0.909 ns, so that one flit per link cycle each way still carries one line per subchannel every
two core cycles. ``clk_fab`` stays at 2.0 ns and ``test_clk`` at 10 ns. The function is that of
release 1.1, which is release 1.0 with the AHB-Lite ERROR response, built from a patched copy
of the RTL. The grade keeps release 1.1's outline (die 166.320 by 103.950 um, core 162.000 by
101.250 um), pins and pin order, and the top level can take either grade in the same place.

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

The external port delays stay in absolute picoseconds, because the logic outside the block does
not get faster, and each port path on ``clk_core`` or ``clk_lnk`` loses 91 ps inside the block.
The time left is counted after the setup uncertainty (30 ps, and 60 ps on ``clk_fab``).

============ =============================== ============ ==============
Interface    External delay                  Left, 1.0 ns Left, 0.909 ns
============ =============================== ============ ==============
host link    400 ps                          570 ps       479 ps
DFI          500 ps, 40 ps minimum on inputs 470 ps       379 ps
scheduler    450 ps                          520 ps       429 ps
AHB-Lite     1,000 ps on ``clk_fab``         940 ps       940 ps
============ =============================== ============ ==============

The stage budget worked out in Timing budgets (period less uncertainty, 5% OCV, clock-to-output,
setup and skew) falls from about 700 ps of logic to about 610 ps.
Every crossing between ``clk_core``, ``clk_lnk`` and ``clk_fab``, and the wire from each reset
pin to its synchronizer, is bounded by one period of the fastest clock, now 909 ps.
The bound is a ``set_max_delay -ignore_clock_latency`` with hold not checked, as at 1 GHz.
That bound alone does not keep two steps of a Gray pointer in order, since the bits launch
and are sampled up to 80 ps apart on each side. The grade therefore bounds each pointer bit
from its register to the other side's synchronizer by 700 ps (909 ps less twice 80 ps of
skew and 49 ps for the first stage's setup and margin). The routed pointer paths are about
200 ps long, in the released layouts too, whose constraints stay as released.
The read-modify-write turnaround stays exactly six core cycles (5.454 ns, against 6.0 ns at
1 GHz). The burst grid needs an even count, and no stage may be added on that path.
Static IR drop stays under 2% per rail with 2.75 mW in each memory, the 2.5 mW of 1 GHz scaled
with the clock. Release 1.1 dropped 0.74% (5.2 mV) with 2.5 mW, so the grade has room for the
10% more current of both the memories and the cells. Hold at SS, TT and FF in every mode, the shares of hold cells and SLVT cells,
utilization and aspect, skew and insertion delay, the port registers' 30 ps from the mean
arrival (at SS, TT and FF, as the sign-off measures it), the thermal keep-out, the scan chains,
the clock gates and every other target of this document stand as at 1 GHz. The hold-cell split
of Timing budgets is a first guess that leaves out the link and scheduler inputs, where most
hold cells of the releases sit. Only the total of 8% is a target.

The SDC of each mode (func, shift and capture) is shared between the grades. Periods and
crossing bounds are set in one place, ``constraints/speed_grade.tcl``, which ``SPEED_GRADE``
selects (8000 by default, or 8800), and release 1.0's and 1.1's constraints time exactly as
before. The hand-off gets standalone SDCs of each grade.

Levers and layout
~~~~~~~~~~~~~~~~~

To close the grade we may change cell sizes and threshold voltages, buffering and hold cells,
the clock tree and placement inside the same floorplan. The RTL changes only where a path
report gives the reason, as a patch set in ``grade_8800/`` applied to a further copy after
release 1.1's patches. The function, the outline, pins and pin order, the memory views (macro
timing is not a lever) and the six-cycle turnaround must not change, and release 1.0's and
1.1's sources and scripts must still rebuild to the same routed layouts. The memory places and
the floorplan stay unless a path report shows that a change closes a path group. Any such
change is written into this section with its reason, and so far there is none.

The grade is synthesized at 0.909 ns from its own copy of the RTL. The same floorplan script
then applies the frozen outline and the same pins, and scan, clock trees, routing, fill and GDS
follow into the grade's own build folder. The grade's sign-off runs every run of the testbench,
the clock-gate testbench and the injection testbench with both clocks at 0.909 ns, except
``reorder``, whose link clock is 0.915 ns so that the two clocks drift.

Spare cells
~~~~~~~~~~~

The grade adds ten groups of spare cells for later metal-only fixes. Eight stand on a grid of
four columns by two rows over the core south of the memory row, with the DFI and syndrome band
in the south row and the lanes, merge and encoder in the middle row. The other two sit in the
link band north of the memories, west over the ingress and east over the egress. A group whose
grid point falls on a memory, on the keep-out or outside the rows is moved to the nearest legal
site.

=============================================== =========
Cells (RVT, outputs open)                       Per group
=============================================== =========
INVx2, BUFx2, NAND2x1, NOR2x1                   2 of each
AND2x2, OR2x2, XOR2x1, AOI22x1, OAI22x1         1 of each
SDFHx1, scan flip-flop                          2
TIELOx1, driving every input of its group       1
=============================================== =========

The 160 cells take about 19 um2, 0.11 point of utilization. They are placed after global
placement and scan stitching and before detailed placement, fixed once legalized so that
repair and the clock tree do not move them, and their names start with ``spare_``. The spare
flip-flops are scan flip-flops, as every other flip-flop is, so that a fix can stitch one into
a chain. Until then their clock, scan enable and scan input are tied, so they are on no chain
and no clock tree and add no load to the trees, and the project's scan checks pass them over.

Baseline and closure
~~~~~~~~~~~~~~~~~~~~

The baseline (run r12) times release 1.1's routed database against the grade's constraints,
with no flow. It finds 31 failing setup endpoints at SS in functional mode, worst -44.8 ps,
all on port paths or one encoder stage, and no hold miss in any mode. Timed against the
DDR5-8000 constraints, every one of these endpoints has exactly 91 ps more slack.

========================================================== ======== ============================
Path                                                       Worst    Cause
========================================================== ======== ============================
``lnk_in_data``, ``lnk_in_be`` to the write-queue row's    -44.8 ps a delay cell of 135 ps ahead
parity bits (24 endpoints)                                          of the parity tree, two
                                                                    full-adder cells and a
                                                                    second delay cell
``sch_kind`` to ``rmw_slot`` and the reservation table     -21.9 ps three delay cells, 200 ps
``dfi_rddata_valid`` to the decoder's clock-gate enable    -12.9 ps gate clock pin 177 ps before
                                                                    the mean arrival, a slow
                                                                    five-input OR
encoder stage 4 to 5                                       -13.1 ps ten levels of GF products
one DFI output                                             -0.4 ps
========================================================== ======== ============================

The hold cells on port inputs follow from the port budgets, which count from the mean clock
arrival. The input delay's reference is a register at the mean arrival, derated early for
hold, while the port register's own clock is derated late and, behind its clock gate, comes
somewhat later than the mean. At FF the ingress row register's clock lies 34 ps after the
reference, and with 10 ps of hold uncertainty and 5 ps of hold time, a direct input with
only its buffer (16 ps) needs about 33 ps more. Hold repair met that with two delay cells of
54 ps at FF, which take 137 ps at SS, since the delay cells and buffers alike are about 2.2
times slower there. Where an input also feeds logic, as the link inputs feed the byte parity,
the delay cell stands ahead of the fan-out, so the logic branch carries it too and ends at
220 ps of delay cells. The failing link endpoints are parity bits, not the direct data bits,
which keep about 230 ps of slack.

We close the grade with synthesis at its own period first, which takes the ingress parity
from full-adder cells (about 200 ps at SS) to faster gates, then the physical levers judged at
placement or global route (threshold voltage and sizing, where the port-input hold cells sit,
the clock tree within its rules, the placement of the port registers and stages), and a
scripted ECO on the routed database for the last violations. The run records from r12 onward
hold the grade's closure runs.

Release 2.1: a metal-only ECO
-----------------------------

Release 2.1 changes two rules of the AHB-Lite registers on release 2.0's routed layout, as a
fix after tape-out would: only metal and via masks change, and every gate of the fix is one
of the spare cells that release 2.0 holds.

The change
~~~~~~~~~~

* A CONTROL write whose address phase finds STATUS.BUSY set, or that is taken at the edge at
  which another CONTROL write starts a command, is a disallowed transfer. It gets the ERROR
  response over both cycles of its data phase and starts no command, whatever its data.
  BUSY is sampled at the edge that takes the address phase, from the registers as they are
  before it, so the decision waits neither for the write's own data nor for the last cycle of
  its data phase. The interface document gives the rule and its cases cycle by cycle (CONTROL
  while BUSY, from release 2.1). Releases 1.0 to 2.0 ignore such a write and answer OKAY.
* ID reads 0x434B_0002, so that software can tell which rule it has. Releases 1.0, 1.1 and 2.0
  keep 0x434B_0001.

Every other rule of release 2.0, which is release 1.1's function, stands. In the RTL the
change is one term more in the decode that sets ``ahb_hresp`` (a CONTROL write is allowed only
with BUSY clear and no command starting), the start of a command also needs ``ahb_hresp`` low,
and the ID constant. The start keeps its check of BUSY in the last cycle of the data phase.
After any fabric reset that spans a ``clk_fab`` edge, the required one included, that check
never decides, since BUSY cannot rise inside the data phase of a write that was allowed: only
a command sets BUSY, and none can start at the edge inside the wait state. The ECO keeps the
check because the start gate of release 2.0 already holds it.

Masks
~~~~~

Only M1, V1, M2, V2, M3, V3 and M4 may change. Every base layer stays as in release 2.0: the
wells, diffusion, gates, contacts and everything inside the cells, which the sign-off checks
as the same cells, fill and decaps included, in the same places. V4 and every layer above it
(M5 to M9 and their vias) stay as in release 2.0 too, so that the fix needs at most seven new
masks. No cell is added, removed, moved or resized, and the clock trees and the scan chains
stay as they are, since the fix needs no flip-flop.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes the patch. It is a gate-level netlist of spare cells' types
(``eco/release_2_1/patch.v``) whose inputs are nets that release 2.0's layout already has, and
``eco/release_2_1/taps.tcl`` names each of those nets by a pin of release 2.0's database, with
the pin's cell master, and the pins that each new output takes over:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Patch output
     - Function
     - Pin that it takes over
   * - ID bit 0
     - D of ``ahb_hrdata[0]`` XOR the ID load term (``_29292_/Y``), since release 2.0 loads a 1
       into bit 0 whenever that term is high
     - D of ``ahb_hrdata[0]``
   * - ID bit 1
     - D of ``ahb_hrdata[1]`` OR the ID load term
     - D of ``ahb_hrdata[1]``
   * - start of a command
     - the data-phase term (``_29472_/Y``: ``data_phase``, ``write_q`` and ``word_q[9:8]``
       clear) AND ``ahb_hresp`` low (QN of ``ahb_hresp``)
     - input A of the five-input AND ``_29473_``, whose other inputs are the decode of
       ``word_q[7:0]``, the request and the synchronized acknowledge
   * - refusal of a CONTROL write
     - ``ahb_haddr[3]`` (behind its port buffer) OR the start of a command (``_29474_/Y``, which
       also holds ``ahb_hwdata[1:0]``) OR BUSY, the NAND of QN of ``snapshot_req`` and QN of the
       fabric side's acknowledge synchronizer (``u_ack_sync.sync_q``)
     - input A2 of the OA21 ``_29508_``, which refuses writes of the other words below 0x010

The four functions take seven gates: XOR2x1, OR2x2 and AND2x2 for the first three, and NAND2x1,
INVx2, NOR2x1 and NAND2x1 for the refusal. Synthesis of the same functions restricted to the
spare cells' types gave six gates with three OR2x2 (run r16), but a group holds one OR2x2, so
those gates took groups 4, 0 and 5 and put about 180 um of wire on the refusal path. The
mapping by hand fits group 4 alone, the group nearest the AHB-Lite registers. The equivalence
check proves the patched layout's netlist equal to the patched RTL's netlist, which is the
sign-off's synthesized netlist.

The ECO stage gives each gate the nearest group, from the group's centre to the mean of the
cells that the gate joins, that still has a free cell of its type, taking the gates in the
order of ``patch.v``. A gate that joins only other gates of the patch (the inverter of BUSY)
waits until those have their cells, and counts their places instead. All seven land in group 4,
18 to 25 um from the cells that they join.

Only nets that have no shape on V4 or above may be tapped, since each changed net is routed
again below V4. Two nets that would have served, the request's non-inverted output and the
inverter of ``ahb_hresp`` that drives its port, reach M5, so the patch takes the inverted
outputs of the registers instead. Three of the tapped outputs (the request, the acknowledge
synchronizer and ``ahb_hresp``) also drive the scan input of the next flip-flop on their chains.
Their order on the chains stays, but the hops are routed again, so their shift-mode hold is
reported before and after the ECO.

A changed net is any net whose pins change: the seven nets that the gates drive, the nine tapped
nets, four of which also lose the pin that a new net takes over, and the tie net of group 4,
whose inputs leave it. That makes 17 nets routed again, and every one of them must be free of
V4 and the layers above.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Cells taken
     - Left in the group (15 cells and the tie cell)
   * - 4 (middle row, west)
     - ``spare_4_xor2x1_0``, ``spare_4_or2x2_0``, ``spare_4_and2x2_0``, ``spare_4_nand2x1_0``,
       ``spare_4_invx2_0``, ``spare_4_nor2x1_0``, ``spare_4_nand2x1_1``
     - 8: INVx2 1, BUFx2 2, NOR2x1 1, AOI22x1 1, OAI22x1 1, SDFHx1 2
   * - 0 to 3, 5 to 9
     - none
     - 15 each

Timing
~~~~~~

The AHB-Lite registers sit at the west edge of the core, about 20 um from group 4, and the
longest new route is some 25 um on M2 to M4. The new logic lies between ``clk_fab`` registers
and AHB-Lite inputs, whose budget is 940 ps of the 2.0 ns period after the port's 1,000 ps.
The decision to refuse is taken at the edge that takes the address phase, from the address and
from the start of a command at that edge. For a CONTROL write right behind another, that start
holds the earlier write's data in the same cycle, so ``ahb_hwdata[1:0]`` reach the
``ahb_hresp`` register through the patch. The paths to watch are those from ``ahb_hwdata`` and
``ahb_haddr`` to ``ahb_hresp`` at SS and the hold of every new path and of the three scan hops
at FF, and run r17 gives them before and after the ECO.

ECO stage
~~~~~~~~~

``make grade_eco`` runs the stage on release 2.0's routed database, in three sessions of the
router and a splice:

1. The netlist step finds every object by query: the taps by instance and pin, checked against
   their masters; the spare groups by name, each with the net of its tie cell; and a free
   cell, one whose inputs all sit on its group's tie net and whose output has no net. Each gate
   takes its cell, its inputs move from the tie net to their nets, and its output joins the
   pins that it takes over. The stage fails if a changed net has a shape on V4 or above. It
   writes a DEF in which the changed nets have lost their wires and every other net keeps its
   own, and the table of spare cells used and left in each group.
2. A scratch session from that DEF makes every other net special, which the routers leave
   alone, with all its shapes as special wires, which bound the new routes. The changed nets are
   routed on M2 to M4.
3. The routed changed nets are spliced into the DEF of the first step, with checks that each
   joins the same pins and uses no metal or via above M4.
4. The spliced DEF is read into a database of its own and checked whole: placement, supplies,
   the keep-out, open wiring and the router's design rules. Then come the netlist, the
   parasitics, the timing tables and the GDS, as after the flow's last stage.

Sign-off
~~~~~~~~

``signoff/chipkill_slice_8800_eco.toml`` (name ``chipkill_slice_8800-eco``) includes the grade's
locked limits and has its own design description of the patched copy, with every bench at the
grade's clocks as in release 2.0. Its frozen table starts from release 2.0's routed DEF and
keeps the base layers, the ports, pins, pin order and outline, the layers V4 to M9, and the
clock trees. Its goals allow no cell added, removed, moved or resized, and no more rerouted
nets than the patch needs. The testbench's release 2.1 cases are in a patch of their own, with
the model's new rule and ID. The ``registers`` run measures, at two phases of ``clk_core``
against ``clk_fab``, the edges at which the counter registers load and BUSY falls after a
command, and then places CONTROL writes at chosen edges around them at the same phases: every
response must follow the model's rule and every later read must equal the reference rounds'
read at its edge, since a refused write changes nothing. It also resets the fabric around a
refused write, and the ``test_mode`` run does the same at ``test_clk``. The clock-gate
testbench allows the counter gates a tick only after a write with SNAPSHOT set that is
answered OKAY.

Release 2.2: power recovery
---------------------------

Release 2.2 lowers the power of the DDR5-8800 grade on the workload from 46.07 mW to at most
43.5 mW, with release 2.1's function at every port, cycle for cycle, its ID (0x434B_0002), and
release 1.0's outline, pins and pin order. It is laid out afresh from its own netlist, as
release 2.0 is. The nine memories take a fixed 24.75 mW, so the 2.57 mW must come from the
other 21.3 mW. Run r20 splits release 2.1's sign-off power by group, unit, clock gate and
register bank.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

* Flip-flops take 10.3 mW of the 21.3 mW, and the decoder's 2,512 gated ones 5.09 mW. The
  decoder has one gate for its whole pipeline, whose enable covers read data in any of four
  stages of either subchannel. It is open at 94% of core edges, where each stage of one
  subchannel holds a half-line at only 50% of them.
* The decoder's input register loads ``dfi_rddata`` whenever the gate is open, so it changes
  at 94% of edges, and the syndrome and lane logic behind it toggles at the same rate. Its
  logic, repair and hold cells take 3.2 mW.
* The 75 leaf buffers below the decoder's gate take 1.15 mW of the 2.9 mW of the clock trees.
  Every gate stands far from its bank. The decoder's gate is placed at the core's south-west
  corner, 90 um from the centre of its flip-flops.
* The merge and encoder stages are valid at 85% of edges, against 90% for their shared gate.
* The error counters (160 flip-flops, 0.21 mW) and the read queue's poison bits (128, 0.17 mW)
  are clocked at every edge and kept their value on every edge of the workload.
* A flip-flop behind a closed gate with steady data takes about 0.25 uW, against 2.1 uW for a
  decoder flip-flop clocked at every edge.

Changes
~~~~~~~

================================== ============================================ =============
Change                             Gate and enable                              Expected
================================== ============================================ =============
decoder stages 0 to 3 per          one gate a stage and subchannel, enabled by  2.08 mW
subchannel (2,512 flip-flops)      that stage's valid bit of the subchannel
decoder leaf buffers               the same gates, each with its own subtree    0.54 mW
decoder logic                      data held while a stage is not valid         1.0 mW
merge and encoder                  stage 4 on ``m_valid_q``, stage 5 on         0.07 mW
                                   ``s4_valid_q``, command held while idle
error counters                     one gate, open on an increment, a            0.17 mW
                                   snapshot or clear, or the core reset
read-queue poison bits             four gates of 32 rows, open on a write to    0.11 mW
                                   their rows or the core reset
gates at their banks               each gate moved to the centre of its sinks   not estimated
================================== ============================================ =============

The savings are run r20's estimates and add up to 3.97 mW. The new gates' leaf buffers (13 more
gates at ``LANES`` = 8) and the lockup latches of the new branches are not charged, and the
placed layout gives their figures. The 2.57 mW then fits with about 1.4 mW to spare.

* Decoder. Stage 0 of subchannel s loads on ``dfi_rddata_valid[s]``, stage 1 on
  ``s0_valid_q[s]``, stage 2 (the data delay and the lanes' logarithm registers) on
  ``s1_valid_q[s]`` and stage 3 on ``s2_valid_q[s]``. With ``LANES`` = 4 the pooled lanes
  serve either subchannel, so their syndrome and logarithm registers load on either
  subchannel's valid bit of their stage. ``u_pipeline_gate`` keeps its name and gates stage
  0 of subchannel 0. Stage 1 of subchannel s is ``g_sub[s].u_syndrome_gate``, stage 2
  ``g_sub[s].u_delay_gate`` and stage 3 ``g_sub[s].u_correct_gate``, and stage 0 of
  subchannel 1 is ``u_input1_gate``. At ``LANES`` = 4 the pooled syndrome and logarithm
  registers have gates of their own, ``g_shared.u_syndrome_gate`` and ``g_shared.u_lane_gate``,
  enabled by the OR of both subchannels' valid bits of their stage. The status registers and
  counts stay on the free clock, since they must clear when a stage is not valid.
* Merge and encoder. ``u_merge_gate`` keeps stage 4 and a new ``u_encoder_gate`` takes stage
  5. The DFI output registers keep their gates. ``m_sub_q`` and ``m_kind_q`` load only with
  ``m_valid``, since nothing reads them while ``m_valid_q`` is low, so the select and byte
  merge ahead of stage 4 stay still too.
* Error counters. ``u_count_gate`` opens on an increment of any counter, on every command
  that the handshake takes (``take``, snapshot or clear), and while the core reset is in
  effect. With no increment and no clear a counter's next value equals its present one,
  saturated or not, so the gate changes no value. The enable takes ``take`` alone, so that no
  ``clk_fab`` register (``snapshot_cmd``) reaches a gate.
* Poison bits. ``g_poison[g].u_poison_gate`` opens for a write to rows 32g to 32g+31, and
  while the core reset is in effect, since the bits have a synchronous reset.
* Every new gate is the clock-gate wrapper, with ``scan_en`` as its test enable.

A register behind a new gate keeps its value when its stage is not valid. Release 2.1 loads
the decoder's and the merge's banks at edges where their contents are not used (no later
stage reads a stage whose valid bit is low, and the RMW merge reads stage 3 only with its
valid bit set), so the ports cannot tell the two apart. A lockstep testbench checks that, as
described under Verification of release 2.2.

Every gate's enable covers every edge at which its bank must load:

* The valid bits reset low with the core reset, so the decoder and merge gates stay closed
  until the first read or write arrives, and open at the edge that takes it.
* A bank loads in the cycle its enable rises, since the enable is the same valid bit that
  qualifies the data at that edge, and the gate's latch passes the edge that follows.
* The counter and poison gates open while the reset synchronizer holds the core in reset,
  so the synchronous reset loads them. With ``rst_core_n`` falling in cycle 0, edge 1 still
  runs the domain, the synchronizer's output falls after it, and the gates pass edge 2, at
  which the registers take the reset, and every edge up to the third after the pin rises.
* No new gate's enable comes from another domain. The poison bits are read on ``clk_lnk``
  only after the fill pointer that covers their row has crossed, as before.

Test and scan
~~~~~~~~~~~~~

* Scan shift. ``scan_en`` opens every gate, so every chain shifts as before.
* Capture. With ``scan_en`` low each gate follows its enable, as the existing gates do. A
  flip-flop behind a closed gate holds its value in the capture cycle.
* Chains. The stitch adds a lockup latch where a chain moves between gated branches, so the
  new branches add a few.

Clock tree
~~~~~~~~~~

Each register gate is moved to the centre of its sinks before the tree is built, and the tree
builder makes a subtree below each gate, so a closed gate also stops its leaf buffers. The
queue-port gates keep their placement at their memories. Skew stays within 80 ps and insertion
delay within 350 ps in each domain. The gate's clock pin is earlier than its flip-flops by the
subtree's delay, so the enable's setup check at the gate is tighter than a stage path. The
enables are one register or one port away from the gate, and the counter enable is an OR of
the increments, which arrive from registers. ``dfi_rddata_valid`` has 379 ps from the mean
arrival at 0.909 ns, less the stage 0 gate's lead over its flip-flops (its own delay and
subtree, 177 ps for release 2.1's gate) and the gate's setup, about 158 ps for the port buffer,
any hold cell and the wire. The stage 0 flip-flops are port registers, so the lead cannot be
tuned away, and hold delay for ``s0_valid_q`` and ``s0_half_q`` must sit behind the fan-out to
the gates (row 22). Hold on the enables at FF is checked in every mode.

Buffers
~~~~~~~

Hold and repair buffers stay only where a path needs them. Design review row 22 is tried here:
we compare hold cells placed at the port inputs with hold delay behind the fan-out, at
placement and global route, and keep what gives the lower power with hold met.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The RTL changes are patches in ``eco/release_2_2/``, applied to a copy after release 2.1's.
The layout runs in its own build folder, frozen against release 1.0's routed DEF for ports,
pins, pin order and outline, with the thermal keep-out, 16 chains and every floorplan target.
Each change is judged at placement and global route with the flow's own power report from the
workload's activity. ``signoff/chipkill_slice_8800_lp.toml`` (name ``chipkill_slice_8800_lp``)
includes the locked limits, which add ``power_mw`` at most 43.5 mW to the grade's, and runs
every bench at the grade's clocks with the workload as the power workload.

Verification of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The testbench, the model and the test patches of releases 1.1 and 2.1 run unchanged.
* The clock-gate testbench finds the 16 gates of release 2.1 by their paths. Each still gates
  its bank or a part of it, and so ticks at a subset of its edges.
* A lockstep testbench runs release 2.1's RTL beside release 2.2's on every run of the main
  testbench, at ``LANES`` = 8 and 4, and compares every output port before every edge of each
  clock.
* A new bench file checks the edges at which each new gate ticks, with ``reset_core`` among
  its runs. Stage k of subchannel s ticks at edge n+k for data of s sampled at edge n (k = 0
  to 3), the encoder gate one edge after the merge gate, a poison group's gate at an edge that
  writes one of its rows, and the counter gate at an edge that applies an increment or a
  command. The counter and poison gates also tick from the second edge after ``rst_core_n``
  falls to the third after it rises.
* Faults of release 2.2's own show each new check failing once: a gate held open for the new
  bench file, and stage 3 enabled one edge late for the lockstep testbench.

Release 3.0: compact derivative
-------------------------------

Release 3.0 is release 2.2 (the DDR5-8800 grade at 0.909 ns, with release 2.1's function, its
ID 0x434B_0002 and release 2.2's clock gating) in the top level's smaller outline. It is built
from release 2.2's patched copy of the RTL, with no RTL or testbench patch of its own, and is
synthesized with release 2.2's settings. Only the floorplan and the layout change. The limits
are release 2.2's, with the derivative's outline added.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The die is 149.040 by 93.150 um (13,883 um2), 80.3% of the 17,289 um2 of releases 1.0 to 2.2,
at the same aspect of 1.6:1. The core keeps release 1.0's margins of 2.16 um east and west and
1.35 um north and south: 144.720 by 90.450 um (2,680 sites by 335 rows, 13,090 um2).

Release 2.2's routed layout (run r21) holds 4,875.2 um2 of standard cells (spares, hold cells
and repair included), 47.6 um2 of taps and 3,814.8 um2 of memories. In the new core that gives
66.75% by the project's own measure (cells, taps and memories over the core, without fill and
decap), against 53.27% in release 2.2. The outline is fixed by the top level, so this figure
follows from it, and the derivative's utilization target is 66.8%, with a routed window of 65.8
to 67.8%. Releases 1.0 to 2.2 keep 53% (52 to 54%). The free area outside the memories, their
halos and the keep-out is 8,665 um2 in arrangement A, of which the cells and taps take 56.8%,
against 41.0% of 12,007 um2 in release 2.2.

Each level's settings hold its outline, its memory arrangement and its utilization window, and
the floorplan and utilization checks take them from there. At placement the floorplan check
allows the share that the window's centre implies before repair, half a point below and one and
a half above it, as for the other releases.

Memory arrangements
~~~~~~~~~~~~~~~~~~~

The memories keep their pins: the write port (64 data, 7 address, enable and clock) on the top
edge, the read port on the bottom edge, both on M5. A write-queue memory stands R0, with its
write pins north toward the link ingress and its read pins south toward the merge and encoder.
A read-queue memory stands MX, with its write pins south toward the decoder and its read pins
north toward the link egress. At their pitch of 17.28 um (a multiple of the site and of the M5
pitch) the nine need 155.3 um in one row, and the core is 144.72 um wide. Eight fit in one row
with a channel of 6.70 um between the queues, so the ninth, or more, stands in a second tier.

The data flow sets the rest. Link ingress comes from the north edge's west half into the
write-queue write pins; the write-queue read pins feed the merge and encoder and the DFI write
registers at the south edge; the DFI read registers at the south edge feed the decoder and the
read-queue write pins; the read-queue read pins feed the link egress at the north edge's east
half. The worst path of release 2.2 at SS is a link ingress path into the write queue's row
register (+27.8 ps), so the write queue stays whole under the link band wherever it can.

The first tier stands under a link band of 10.8 um, one row narrower than release 2.2's
11.07 um: memories from y = 56.16 to 81.00 um (die coordinates), the band from 81.00 to 91.80
um. A memory in the second tier stands under a memory of the first, at the same x, so the two
face each other's pins on the same M5 tracks across the gap between them. In the gap the
upper memory's bottom pins and the lower memory's top pins, up to 146 wires from one pair, jog
off those tracks on M4 and M6 and leave to the side or over the neighbouring memories on M5 and
M7, which the memories do not obstruct. The gap is 8.10 um (30 rows) high, with the 1.08 um
halo on each side, and the second tier stands from y = 23.22 to 48.06 um. Three arrangements
fit:

======== ======================================================== =================================
Name     Memories (x of the lower left corner, um)                Channels
======== ======================================================== =================================
A        first tier: write queue 0 to 4 at 2.16, 19.44, 36.72,    6.70 um between the queues,
         54.00 and 71.28, read queue 0 to 2 at 95.04, 112.32      the pair gap under read queue 2
         and 129.60; second tier: read queue 3 at 129.60
B        first tier: write queue 0 to 3 at 2.16 to 54.00, read    6.70 um between the queues,
         queue 0 to 3 at 77.76, 95.04, 112.32 and 129.60;         the pair gap under write queue 0
         second tier: write queue 4 at 2.16
C        first tier: write queue 0 to 4 as in A, read queue 0     23.98 um between the queues,
         and 1 at 112.32 and 129.60; second tier: read queue 2    the pair gaps under both
         and 3 at 112.32 and 129.60
======== ======================================================== =================================

* A keeps the write queue whole and moves one read-queue memory, the one whose data leaves at
  the east end of the egress pins, to the east core edge, in the second tier. Its read data
  climbs 33 um to the egress, past the memory above it, on M5 and M7.
* B keeps the read queue whole and moves one write-queue memory to the west edge. Its write
  nets, one register after the link ingress row register, grow to about 110 um. The memory
  takes the place where release 2.2 has the error counters and their snapshot registers (480
  flip-flops), faces half of the AHB-Lite pins, and sends the byte enables and parity bits
  that the merge reads from the west edge.
* C keeps the write queue whole and stands the read queue two by two at the east edge, which
  leaves a wide channel for the pointers and the control logic. The east pair has no side
  exit of its own, so both pairs' 292 wires must leave over the memories on M5 and M7.
* The second tier of each stands beside the keep-out (x 68.52 to 80.52 um, y 25.05 to 37.05
  um), 49 um from it in A and B and 32 um in C.

Run r24 takes each through placement and global route at 0.909 ns and chooses one by the slack
of the turnaround path and the port paths at SS, the wire length of the 640-bit paths, overflow
and congestion around the keep-out and the channels, the port registers' offset from their mean
arrival, and the layout picture. Only the chosen arrangement stays in the settings. Run r24
chose A, for the shortest wires (4.6% under release 2.2 at global route), the best slack on
the read-modify-write path and the port registers nearest their mean arrival.

Keep-out, pins and grid
~~~~~~~~~~~~~~~~~~~~~~~

* Keep-out. The rule is unchanged: 12 by 12 um, centered across the die, its center a third of
  the die height from the south edge, no cells and no wiring below M6. In the new die it spans
  x 68.52 to 80.52 um and y 25.05 to 37.05 um.
* Pins. Every port stays on its edge, on its layer and in its order, spread over the same
  stretches of the new edges: the link ingress on the north edge from x = 2.16 to 73.52 um, the
  link egress from 75.52 to 146.88 um, DFI subchannel 0 on the south edge from 2.16 to 73.52 um
  and subchannel 1 from 75.52 to 146.88 um, and the west pins from y = 1.35 to 91.80 um. Each
  DFI half carries 642 pins in 71.36 um, one every 0.111 um (2.3 M5 tracks), against 0.125 um
  in release 2.2. The top level places the derivative's pins afresh in the same order, so the
  sign-off's frozen comparison keeps the ports and the pin order against release 2.2, and not
  the pins' positions or the outline.
* Power grid. The same rails and straps at the same pitches over the new core: M1 and M2 rails,
  M5 straps at 5.4 um, M6 at 5.4 um and M7 (the block's pins) at 10.8 um, and the macro grid's
  M5 straps over each memory, which join its M4 stripes to the M6 straps. A memory keeps its
  2.75 mW and the straps over it, so its drop stays near release 2.2's. The cells keep their
  power but stand 1.39 times as densely along the rails, so the drop at the cells beside the
  keep-out, 0.91% at placement in release 2.2, rises to about 1.3%, against the 2% limit. The
  sign-off measures it.
* Spare cells. Ten groups with the same cells, all RVT, each input on a tie cell of its own:
  eight in a grid of four columns by two rows between the core's south edge and the first
  tier, and two in the link band, west over the ingress and east over the egress. A grid point
  that falls on a memory, its halo or the keep-out is left to the legalizer, which puts the
  group on free sites nearby.
* Scan. Sixteen chains of at most 800 flip-flops, none crossing a domain, shared out by each
  domain's flip-flop count and stitched by location after global placement, with a lockup
  latch where a chain moves between gated branches. The hops follow the new placement.

Clock tree
~~~~~~~~~~

The trees are built as in release 2.2: the register gates move to the centres of their sinks,
the memories' clock pins hang on a buffer at their queue gate, ahead of their domain's
registers by 40 ps, and the trees are balanced to each domain's insertion delay. In release
2.2 the tree grew from 308 to 457 buffers, because every gate got its own subtree and short
gated branches were padded with delay buffers up to the domain's insertion delay (run r21).
The smaller die shortens the longest branch, which sets that delay, so the padding should
shrink with it. The tree step reports the buffers, skew and insertion per domain, and the
study compares them with release 2.2's 457 buffers and 299.6, 282.9 and 293.9 ps. Skew stays
within 80 ps and insertion within 350 ps, and the port registers within 30 ps of the mean
arrival, which is the figure to watch. In release 2.2 its 27.3 ps comes from
``u_read_queue.rd_poison`` in the test modes, on the read-queue read gate's branch, while every
other port register is within about 10 ps. With a second tier the centre of a queue gate's
memory clock pins can fall on a memory, and the legalizer then moves the gate by 7.7 to 9.5 um
after the step has timed it, so the layout record reports the port registers in every mode.

Hold on the link inputs
~~~~~~~~~~~~~~~~~~~~~~~

The link inputs have a minimum external delay of 0 ps, counted from a register at the mean
clock arrival, so the insertion delay cancels. A path from a link input needs hold delay at FF
of its port register's clock offset from that reference, plus the hold uncertainty and the
hold time, less the path's own delay: 40 to 44 ps less the path in release 2.2, for registers
clocked up to 28 ps after the reference. Release 2.2's worst path at SS, ``lnk_in_data[94]`` to ``u_link_ingress.wq_wr_row[299]`` at +27.8 ps, runs through
the byte's parity adders and carries three hold cells: ``hold5747`` (77 ps) ahead of the port
buffer, and ``hold5715`` (90 ps) and ``hold6274`` (34 ps) behind the adders. The cells behind
the adders serve the parity register's shortest input, a bit whose own hold cells stand behind
its fan-out, at its row register; on the path from ``lnk_in_data[94]``, which has its cell
ahead of the fan-out, they come on top of that cell (design review row 22).

The hold delay of a link input belongs ahead of its fan-out, once for each input, sized from
the FF report of its shortest path, the one to its own row register. The parity register's paths then have that
delay and the adders' own delay, and need no cells behind the adders. The flow's hold repair
decides where its cells stand, so the layout record counts, for the link inputs, the hold cells
ahead of and behind the fan-out and the slack of the parity paths, and a step that puts each
link input's delay ahead of its fan-out before hold repair is taken only where the parity paths
miss setup.

Layout, sign-off and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is laid out in its own build folder by the same scripts, with its outline,
arrangement, power grid, spare grid and check windows in a settings file of its own.
``signoff/chipkill_slice_8800_compact.toml`` (name ``chipkill_slice_8800_compact``) includes the
locked limits, which are release 2.2's with the outline added (die width and height exactly
149.04 and 93.15 um, area at most 13,884 um2), and uses release 2.2's design JSON, extra
benches, faults and workload. Its frozen comparison against release 2.2's routed DEF keeps the
ports and the pin order. The official mutant draw runs in the sign-off; the six extra draws of
run r22 are not run again, since the RTL and the benches are release 2.2's. Every other target
stands as in release 2.2: hold at TT, hold cells under 8% of the cell area, SLVT at most 28%,
skew and insertion, the port registers, the keep-out, 16 chains and the 700 ps bound on the Gray
pointer bits.

Release 3.1: area recovery
--------------------------

Release 3.1 is release 3.0 with less standard-cell area, in the same outline, with the same
ports, pin shapes, function, ID 0x434B_0002 and clock trees. Its limits are release 3.0's, with
the cell area at most 4,716 um2 (3% under release 3.0's 4,862.3 um2) and the power on the
workload at most release 3.0's 41.284 mW. The top level balanced its clocks against release
3.0's insertion delay (277.9, 274.8 and 272.6 ps at SS), so each domain stays within 10 ps of
it.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Run r27 regroups release 3.0's routed netlist by instance name and cell. Of the 4,862.3 um2,
the scan flip-flops, logic, clock gates, lockup latches, clock tree and spares are the
netlist's and the tree's, and stay. The cells that the layout added are the place to look:

========================== ======= ======== ====================================================
Group                      Cells   um2      Cause
========================== ======= ======== ====================================================
Hold cells (``hold*``)     2,469   194.2    test-mode port budgets of 0 ps, and repair's margin
                                            on estimated wires
Port buffers               1,941   157.8    one buffer a port; 1,358 are BUFx3 SLVT, the tool's
                                            choice, and 387 were resized by repair as delay cells
Repair buffers             1,620   99.9     setup and slew repair
========================== ======= ======== ====================================================

Of the hold cells, 1,095 are needed somewhere (their slack is under their own delay), nearly all
in the test modes at FF (893) or TT (187), and 1,369 (94.6 um2) are needed in no mode and
corner, each taken alone. In the test modes every input has a minimum delay of 0, counted from
a register at the mean arrival of test_clk. A port register clocked after that reference needs
its offset, the 10 ps of uncertainty and its hold time between its pin and its D input. In
capture mode at FF, ``dfi_rddata[5]`` needs 43.1 ps (its register is 27.9 ps late) and carries
two HB3 cells behind a BUFx3, and ``lnk_in_data[93]`` needs 47.3 ps and carries HB3 and HB1
ahead of its port buffer and HB1 behind it. In functional mode the DFI inputs have a minimum
delay of 40 ps, so their cells serve the test modes alone.

Measures
~~~~~~~~

* Port buffer cells by group. The DFI read, link data and byte-enable inputs take HB4 as their
  port buffer, which gives 43 to 53 ps at FF, most of each input's need in one cell ahead of
  every load. The data outputs (``dfi_wrdata``, ``lnk_out_data``, ``ahb_hrdata``) take HB1.
  Repair had already made most ``lnk_out_data`` and ``ahb_hrdata`` buffers HB1 in release 3.0,
  so there the measure saves the hold cell that stood beside it, and repair sizes the
  ``dfi_wrdata`` cells up to BUFx2 for their 10 fF load, still smaller than the tool's BUFx3. Every other port keeps the
  tool's choice, and each port keeps one buffer of its own. The cells are swapped after the
  tree is built, so that the tree is release 3.0's.
* Repair margins. Setup repair before routing gives up 10 ps of the 31 ps that release 3.0 kept
  at SS, which saves buffers, and hold repair keeps 6 ps in hand on estimated wires, not 10 ps,
  because the recovery stage times the routed layout.
* Recovery stage. After routing and extraction, each hold cell that repair inserted, by name
  and never one on a port net, and each repair buffer (``rebuffer*``) whose joined net would
  stay within 20 um and four loads, is tried in turn, largest first, at SS, TT and FF with the
  flow's repair constraints, which carry all three modes' budgets. A cell is removed if every
  path through its driver keeps its slack, else a hold cell takes the smallest delay cell that
  keeps it, else it stays. The edited nets are then routed and the layout extracted again, and
  every edit whose endpoints end under 1 ps is taken back. An endpoint under 1 ps that no edit
  took there gets the next larger delay cell on its path, as the last hold repair of the routed
  layout. This repeats for up to four rounds.
* The flow's repair constraints are 5 to 8 ps more pessimistic than the modes on the port paths
  (the clock muxes carry both clocks' slews), and optimistic only where the slack exceeds
  50 ps, so the stage's 1 ps is more than 6 ps in the modes. The modes are timed at each corner
  after the stage, as the sign-off times them.

Run r28 measured what the measures recovered, in run r27's groups:

====================================== ========== =====================================================
Measure                                um2        Where
====================================== ========== =====================================================
Port cells and repair margins          132.7      hold cells -137.4, logic -22.3, repair buffers +19.6,
                                                  port buffers +7.5
Recovery stage                         24.2       hold cells -23.9 (372 removed, 74 smaller, one
                                                  enlarged), repair buffers -0.4
Total                                  156.9      4,862.3 to 4,705.4 um2 (3.2%)
====================================== ========== =====================================================

What stays: every port buffer, the ten spare groups, the clock gates, scan flip-flops and
lockup latches, the trees, and the netlist, which is release 3.0's (release 2.2's patched RTL,
synthesized with release 2.2's settings). A routed wire can come out shorter than the one it
replaces, which on one scan input path lost 15 ps of hold, so no edit stands on its estimate.

Floorplan and checks
~~~~~~~~~~~~~~~~~~~~

The level has its own settings file on top of release 3.0's. The placed netlist is release
3.0's, so the placement check's band, which follows the utilization target of 66.8%, stays
release 3.0's. The routed window is 63.5 to 65.5%: its top is the cell-area goal with release
3.0's 38.2 um2 of taps and 3,814.8 um2 of memories in the 13,090 um2 core (65.46%), and its
bottom leaves room below the 64.3% that the cells that stay fill before any hold cell.
``signoff/chipkill_slice_8800_compact_area.toml`` (name ``chipkill_slice_8800_compact_area``)
includes the locked limits and release 3.0's design JSON, extra benches, faults and workload,
and its frozen comparison keeps the ports, the pins and the outline against release 3.0's
routed DEF.

Reset repair
------------

Release 2.2's RTL, which releases 3.0 and 3.1 carry, has four faults around resets. Releases
1.0 to 2.1 have the same code. The patch layer ``eco/reset_repair`` mends them on a copy of
release 2.2's patched sources in ``build/mended/src``, and release 4.0's copy starts from that
copy. Release 3.1 is laid out again from the mended copy as
``chipkill_slice_8800_compact_area-mended``, with release 3.1's scripts, settings, outline, pins
and limits, and its frozen comparison keeps release 3.1's ports, pins and outline. Releases 1.0
to 3.1 themselves stay as they were released.

Faults and mends
~~~~~~~~~~~~~~~~

=============================================== ===============================================
Fault in release 2.2                            Mend
=============================================== ===============================================
A write or read-modify-write slot offered in    ``wr_slot`` and ``rmw_slot`` have no reset, so
the cycle in which the core's synchronized      a slot that transfers at the edge at which the
reset is low transfers at the edge at which     core registers take the reset reaches the DFI
the core registers take the reset, and then     write schedule and gets its write cycles, with
gets no write cycle, so DRAM stores whatever    poisoned all-zero half-lines. The ready bits
the PHY drives.                                 keep their timing (the registers act as usual
                                                at the first edge after the fall).
The egress acts on a close one ``clk_lnk``      The egress takes ``egress_open`` (``link_open``
edge late. With ``clk_lnk`` slower than         and the link side's next state open) for its
``clk_core``, a row whose poison bit a core     reads, loads, next-flit select and skid
reset has just cleared leaves with              entries, so it closes at the edge at which
``lnk_out_poison`` low.                         ``lnk_out_flush`` rises.
The core side leaves its 24-cycle wait for      The wait goes to the drain while ``link_up`` is
the run state while it sees a link reset, so    low, so ``core_ready`` never rises while the
``core_ready`` pulses for one cycle and         core side sees a link reset.
``lnk_out_flush`` can fall for one cycle.
``snapshot_cmd`` and ``link_lost_lines`` are    Neither has a reset. A fabric reset clears
cleared by their own domain's reset while the   ``snapshot_live``, which the core side's
core side samples them, so a command or a       ``sync_cell`` (``u_live_sync``) samples as it
lost-line count can arrive in part.             takes the request, and it carries the command
                                                out two edges later if the synchronized level
                                                is high. A link reset clears ``lost_kept``,
                                                and the count is cleared where the link side
                                                next leaves CLOSED, so it is dropped whole.
=============================================== ===============================================

The handshake's timing at the ports does not change: the acknowledge still rises at the third
core edge after the write, and the counter registers load and BUSY falls at the same fabric
edges. The snapshot gate and the counter gate tick at the second core edge after the take (the
fifth after the write), and the counter gate's enable is ``carry``, the AND of the take delayed
by two core registers and the live synchronizer's output. The live synchronizer and the second
delay register have no reset, so a command whose acknowledge has risen is carried out even when
the core registers take the reset at the next edge, and its copy then holds the cleared counters.
The snapshot words settle two core cycles after the acknowledge rises, at least one ``clk_fab``
cycle before the fabric side copies them. A lost-line count reaches ``LOST_LINES`` whole unless a link reset falls before the core
side has seen the queues reopen (two ``clk_core`` cycles or less after they reopen), in which
case it is dropped whole.

The mend adds six flip-flops (``snapshot_live``, the two of ``u_live_sync``, the two that delay
the take, and ``lost_kept``; synthesis of the mended copy in run r38 gives 6,617 against
6,611). ``egress_open`` now drives the select of the 258-bit next flit, through two gates from
three link-domain registers, where ``link_open`` drove it directly.

Crossings
~~~~~~~~~

The sign-off's crossing entries for ``snapshot_cmd`` and ``link_lost_lines`` gave reasons that do
not hold across a reset of the source domain. Without them the crossing check fails on release
3.1's routed netlist with the two words unlisted. The mended configuration lists them with
reasons that hold, lists ``snapshot_live`` with the synchronizers (its ``sync_cell`` on the core
side) and gives the snapshot words' new timing. The poison bits' reason now covers a
core reset: the core clears them at the second ``clk_core`` edge after ``rst_core_n`` falls, and
the egress loads no flit from the rows from the second ``clk_lnk`` edge after the fall, so every
bit that it sends was read before the fall. The released configurations keep their entries, and
their reasons now name the fault.

Verification of the reset repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mended testbench (``eco/reset_repair/tb.patch``) adds five runs in a file of their own.
The sign-off takes twelve runs, so ``+then`` now takes a list of tests, which run one after
another in the same run.

======================= ========================================================== ================
Run                     What it checks                                             Release 2.2's RTL
======================= ========================================================== ================
``reset_slot_edge``     a write and a read-modify-write slot on each subchannel,   fails
                        offered in the cycle after the first ``clk_core`` edge
                        after ``rst_core_n`` falls: a slot that transfers gets
                        poisoned all-zero write cycles at e+5 and e+6 (e+22 and
                        e+23)
``close_mid_line``      equal clocks, the egress streaming, a core reset whose     fails
                        closing edge takes a line's first flit: at that edge
                        only the line's poisoned all-zero completion loads
``close_poisoned``      0.909 and 0.915 ns, every read-queue row poisoned,         fails
                        ``rst_core_n`` falling 2 ps after a ``clk_lnk`` edge
                        whose next ``clk_core`` edge comes 2.5 to 8.5 ps later:
                        every flit that transfers has ``lnk_out_poison`` high
``flush_sweep``         a core reset of 40 cycles with a link reset inside it,     fails
                        its rise swept from 20 to 28 core cycles after the core
                        reset's in quarter cycles, the acknowledge held high:
                        ``lnk_out_flush`` falls once and rises only with a reset
``reset_flit_edge``     a write flit and a read flit that transfer at the edge at  passes
                        which the link registers take the reset, with the bench's
                        checks of the queues, the flush and ``LOST_LINES``
``snapshot_core_reset`` a SNAPSHOT command after an earlier one, with events       passes
                        counted in between, the first ``clk_core`` edge less than
                        182 ps after W and the core registers taking the reset
                        at T+1: every counter register reads zero after BUSY
                        falls; also after ``test_mode``, with the pin falling
                        after T
======================= ========================================================== ================

``make test_reset_repair_bench`` runs the first four on release 2.2's RTL with the mended testbench
and requires each to fail with its own message. Release 2.2 copies the counters at the take, so
``snapshot_core_reset`` passes there. ``make test_snapshot_reset_bench`` runs it, in functional and
test mode, on a copy whose live synchronizer and take delay the core reset clears, and requires both
runs to fail. The counter-word faults have no run: the sign-off's crossing check is their check, and
the fabric-reset cases of ``registers`` and ``test_mode`` show that the decision still follows the
take edge. The gate bench with its unit rules (``make mended_bench_power_gates``) takes the counter
gate's rule from ``carry``.

Release 4.0: deep-queue derivative
----------------------------------

Release 4.0 is a derivative for an expander that sits behind a switch, whose link layer's
credit loop outside the block is 160 link cycles. It is release 2.2's function at the DDR5-8800
grade (0.909 ns core and link clocks, ``LANES`` = 8, the six-cycle turnaround and release 2.2's
clock gating) with both queues doubled from 64 to 128 lines on nine two-clock 256x64 memories,
in an outline of its own. Its ID reads 0x434B_0003. Its sources are release 2.2's patched copy
with RTL, model and testbench patches of their own, applied by make to a copy as release 2.2's
are; the released sources and benches stay as they are. Its configuration is
``chipkill_slice_8800_deep``, whose locked limits are release 2.2's with a goal on the credit
loop (``bench_credit_loop_flits_per_cycle`` at least 1.0) and no outline goal until RTL freeze.

This section is the starting point of part one, which runs to RTL freeze. Figures that rest on
the generated memory views are estimates, as for the 128x64 memory.

Why the queues grow
~~~~~~~~~~~~~~~~~~~

A credit is one write-queue line. With the link at one flit a cycle a line takes two cycles, so
the write queue must cover the whole credit loop in lines, plus the lines that the scheduler
leaves unnamed to reorder them. The loop of one credit at full rate is

``T = 160 + 2 + L`` link cycles,

where 160 is the loop outside the block, 2 the line's two flits, and L the block's own part:
from the edge that takes a line's second flit to the credit pulse that its release returns,
with the scheduler naming the line as soon as ``sch_wq_fill`` shows it. L is counted from the
interface document's timing:

=========================================================== ======== ==========================
Step                                                        Cycles   Source
=========================================================== ======== ==========================
second flit into the write queue, fill pointer and its Gray  2        link ingress
code registered
fill pointer's Gray code through the core side's             2 to 3   asynchronous clocks
synchronizer
``sch_wq_fill`` registered, slot offered and taken           2 to 3   scheduler port
rows read at e+2 and e+3, line done                          4        slot timing table
head steps over the done line, its Gray code registered      2        write queue
head's Gray code through the link side's synchronizer        2 to 3   asynchronous clocks
credit pulse                                                 1        credits
=========================================================== ======== ==========================

That gives L of 15 to 18 cycles, and about 20 with a scheduler that registers its slot a cycle
after it sees the pointer. With L = 20, T = 182 cycles, and at one flit a cycle T/2 = 91 lines
are in flight at any time. The full-rate reorder window, the lines that the scheduler can leave
unnamed while the ingress keeps one flit a cycle, is

``W = 128 - ceil(T / 2) = 37 lines``

(39 at L = 15). The credit-loop run of the testbench measures L with a scheduler that names a
line in the cycle after it sees it: 13 link cycles, so T = 175 and W = 40 lines (RTL freeze,
below). The head returns credits in order, so a line left unnamed holds back the credits of
every line behind it. The run therefore keeps up to 32 lines unnamed and names a random one of
them, but names a line first once it falls 37 lines behind the fill pointer, and it must keep
one flit a cycle. With 64 credits the same loop carries at most 128 flits in 175 cycles (about
0.73 flits a cycle) with every line named at once, and less with a reorder window. The run gives
release 2.2's figure for the record.

Queues and memories
~~~~~~~~~~~~~~~~~~~

* ``ram_1w1r_256x64``: 256 words of 64 bits, one write port and one read port, each with its
  own clock, 8-bit addresses, and otherwise the pins, pin order and behaviour of
  ``ram_1w1r_128x64``. The write queue has five, the read queue four.
* Lines 0 to 127, line L in rows 2L and 2L+1. Every pointer is 8 bits (the line and a wrap
  bit), and crosses as an 8-bit Gray code under the same rule: it steps at most one line per
  source cycle, so its Gray code changes one bit a cycle, and each Gray bit meets the 0.909 ns
  crossing bound.
* The claim maps of both queues are 128 bits. The read queue keeps 256 poison bits, one a row.
* A first flit has room while the link side counts fewer than 128 lines in the write queue.
  After the ingress opens it returns 128 credits, one a cycle.
* A write-queue line is held as before. A read-queue line is free when it lies at or after the
  fill pointer and before the drain pointer, as the core side sees it, plus 128, and has not
  been claimed.
* ``sch_line`` is 7 bits, and ``sch_wq_fill`` and ``sch_rq_drain`` are 8 bits. Every other
  port, its prefix, edge and budget is release 2.2's.

Resets and lost lines
~~~~~~~~~~~~~~~~~~~~~

A reset of either domain empties both queues, as before, and so loses up to 256 lines (128 a
queue). A link reset with both queues full loses all 256 in the core side's count, which wraps
release 2.2's 8-bit count to 0. A core reset with both queues full loses 255, since the egress
completes the line whose first flit it has offered. Every count of lost lines and every adder of
them is 9 bits:

* the link side's count (``link_lost_lines``), which adds the write lines held at the close
  and the egress's lost read lines (8 bits, up to 128);
* the core side's count (``lost_lines``), which adds its write-queue and read-queue terms
  (each up to 128) and the link side's count.

``LOST_LINES`` stays a 16-bit saturating counter, and takes up to 256 in one step. The flush
handshake, the order of the close and the scheduler port's wait after a core reset are
release 2.2's.

Clock gating
~~~~~~~~~~~~

Release 2.2's gates stay. The new flip-flops are gated in groups with their banks, as release
2.2 gates its poison bits. Every new gate is the clock-gate wrapper, with ``scan_en`` as its
test enable, and no new gate's enable comes from another domain.

================================ ======== ==========================================================
Gate                             Clock    Ticks at
================================ ======== ==========================================================
``u_read_queue.g_poison[g]``     core     a write to rows 32g to 32g+31, and every edge while the
(eight groups of 32 rows)                 core reset is in effect
``u_slice_control.g_wq_map[g]``  core     an edge that sets or clears a claim or done bit of
(claim and done bits of write             write-queue lines 32g to 32g+31 (a slot's claim, the read
lines 32g to 32g+31)                      of a line's second row, the head stepping over the line),
                                          and every edge of a reset or clear of the maps
``u_slice_control.g_rq_map[g]``  core     the same for read-queue lines 32g to 32g+31 (a slot's
                                          claim, the write of a line's second row, the fill pointer
                                          stepping over the line)
``u_poison_read_gate``           link     the edges of the read-queue read port's gate, whose
(in ``u_read_queue``)                     bound it keeps
================================ ======== ==========================================================

All four maps (claim and done of each queue) are 128 bits, and the claim and done bits of one
group of lines share its gate. The read-port poison register ``u_read_queue.rd_poison`` is
clocked by a gate of its own with the read port's enable, so that it hangs on the link register
tree and not on the memories' early branch, where it set release 2.2's port-register offset
(27.3 ps against 30 ps). The poison group gates stay on the core tree, since the core side
writes the bits, which the link side reads only after the fill pointer that covers their row
has crossed.

Floorplan
~~~~~~~~~

The data flow is release 1.0's, and so is the arrangement. The link band lies along the north
edge. The nine memories stand in one row under it, the write queue west under ``lnk_in_`` and
the read queue east under ``lnk_out_``, mirrored as in release 1.0. The decoder, lanes, merge and
encoder lie between the row and the DFI pins on the south edge. The control logic and the
``sch_``, ``ahb_``, test and clock pins lie on the west edge. Each memory is about 17.06 by
46.44 um (792 um2, 7,130 um2 for nine), so the derivative is the first layout whose memories
take more area than its standard cells. The row takes 155.1 um of the 193.5 um core at a pitch
of 17.28 um. Release 1.0's formula puts the groups at the core's west and east edges, which
leaves a channel of 38.2 um between them. At global route (run r31) that channel drew the
control logic and its maps north between the groups, the core tree's spread rose to 52 ps and
the port registers sat 35 ps from the mean arrival of ``test_clk``. The groups therefore stand
near the middle, 8.86 um apart (write queue from x = 17.28 um, read queue to x = 181.22 um,
bottom edges at y = 65.07 um on the die), with columns of about 15 um at the west and east core
edges, and the control logic sits in the west column beside its pins. The places are the
derivative's settings. The thermal keep-out is 12 by 12 um, centred, its centre a third of the
die height from the south edge, with no cell and no wire below M6. It lies 17.9 um below the
memories' bottom edge, under the channel.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The first outline follows the project's formula (Outline, above) at 53% and 1.6:1 on the row
and site grid, with release 1.0's core margins, from the first synthesis (run r30): 4,134.7 um2
of cells, 7,058 flip-flops and 7,132.1 um2 of memories give a core of 193.536 by 120.960 um.

RTL is frozen with the derivative's RTL patch as it stood for the first full pass (run r32),
and since then changed only by the reset repair (see Reset repair), which release 4.0's copy
takes from release 2.2's mended copy. The first pass met every target with the RTL unchanged: setup +37.5 ps at SS, hold +9.8 ps at FF, 41.268 mW
on the workload, the credit loop at 1.0 flit a cycle, and coverage of 99.71% of lines and 99.07%
of branches. The measured L of 13 link cycles gives a full-rate reorder window of W = 128 -
ceil(175 / 2) = 40 lines, 8 above the bench's 32.

The outline is set from the routed area of that pass, 5,287.8 um2 of cells and taps and 7,132.1
um2 of memories. In the first outline the routed design uses 53.05% by the project's own check,
inside the window of 52 to 54%, so the outline is frozen as it stands. The formula applied to
the routed area at exactly 53% would give a core of 193.968 by 121.230 um, 0.45% larger, for
52.9%. Keeping the first outline keeps the first pass's placement, tree and routes for part two.

================================= ===================================================
Item                              Frozen value
================================= ===================================================
die                               197.856 by 123.660 um (24,466.9 um2), aspect 1.6000
core                              193.536 by 120.960 um (23,410.1 um2), aspect 1.6000
core margins                      2.16 um east and west, 1.35 um north and south
rows and sites                    448 rows of 3,584 sites (0.27 by 0.054 um)
thermal keep-out                  (92.928, 35.220) to (104.928, 47.220) um on the die
routed utilization (run r32)      53.05%
================================= ===================================================

The outline's goal joins the locked limits from here.

Targets
~~~~~~~

The locked limits are release 2.2's clocks, uncertainty, port delays and modes, the 0.909 ns
crossing bound, IR drop of at most 2% with 2.75 mW in each memory, M7 as the top routing layer,
the throughput and turnaround goals and ``power_mw`` at most 43.5 mW on the workload, with the
credit-loop goal above. Every other target stands and is measured by the project's own
scripts: TT hold, hold cells under 8% of cell area, SLVT at most 28% of cells, skew at most 80
ps and insertion delay at most 350 ps per domain, port registers within 30 ps of their clock's
mean arrival, the keep-out, 16 chains of at most 800 flip-flops each inside one domain, the
700 ps bound on the Gray pointer bits, and 53% utilization (52 to 54% routed) in a 1.6:1
rectangle. The die is about 19% wider than release 2.2's, so the clock trunks on M6 and M7 are
planned for its width from the first clock tree.

Verification of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The testbench repeats every run of release 2.2 at 128 lines, built with the derivative's
  queue depth.
* ``backpressure`` fills both queues to 128 lines under back-pressure.
* ``reset_core`` and ``reset_link`` reset each domain alone in mid-traffic while more than 64
  lines are queued, with an access in the first cycle after the reset ends.
* ``reset_full`` fills both queues (128 + 128 lines) and resets each domain alone. After a link
  reset ``LOST_LINES`` must rise by exactly 256. After a core reset it rises by 255, because
  the egress has offered the first flit of its next line and completes that line, which then
  counts as drained (Link reset alone and Core reset alone in the interface document).
* Each opening of the ingress returns exactly 128 credits.
* ``credit_loop`` holds each credit for 160 link cycles outside the block, keeps 32 write lines
  unnamed and names a random one of them, and prints ``FIGURE credit_loop_flits_per_cycle``,
  the ingress flits per link cycle in steady state, which must be at least 1.0. It also prints
  the measured L. The same run on release 2.2 gives its figure for the record.
* ``read_order`` names read lines highest first in blocks of 8, 16 and 3 with reads spaced by
  four to six core cycles, and then in order one every 16 cycles, over more than a queue each,
  so that the fill pointer waits at every line of every map group. A done bit set too early
  then lets the egress send a line before its rows are written. It runs after ``reorder`` in
  the same entry, since the sign-off takes at most twelve.
* The reset repair's five runs (Verification of the reset repair) run on the derivative too,
  chained onto the same entries as in release 3.1's mended configuration.
* Coverage and the official mutant draw run in the derivative's sign-off.

Test
----

Three modes are signed off: functional, scan shift and stuck-at capture.
There are 16 scan chains of at most 800 flip-flops, none crossing a domain, shared out by each
domain's flip-flop count.
Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after
global placement.
A lockup latch goes where a chain moves between gated branches.

Verification
------------

The reference model (the code, poisoning, parity and merge) and the interface document
come before the RTL.
The self-checking testbench drives the ports only and checks every DFI write burst, every
egress flit and the counters against the model.
Its runs are:

============== ===========================================================================
Run            Contents
============== ===========================================================================
workload       sustained balanced load, both subchannels alternating; prints the
               throughput and turnaround figures and gives the activity for power
devices        a failed device on subchannel 0, on 1 and on both
poison         two-device errors in reads and read-modify-writes, poisoned lines read back
               under a failed device, directed two-symbol errors through every lane
writes         partial and full lines as writes and as read-modify-writes
reorder        lines named in reverse pairs, link clock 0.7% slower than the core clock
backpressure   back-pressure on every port with the queues full
refused        slots offered while their ready bit is low
bad_slots      slots on lines that the queues do not hold or free, untagged bursts, every
               read line named twice
reset_core     core resets in mid-traffic, alone and with the link, from idle, and while
               the link layer holds the flush acknowledge; a line cut with its second flit
               held on the port and one cut with its first flit held
reset_link     link resets in mid-traffic and from idle
registers      AHB-Lite registers, snapshot and clear commands at random gaps, fabric
               resets in mid-traffic and from idle
test_mode      ``test_mode`` high and ``scan_en`` low from the start, with the functional
               clocks held low: lines both ways and register accesses on ``test_clk`` alone,
               and each reset pin's assertion and release at its ``test_clk`` edges
============== ===========================================================================

Every run is also built at ``LANES`` = 4.
A second testbench flips stored write-queue bits (data, enable and parity).
A third testbench observes the clock gates from inside the design, because an enable held
open changes no port.
It wraps the main testbench, runs ``registers`` and ``backpressure``, and counts the edges of
every gated clock, and the cycles in which a queue memory's ``wr_en`` or ``rd_en`` is high,
where the clock-gate table in Clocks and resets says they must be quiet.
Any such edge fails the run with a message that names it as an internal observation.
``make bench_gates`` runs it in the project's simulator.
Both extra testbenches reach inside the design only through ``bind``, so they also run on
the flattened netlist of the mutant check, and the sign-off counts them for coverage and
mutants but not at a release.
Between them, the two runs tick every gate and leave each one quiet for hundreds of edges.
That the gates open with ``scan_en`` high is not observed there, since no run raises it, and
is shown instead by the scan shift of the layout netlists.
The RTL asserts that every published Gray pointer changes one bit per cycle while its side
is open.

The testbenches place every case by the clock edges and events that it needs, never by a
delay in ns or a count of another domain's cycles, so that they pass at any pair of core and
link periods. The clock generator applies each period in whole picoseconds and the bench
reports it. A reset pin moves about 0.3 ns after an edge of its own clock, and a few
picoseconds earlier or later where that instant meets an edge of another clock that watches
the pin, or one of the bench's samples just after such an edge. A counter snapshot waits
until no slot or burst is in flight, since its core edge is known only to within the
handshake's window.
``make bench_periods CORE_NS=0.909 LINK_NS=0.915`` runs every run of the three testbenches,
on release 1.0's RTL and on release 1.1's patched copy, at one pair of periods in ns, and
``make bench_speed_grade`` runs the pairs of the DDR5-8800 grade (0.909/0.909, 0.909/0.915,
0.909/1.0 and 1.0/0.909) and the released 1.0/1.0.
Where the periods differ, the slower clock sets the throughput figures, which are then only
reported.
Scan shift through every chain, a four-state simulation of the RTL after reset,
equivalence of a layout netlist with the RTL, TT hold, the shares of hold cells and SLVT
cells, utilization and the clock trees are checked by the project's own scripts
(``make checks``).
