Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who
worked concrete cases through it. A second set of cases came later from a reading of the
plan. Each row gives the failing case, its severity, the fix that the specification now
carries and the test or run that covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A single registered ready cannot see the kind of the slot offered, so two reads one cycle
       apart both claim the read-queue write port, or the rate halves.
     - serious
     - One registered ready bit per kind and subchannel, computed from a reservation table that
       already holds the slot transferring at the current edge.
     - ``workload`` (``dfi_lines_per_cycle`` at least 1.0), ``refused`` (read after read
       refused, nothing lost)
   * - 2
     - Lines done out of order make the head pointer jump, so two Gray bits change on one edge
       and the link gets a credit too many.
     - serious
     - The out-of-order side walks a done map and steps at most one line per cycle.
     - ``reorder`` (reverse pairs, link clock 0.7% off the core's); assertions on every
       published Gray pointer in the RTL
   * - 3
     - The scheduler can name lines the queues do not hold, overwriting an undrained read line.
     - serious
     - ``sch_wq_fill`` and ``sch_rq_drain`` publish the windows; a slot outside them is a bad
       slot with a stated outcome and is counted.
     - ``backpressure`` (egress held off while 80 reads are offered), ``bad_slots``
   * - 4
     - Uncorrectable codewords and parity errors are lost in a read-modify-write or a read.
     - serious
     - Poisoning of the written half-line, a poison bit per read-queue row and on
       ``lnk_out_``, and counters.
     - ``poison`` (two-device errors in reads and read-modify-writes), injection bench
       (write-queue bit flips)
   * - 5
     - More codewords in error than lanes, with an odd or per-subchannel split of the lanes.
     - serious
     - Lanes pooled between the subchannels; below eight lanes, read data of one subchannel a
       cycle; ``LANES`` is 4 or 8.
     - ``devices`` and ``poison`` at ``LANES`` = 8, and every run rebuilt at ``LANES`` = 4
   * - 6
     - A reset of one domain alone corrupts the queues, the credits and the read tags.
     - serious
     - Both queues empty on a core or link reset, each side sees the other's reset through a
       reset synchronizer, the link withholds credits and ``sch_`` is closed meanwhile, and
       ``sch_`` stays closed 24 cycles after a core reset.
     - ``reset_core``, ``reset_link``, ``registers`` (fabric resets during a snapshot and a
       clear)
   * - 7
     - A seven-cycle turnaround leaves the two-cycle burst grid.
     - minor
     - The turnaround is exactly six cycles.
     - ``workload`` (``rmw_cycles``)
   * - 8
     - DFI outputs against a 500 ps output delay with 350 ps of insertion.
     - no fault
     - Port budgets count from the mean clock arrival; port registers within 30 ps of it.
     - sign-off port budgets and clocks checks on the routed design
   * - 9
     - An outline sized before the scan swap misses 53% after routing.
     - serious
     - The outline formula counts the scan swap, an 8% hold allowance and 5% for repair and
       the tree; it is reset from the routed area at RTL freeze.
     - the floorplan check at placement and on the routed design
   * - 10
     - A stage budget of 850 ps is too high once skew and derates are counted.
     - minor
     - About 700 ps a stage; the position check sits in stage 3.
     - placed timing at SS, by stage
   * - 11
     - The hold budget is not shared out.
     - minor
     - Macro inputs 3%, DFI inputs 1%, capture crossings 2%, scan hops 2%.
     - hold at SS, TT and FF and the hold-buffer share on the routed design
   * - 12
     - Memory views from typical figures are optimistic at SS.
     - minor
     - SS and FF views scaled by 1.40 and 0.72, figures marked as estimates.
     - the generated views; SS report of the write-queue read path

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A failed device turns a codeword poisoned with one byte back into a clean-looking
       corrected one (9 error values in 255), so the read returns wrong data unpoisoned.
     - serious
     - A poisoned half-line carries a different poison byte in each of its four codewords, and
       a read marks the whole half poisoned when any codeword is uncorrectable.
     - ``poison`` (poisoned line read back under a failed device)
   * - 14
     - After a link reset, accepted slots act on reused queue lines: a read-modify-write merges
       a new line's bytes, and old read data mark a new read line done.
     - serious
     - After a link reset the core side closes ``sch_``, lets every accepted slot finish
       (writes from the retained rows, read data dropped), and only then clears its pointers
       and reports ready.
     - ``reset_link``
   * - 15
     - A core reset between the two flits of a line leaves the link half a line out of step, in
       both directions.
     - serious
     - Flush handshake on ``lnk_out_flush`` and ``lnk_in_flush_ack``; the link restarts at a
       line boundary; the egress completes a started line with a poisoned flit.
     - ``reset_core``
   * - 16
     - A core reset during accepted writes lets the DFI write register drive a valid codeword
       (all zero or the last data), which DRAM stores as good.
     - serious
     - The DFI write schedule has no reset and keeps the accepted slots' write cycles, driving
       all-zero half-lines with every codeword poisoned.
     - ``reset_core``
   * - 17
     - A flipped stored byte enable passes the parity check and corrupts memory silently.
     - serious
     - Each parity bit covers its data byte and that byte's enable.
     - injection bench (enable bit flips), and the sign-off fault that leaves the enable out
       of the parity bit

Release 1.1
-----------

The ERROR response of release 1.1 and its ECO were reviewed in the same way, once the ECO
database had signed off (run r08): the patched RTL against the specification, case by case
and cycle by cycle in a directed simulation, and the ECO scripts against the routed
database. No case of the specified behaviour failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - ``rst_fab_n`` falls in the address phase of a disallowed transfer. The slave's
       registers reset one edge later, so the transfer is taken and its ERROR response ends
       after the first cycle, with ``ahb_hreadyout`` high and OKAY in the second. A fall in
       the second ERROR cycle cuts the next transfer's response in the same way. AHB-Lite
       asks for two ERROR cycles, and the specification did not say which rule wins.
     - minor
     - No RTL change. The specification states that a fabric reset abandons a transfer and
       may cut its response after the first cycle, and the integration notes require
       ``rst_fab_n`` to reset the AHB-Lite master too.
     - the ERROR test in the ``registers`` run of release 1.1: fabric resets in either cycle
       of an ERROR and of an OKAY response, and with a disallowed address phase on the bus as
       ``rst_fab_n`` falls (behind the second cycle of an OKAY response). The response monitor
       checks the outputs in every cycle, before and after the edge at which the reset reaches
       the slave, so the cut response is checked cycle by cycle. A fall in the second ERROR
       cycle with the next transfer's address phase on the bus is not run.
   * - 19
     - The ECO script puts a new scan flop between two chain neighbours by moving the second
       one's SI onto the new flop. Where that SI is driven through a hold buffer or an
       inverter (56 of the released SI pins, one hop in chain 15), the buffer's routed net
       would stay on the pin and short to the new net.
     - minor (not met in this ECO)
     - Only a hop wired straight from QN to SI can take a new flop.
     - run r08 (the chosen hop is direct, and the ECO database is the same with the fix)
   * - 20
     - The cone script finds only registers that the released netlist lacks and outputs that
       a tie cell drove. A patch that changes a released register's logic would be copied
       without that change, with no message from the script.
     - minor (not met in this ECO)
     - None in the script: two synthesis runs give a released register other gates and, for
       43 registers in this ECO, other inputs, so structure cannot find such a change. The
       script states its scope.
     - the equivalence checks of the ECO database against the patched RTL
       (``make eco_checks``, sign-off ``equiv`` and ``rtl``), which fail on such a netlist

DDR5-8800 speed grade
---------------------

The plan's section on the DDR5-8800 speed grade was reviewed in the same way, by one reviewer
who had no part in it and was given only the requirements, the specification and the grade's
definition. The grade's first routed layout (run r13) was built while the review ran, and the
fixes below went into the layout that followed. Cell figures below come from the
kit's RVT Liberty at FF (0.77 V, 0 C) and SS (0.63 V, 100 C), with the input slew doubled at SS.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The plan explains the 220 ps of hold delay on a direct link input by delay cells that are
       four times slower at SS than at FF, against 1.7 for a buffer. The kit gives about 2.2 for
       both (BUFx2 16 and 35 ps, HB1xp67 20 and 43 ps, HB4xp67 48 and 104 ps). The 220 ps at SS
       is then about 100 ps at FF (two HB4xp67 give 95 and 207 ps), twice the 35 to 55 ps that
       the plan's own hold sum asks for, and the choice between delay cells and buffers saves
       nothing at SS.
     - serious
     - The plan drops the ratio of four and the cell kind as a lever. Run r12 works the hold of
       one direct link input at FF: it needs 33 ps beyond its buffer and has two delay cells of
       54 ps there, 137 ps at SS. The 220 ps belong to the parity bits (row 22).
     - run r12, then hold at FF and SS in every mode on the grade's routed design
   * - 22
     - The baseline puts the link group (-44.8 ps, 24 endpoints) on two hold cells on a direct
       input. At SS a direct input with its buffer (35 ps), 220 ps of cells, 38 ps of setup and
       5% derates on 255 to 396 ps of insertion still has 150 to 175 ps of slack in its 479 ps.
       The failing endpoints carry another 180 to 220 ps, which fits the parity bits (24 of 32)
       behind the same cells. The scheduler path at -21.9 ps has about 160 ps of logic and wire
       at SS besides its three cells, about 75 ps at FF, which already covers its hold, so those
       cells serve a shorter branch of ``sch_kind``.
     - serious
     - The baseline names these causes. Synthesis at the grade's period takes the parity off
       the full-adder cells, and the grade's own layout meets both groups with their hold cells
       where repair puts them (run r13). Hold delay behind the fan-out stays the next lever if a
       later change needs it.
     - run r12 (worst path of each group with its cells and fan-out), then slack and hold on
       the grade's routed design
   * - 23
     - The hold sum puts the ingress row register 25 ps after the mean arrival at FF, behind its
       flit gate. The gate's delay grows by about 2.2 from FF to SS (ICGx1 40 and 90 ps at 12 fF),
       so the register is about 55 ps late at SS, over the 30 ps allowed for port registers. If
       it is within 30 ps at SS, it is within about 14 ps at FF and the hold sum needs about
       12 ps less.
     - minor
     - The plan states that the 30 ps rule holds at SS, TT and FF, as the sign-off measures
       it, and the hold sum takes the measured 34 ps between the reference and the register at
       FF from run r12.
     - sign-off clocks (port registers) at SS and FF
   * - 24
     - The hold share of 8% is split as macro input pins 3%, DFI inputs 1%, capture crossings 2%
       and scan hops 2%, with nothing for link and scheduler inputs. Two HB4xp67 on each of the
       288 link data and enable inputs are 576 cells and 59 um2, or 1.2% of the 4,794 um2 of
       standard cells of run r02.
     - minor
     - The plan states that the split is a first guess that leaves out the link and scheduler
       inputs, where most hold cells of the releases sit, and that only the total of 8% is a
       target.
     - the hold-cell share on the grade's routed design
   * - 25
     - A change of period alone lowers every setup slack on ``clk_core`` and ``clk_lnk`` by
       exactly 91 ps, since port delays, uncertainties and derates stay. Run r06's worst paths
       less 91 ps give -37, -14, -12 and -0.1 ps for the four groups, and run r12 gives -44.8,
       -21.9, -12.9 and -13.1 ps. The 8 to 13 ps beyond the period come from a difference of the
       databases or from a grade constraint other than the period, and the baseline does not
       say which.
     - minor
     - Run r12 also times release 1.1's database with the DDR5-8000 constraints. Every failing
       endpoint then has exactly 91 ps more slack, so the period alone makes the difference, and
       the 8 to 13 ps against run r06 come from release 1.0's layout and the sign-off's own
       extraction there.
     - run r12
   * - 26
     - Every crossing is bounded at 909 ps with clock latency ignored and hold not checked, while
       skew may reach 80 ps in each domain. Bit a of the write-queue fill pointer changes at edge
       k over a path at the bound from a flop clocked 80 ps late, and bit b changes at edge k+1
       over a 50 ps path. Bit b arrives 30 ps before bit a, and with their sync flops 80 ps apart
       a sample can take b new and a old over up to 110 ps. After 000, 001 and 011 the core side
       can read 010 (line 3), one line ahead of the link side, and read a row not yet written.
       Releases 1.0 and 1.1 have the same case at 1,000 ps. The crossings to and from
       ``clk_fab`` work out, since their data are held for at least two receiving cycles.
     - serious
     - The grade bounds every Gray pointer bit from its register to the other side's
       synchronizer at 700 ps (909 ps less 80 ps of skew on each side and 49 ps for the first
       stage's setup and margin), in ``constraints/speed_grade.tcl`` with its reason. Releases
       1.0 and 1.1 keep their constraints. Their routed pointer paths are 171 to 207 ps long
       (release 1.1, the flow's extraction, run r12) with at most 26 ps of skew in either domain,
       far inside one period.
     - slack and clocks on the grade's routed design, and the spread report on the released
       databases
   * - 27
     - The spare flip-flops are plain DFFHQNx1 cells outside every chain. A metal-only fix that
       uses one adds state that stuck-at capture can neither load nor observe, against the
       plan's rule that every flip-flop outside the reset synchronizers is a scan flip-flop, and
       it cannot follow the release 1.1 ECO, which put its new flop on a chain. The 160 cells
       also take 18.8 um2 in the kit, not about 15 um2, which is 0.11 point of the 16,402.5 um2
       core.
     - minor
     - The spares use the kit's scan flip-flop (SDFHx1), with D, SI, SE and the clock tied low,
       so that a used one can join a chain at a hop wired straight from QN to SI. The plan gives
       the field's area, and the project's scan checks pass the spare flip-flops over by name.
     - scan shift through every chain and the utilization check on the grade's routed design
   * - 28
     - The grade keeps release 1.1's outline as die 166.320 by 103.950 um and core 162.000 by
       101.250 um, while the Sizing section gives the outline kept at RTL freeze as die 165.888
       by 103.680 um, with run r02 at 52.8% of its core. In the larger core the same area is
       52.5%. One of the two outlines is wrong.
     - minor
     - The Sizing section now gives the frozen outline (core 162.000 by 101.250 um), the
       outline of both grades.
     - frozen, and the floorplan check on the grade's placed design
   * - 29
     - The interface document still lets an input spend up to 470 ps in logic before its first
       register and gives ``clk_core`` and ``clk_lnk`` as 1.000 ns. At the grade a DFI input has
       379 ps, so a 420 ps input path meets the interface and fails the grade.
     - minor
     - The interface document gives the periods of both grades and the time an input may spend
       before its first register at each, with the specification's budget table for the rest.
     - slack on the grade's routed design

Release 2.1
-----------

The specification's release 2.1 section and the interface document's rule for CONTROL while
BUSY were reviewed in the same way, by one reviewer who had no part in them and was given only
the requirements, the specification and the section. The first ECO script and layout (run
r16) were made while the review ran, not after it, and the review's fixes went into the
hand-mapped ECO (run r17). The reviewer's wire
delays and slews were estimates from generic ASAP7 wire values, and the rows give the
extracted figures in their place.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Synthesis onto the spare types gives three OR2x2 where each group holds one, so the two
       ORs of the refusal come from groups 0 (50 um) and 5 (64 um), some 180 um of wire in series
       on a port path. The nearest-group rule is also undefined for a gate that joins only other
       new gates.
     - minor
     - The patch is mapped by hand onto group 4's free cells (a NOR2, an inverter and a second
       NAND2 in place of two OR2x2). Gates take cells in the netlist's order, and one that joins
       only new gates waits for their cells and counts their places.
     - the ECO stage's table of spare cells (run r17): seven cells of group 4, 18 to 25 um from
       the cells they join, 350 um of new wire
   * - 31
     - Behind another CONTROL write, the refusal depends on the start of that write's command,
       which holds its ``ahb_hwdata[1:0]``, so the write data reach ``ahb_hresp`` through the
       patch. The documents said that the decision came from the address phase alone.
     - minor
     - The specification and the interface document name the dependence, and the timing section
       names the paths from ``ahb_hwdata`` and ``ahb_haddr`` to ``ahb_hresp`` to watch.
     - the before-and-after table of run r17: ``ahb_hresp`` setup at SS from +565.5 to +537.6 ps
   * - 32
     - A group holds 15 cells and its tie cell, not 16 cells, so the table of cells left was one
       too high in every group.
     - minor
     - The table gives 15 cells and the tie cell a group, and 8 left in group 4.
     - the ECO stage's table of free cells before and after (run r17)
   * - 33
     - The case table's STATUS row left out BUSY falling at edge a, after which a read at a + 2
       shows BUSY clear. Its first row called a fall at a + 2 a fall inside the data phase,
       where release 2.0 ignored the write too.
     - minor
     - The STATUS row counts a fall at a, a + 1 or a + 2, and the first row is split into a fall
       at a + 1 and one at a + 2.
     - the ``registers`` run's rounds of CONTROL while BUSY, which place writes at the edges
       around the measured fall of BUSY and compare every later read with reference rounds at
       the same clock phase
   * - 34
     - "ERROR exactly when BUSY keeps it from starting a command" is false for a write with both
       data bits zero, which is refused but would start nothing.
     - minor
     - The rule reads: ERROR exactly when BUSY is set in cycle a - 1 or a command starts at edge
       a, whatever the write's data.
     - the ``registers`` run, whose rounds include refused writes with both data bits zero and
       a zero-data write that is allowed and starts nothing
   * - 35
     - In test mode a fabric reset is taken at the first ``test_clk`` edge after the fall, so a
       reset in cycle a cuts the ERROR response to one cycle, and one in cycle a - 1 keeps the
       write from being taken. The table gave only the functional outcomes.
     - minor
     - The table gives both modes' outcomes for both reset rows.
     - the ``registers`` run (functional mode) and the ``test_mode`` run, which sample
       ``ahb_hresp`` and ``ahb_hreadyout`` cycle by cycle around a refused write with
       ``rst_fab_n`` falling in cycle a - 1, a or a + 1
   * - 36
     - A fabric reset inside the ERROR response of a write refused right behind an allowed
       CONTROL write does not stop the allowed write's command on the core side, which may clear
       the counters. The documents said that the command was abandoned.
     - minor
     - The interface document says that the core side carries the command out only if it takes
       the request, at the third ``clk_core`` edge after W, no later than the edge at which the
       reset reaches the fabric registers, which clears the command bits with the request. A
       first fix said "once the request has crossed", and the testbench showed the RTL
       keeping the counts where the request had crossed but the command bits were cleared
       before the core side took it; the RTL is release 2.0's there, so the text was corrected.
     - the ``registers`` and ``test_mode`` runs, which reset the fabric in cycle a - 1 and a
       behind a clear and check the counters against the edge at which the core side took
       the request
   * - 37
     - Three tapped register outputs (the request, the acknowledge synchronizer and
       ``ahb_hresp``) also drive the next flop's scan input, and the ECO routes those nets
       again, so their shift-mode hold changes.
     - minor
     - The specification names the three hops, and the run record gives their hold before and
       after.
     - run r17: hold at the three scan inputs rose at every corner (FF from +18.2 to +37.2 ps at
       worst); scan shift through all 16 chains in ``make grade_eco_checks``
   * - 38
     - Nets that lose a pin and the tie nets change too, and a tie net that kept its old wire
       would short to the signal on the pin that left it. The scratch session dropped the
       shapes of nets outside a window around the changed nets, so a route that left the window
       met no obstacle.
     - note
     - A changed net is any net whose pins change (17 in all), each must be free of V4 and above,
       and every held net keeps all its shapes in the scratch session.
     - the stage's list of changed nets, the sign-off's routing, frozen and goals checks
   * - 39
     - The mapping table named two taps loosely: the acknowledge must be the fabric side's
       synchronizer flop, and the start gate's input must be named.
     - note
     - The table gives each tap's instance and pin, as ``eco/release_2_1/taps.tcl`` does, which
       the stage checks against the masters.
     - the stage's tap checks and the sign-off's crossings check
   * - 40
     - A fabric reset that falls and rises between two ``clk_fab`` edges can leave the
       acknowledge high at the end of the reset. A CONTROL write taken while its synchronized
       copy rises is then answered OKAY and starts nothing, and the interface document's account
       of BUSY after such a reset was inexact.
     - note
     - The interface document describes the case and states that every reset that spans a
       ``clk_fab`` edge ends after the acknowledge has fallen. The required reset lasts 32
       cycles.
     - not tested: the case needs a reset shorter than the specification allows
   * - 41
     - The clock-gate rule still said that an ignored CONTROL write gives no tick "which the
       ports cannot show", which from release 2.1 they do with ERROR.
     - note
     - The rule allows a tick only after a write with SNAPSHOT set that is answered OKAY.
     - the clock-gate testbench's ``registers`` run, which opens a window only for such a
       write

Release 2.2 review
------------------

The specification's section on release 2.2 was reviewed in the same way, by one reviewer who had
no part in it, before any RTL of release 2.2 was written. Every case was worked cycle by cycle
against that section, the interface document, release 2.1's RTL, the clock tree script and the
scan stitch. The review found no serious case. As specified, no port of release 2.2 differs from
release 2.1 and no bank misses a load. Each stage bank of the decoder and the merge loads at the
edge after its valid bit is high, which is the edge at which release 2.1 loads the data that are
used. The read-modify-write merge reads stage 3 only in a cycle in which ``s3_valid`` of its
subchannel is set, since its issue comes from the burst's stage 1 valid bit, and the read-queue
write port reads stage 3 only with ``s3_valid`` set. With no increment and no clear a counter's
next value is its present one, saturated or not. The counter and poison gates pass the second
edge after ``rst_core_n`` falls, at which the domain takes the reset, and each edge up to the
third after it rises. Scan shift opens every gate, and the stitch already puts a lockup latch
at each change of branch. Skew and insertion delay with the new branches cannot be worked by
hand and are left to the clocks check of the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The clock tree paragraph gives ``dfi_rddata_valid`` 379 ps to reach its stage 0 gate.
       That figure counts from the mean clock arrival at the registers, but the enable is
       checked at the gate's clock pin, which leads the stage 0 flip-flops by the gate's own
       delay and its subtree. In run r12 release 2.1's decoder gate led by 177 ps with 44 ps of
       setup, which leaves about 158 ps for the port buffer, any hold cell and the wire. That
       path (a 32 ps delay cell placed ahead of the fan-out to ``s0_valid_q``, a 46 ps input
       buffer and the 87 ps OR) missed by 12.9 ps. Without the OR it has about +74 ps, as long
       as the new gate leads by no more than 177 ps.
     - minor
     - The specification gives the enable's budget as 379 ps less the gate's lead and setup. It
       states that the stage 0 flip-flops are port registers, so the lead is the gate's delay
       and subtree and cannot be tuned away. Hold delay for ``s0_valid_q`` and ``s0_half_q``
       goes behind the fan-out to the gate, as part of the trial of row 22.
     - slack at SS of ``dfi_rddata_valid`` to both stage 0 gates at placement, global route and
       sign-off, hold at FF on the same paths, and sign-off clocks (port registers)
   * - 43
     - The new gates have no rows in the clock-gate table of Clocks and resets, and the bench
       rule for the counter and poison gates says only "the reset". With ``rst_core_n`` falling
       in cycle 0, edge 1 still runs the domain and the synchronizer's output falls after it.
       The enable is then high in cycle 1, and the gate must pass edge 2, at which the
       registers take the reset, and each edge up to the third after the pin rises. The
       section says instead that the synchronizer has not yet asserted the domain's reset at
       the first two edges. A bench written from that sentence can fail a correct tick at edge
       2 or excuse a missing one. Neither run of the clock-gate testbench (``registers`` and
       ``backpressure``) resets the core in mid-traffic.
     - minor
     - The table gets a row for each new gate:

       * stage k of subchannel s at edge n+k, for data of s sampled at edge n (k = 0 to 3)
       * the merge stage at e+3 and e+4 of a write and e+20 and e+21 of a read-modify-write,
         and the encoder one edge later
       * poison group g at e+20 and e+21 of a read on a free line 16g to 16g+15
       * the counter gate at each edge that applies an increment or a clear

       The counter and poison gates also tick from the second edge after ``rst_core_n`` falls
       to the third after it rises, and from the first ``test_clk`` edge after the fall in
       test mode. The sentence on the first two edges is corrected.
     - the new bench file, ``make bench_power_gates``, whose runs are ``workload``,
       ``registers``, ``poison``, ``backpressure`` and ``reset_core`` (``test_mode`` is not
       among them, so the gates are not judged on ``test_clk``)
   * - 44
     - At ``LANES`` = 4 the stage 1 syndrome registers and the lanes' stage 2 registers serve
       both subchannels, so they cannot sit behind a gate of one stage and subchannel, and the
       section names no gate for them. Behind subchannel 0's gates, data of subchannel 1
       sampled at edge n leave the syndrome registers with subchannel 0's last syndromes at
       n+1 and the lanes with its logarithms at n+2. At n+3 stage 3 of subchannel 1 takes
       subchannel 0's error values, so a read under a failed device returns wrong data on
       ``lnk_out_data`` and wrong counts. The lockstep testbench, and its make rule, run at
       ``LANES`` = 8 only.
     - minor
     - The specification names two more gates at ``LANES`` = 4, enabled by the OR of both
       subchannels' valid bits of their stage, and the lockstep and the new bench file are
       built at ``LANES`` = 4 too, as every run of the main testbench is.
     - ``make lp_lockstep``, which runs ``workload``, ``devices``, ``poison``, ``writes`` and
       ``reset_core`` at ``LANES`` = 4, and ``make bench_power_gates``, whose ``workload`` run
       is built at ``LANES`` = 4 too
   * - 45
     - Release 2.2's sign-off configuration keeps ``tests/faults/decoder_gate_open.patch`` for
       ``make bench_gates``. Its hunk replaces release 2.1's line that ORs
       ``dfi_rddata_valid`` and the three valid bits into ``pipeline_enable``, which release 2.2
       removes, so the patch will not apply and the sign-off's fault check fails. No fault
       shows that the lockstep testbench finds a lost load.
     - minor
     - The configuration's fault patches apply to the committed RTL, which is release 1.0's,
       and run its testbench, so ``decoder_gate_open.patch`` still applies and stays. Release
       2.2 gets faults of its own: a stage gate held open, which the new bench file must fail,
       and stage 3 enabled by ``s3_valid_q`` in place of ``s2_valid_q``. For data
       sampled at edge n that gate loads at n+4, one edge late, the read queue writes the
       previous burst's data at n+4, and the lockstep must fail on ``lnk_out_data``.
     - ``make test_bench_power_gates`` (the encoder gate held open) and ``make
       test_lp_lockstep`` (stage 3 one edge late), both in CI
   * - 46
     - The section says that no new gate is on a crossing. The counter gate's clear term is
       ``take`` AND ``snapshot_cmd[1]``, and ``snapshot_cmd`` is a ``clk_fab`` register, so the
       gate's enable is a new end of the qualified command crossing, as the snapshot gate's
       enable already is. A fabric reset that clears the command at the core edge at which
       ``take`` is high can be seen one way by the gate's latch and the other by the counters.
       A counter then clears or keeps its value, as in release 2.1, since a closed gate means
       that no increment is due.
     - note
     - The enable takes ``take`` alone for the command term. That gives one more tick for a
       snapshot without clear and changes no value, and no fabric bit then reaches the gate.
       Otherwise the specification names the crossing.
     - sign-off crossings, and ``make bench_lockstep`` on ``registers`` (fabric resets around
       a clear)
   * - 47
     - Two lines of the savings table are not run r20's. Run r20 gives 0.07 mW for the merge
       and encoder, where the table has 0.1 mW, and does not estimate the move of the gates to
       their banks, where the table has 0.1 mW. Its ten consumers add up to 3.97 mW. Nothing
       is charged for the new costs: 13 more gates at ``LANES`` = 8, each with leaf buffers of
       its own, and the lockup latches of the new branches (46 at present). The 2.57 mW still
       fits, with about 1.4 mW to spare.
     - note
     - The table takes run r20's figures, marks the move of the gates as not estimated, and
       lists the new buffers and latches with the figures of the placed layout.
     - the flow's power report at placement and global route for each change, and the
       sign-off's ``power_mw`` goal of 43.5 mW on the routed layout
   * - 48
     - ``m_sub_q`` and ``m_kind_q`` stay on the free clock and load at every edge. While nothing
       issues, ``m_sub`` follows ``slot_sub``, which takes ``sch_sub`` whether or not a slot
       transfers, and ``m_kind`` follows the line check. At edges where ``m_valid_q`` is low
       the 256-bit select of ``s3_data`` and the byte merge still toggle, up to the closed
       stage 4 register. No port changes, but the merge misses the saving of logic behind a
       stage that is not valid, and the table does not count it.
     - note
     - ``m_sub_q`` and ``m_kind_q`` load only with ``m_valid``, since nothing reads them while
       ``m_valid_q`` is low, or the specification states that the merge logic is left as it is.
     - ``make bench_lockstep`` on every run, and the flow's power report for the change

Release 3.0 review
------------------

The specification's section on release 3.0 was reviewed in the same way, by one reviewer who had
no part in it. Each case was worked against that section, the rest of the specification and
release 2.2's routed layout (run r21), whose netlist was timed again with the flow's extraction
where a figure was needed. The review came in after the floorplan study (run r24) had been run,
and before the chosen arrangement was laid out for sign-off (run r25).

All three arrangements fit the core with their halos, and their second tiers stand 49.1 um (A),
49.3 um (B) and 31.8 um (C) from the keep-out. The outline, the 66.75% utilization, the
placement window (release 2.2's placed cells give 63.50% against 61.97 to 63.97%) and the pin
stretches check. Each edge holds its ports in their order, with the least spacing of two tracks
that release 2.2 already has. One pair gap takes its 146 wires on about 283 horizontal tracks
(52%). On the read-modify-write loop release 2.2 keeps 34.6 to 198.9 ps at each stage at SS,
and no arrangement lengthens its nets past release 2.2's. Hold at FF needs nothing new, and no
memory pin carries a hold cell. The review found one moderate fault and five notes. Row 49 was
found earlier, when the derivative's limits were checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - The derivative's utilization has no stated target. Release 2.2's cells in the new core
       give 66.75%, while the floorplan and utilization checks hold every layout to 53% (52 to
       54% routed), so the first placement fails.
     - serious
     - The derivative's own window of 65.8 to 67.8%, stated with its reason and taken by the
       checks from each level's settings.
     - the floorplan and utilization checks on the derivative, each seen to fail on a layout
       outside its window (``make test_compact_floorplan`` in CI, ``make
       test_compact_utilization`` in ``make signoff``)
   * - 50
     - The section (Hold on the link inputs) says that every link input needs hold delay at FF
       for the clock's insertion, about 300 ps less the path's own delay. The input delay counts
       from a reference register at the mean arrival, so the insertion cancels, and the need is
       the port register's clock offset from that reference plus 10 ps of hold uncertainty and
       the hold time. In release 2.2 at FF ``u_link_ingress.wq_wr_row[299]`` is clocked 27.8 ps
       after the reference (179.2 against 151.4 ps) and has a hold time of 6.2 ps, so its paths
       need 44.0 ps less their own delay. The shortest, from ``lnk_in_data[93]`` through its
       buffer and two adders, has 28.6 ps and needs 15.4 ps more (it has 44.5 ps behind the
       adders and meets hold by 29.2 ps). The row register ``wq_wr_row[93]`` needs 39.9 ps less
       10.7 ps and has 53.0 ps. A delay sized from 300 ps is about 260 ps too long at FF, and
       these cells are about three times slower at SS (``hold5715`` takes 31.1 ps at FF and
       90.9 ps at SS), so some 780 ps would land on paths that have 479 ps inside the block.
     - moderate
     - The section now gives the need as the port register's clock offset at FF from the
       reference register, plus the hold uncertainty and the hold time, less the path (40 to
       44 ps less the path in release 2.2), and sizes any delay put ahead of a link input's
       fan-out from the FF report of the path to its own row register. No such step was
       needed.
     - sign-off hold at FF and TT and setup at SS on the link inputs in run r25 (+31.0 ps at
       SS from ``lnk_in_data[125]``), and run r25's count of link hold cells ahead of and
       behind the fan-out
   * - 51
     - The section says that a pair gap takes the facing pins out to the side on M4 and M6. In
       arrangement C the east pair (read-queue memories 1 and 3 at x 129.60 um) ends 0.216 um
       from the core edge, with a 2.38 um strip to the die edge (49 M5 and 37 M7 tracks), so its
       146 wires turn out to the side through the west pair's gap. At x 112.32 um that 8.10 um
       opening then carries up to 292 wires on 168 M4 and 127 M6 tracks, less about 12 for the
       M6 strap pair at y 50.70 to 51.38 um, which is 283 tracks or 103% before any cell in the
       22 rows of the gaps is wired. One pair (A and B) takes 146 of them. M6 is horizontal as
       well, so in A the read data of read-queue memory 3 cannot climb the 33 um to the egress on
       M6.
     - note
     - The section now has a pair's wires jog off the shared pin tracks in the gap and leave
       over the neighbouring memories on M5 and M7, and the read data of A's lower memory
       climb on M5 and M7.
     - run r24's global route of each arrangement (no overflow, C's fullest tile 77.0%), and
       run r25's detailed route of A with no violation
   * - 52
     - The section says that in B the link ingress data for write-queue memory 4 crosses the
       pair gap on release 2.2's worst path. That path ends at ``wq_wr_row[299]`` in the link
       band (+27.8 ps at SS), and the memory's write pins are one register later, on paths with
       488.5 ps of slack at SS in release 2.2 (longest net 58 um). B stretches those nets to
       about 110 um, which costs some tens of ps of that margin and nothing on the worst path.
       What B does change is left out. Memory 4 and its halo cover x 2.16 to 20.30 um and
       y 22.14 to 49.14 um, where release 2.2 placed the error counters, snapshot words and
       counter registers (480 flip-flops at x 7 to 27 um, y 30 to 59 um). The memory faces 43 of
       the 86 AHB-Lite pins, and every byte enable and parity bit that the merge reads leaves
       its read pins at y 23.22 um on the west edge.
     - note
     - The section describes B by these costs. B was not chosen in run r24, where its link
       port registers stood 26.2 ps from their mean.
     - run r24's timing and layout picture of B
   * - 53
     - The free area subtracts nine whole halo boxes (9 x 19.224 x 27.00 = 4,671 um2). Neighbours
       in a tier stand 0.216 um apart and the end memories sit flush with the core edges, so the
       halos overlap or fall outside the core. In A the blocked area is 4,281 um2 (groups
       87.264, 52.920 and 18.360 um wide, each 27.00 um high), which with the keep-out leaves
       8,665 um2 (8,671 um2 in B), filled 56.8% by cells and taps. Release 2.2 by the same count
       has 12,007 um2 filled 41.0%, not 42% of 11,588 um2. Two release 2.2 figures are off too.
       Its DFI pins are 0.125 um apart (642 pins from 2.220 to 82.092 um), not 0.123 um, and its
       link band is 11.07 um (memories at y 66.69 to 91.53 um), so the derivative's 10.8 um band
       is one row narrower rather than as before.
     - note
     - The section's figures are corrected: 8,665 um2 of free area filled 56.8%, against
       12,007 um2 filled 41.0% in release 2.2, DFI pins 0.125 um apart in release 2.2, and a
       link band one row narrower than release 2.2's 11.07 um. The conclusions stand.
     - the floorplan check on the derivative (link band 10.80 um) and run r24's record
   * - 54
     - The section scales release 2.2's 0.82% with the smaller die, by about a quarter. In
       release 2.2 the worst points at placement are memory pins on VSS (read-queue memory 3 at
       the east core edge with 6.33 mV or 1.01%, read-queue memory 2 and write-queue memory 4
       with 5.06 and 5.04 mV) and cells at the keep-out's north-east corner on VDD (5.7 mV or
       0.91%, at 90.0, 40.5 um). A memory keeps its 2.75 mW and the straps over it, so its drop
       does not follow the die area. The cells keep their area and power but stand 1.39 times as
       densely along the rails (56.8% of the free area against 41.0%), not 1.25 times, which
       takes the keep-out corner to about 1.26% at placement. Both stay under the 2% limit.
     - note
     - The section estimates the two kinds apart: the memories near their release 2.2 drop,
       the cells 1.39 times theirs, about 1.3% near the keep-out. Run r25 gives the worst
       memory pin and the worst cell near the keep-out.
     - the flow's IR analysis at placement and the sign-off's IR check on the derivative in
       run r25 (0.79%, 5.5 mV at write-queue memory 3)
   * - 55
     - The tree step moves each queue gate to the centre of its memory clock pins. With a second
       tier that centre lies on a memory for the read-queue read gate in A (125.15, 72.77 um, on
       read-queue memory 1), for both read-queue gates in C (129.47, 64.53 um and 129.47,
       39.69 um, in the slots between memories) and for the write-queue write gate in B (31.40,
       74.41 um, on write-queue memory 1). The legalizer then moves the gate and its buffers 7.7
       to 9.5 um (in A up to the link band at y 82.08 um) after the step has timed them at the
       centre. The read-queue read gate also clocks ``u_read_queue.rd_poison`` through its branch
       buffer. In release 2.2 that register is 25.1 ps early against its mean at SS in the
       functional mode and 30.5 ps early in capture with the flow's extraction, while no other
       port register in either mode is beyond 10.1 ps, so it is the register behind the
       sign-off's 27.3 ps. The section ties that figure to the padding of the main tree, which
       this branch does not follow.
     - note
     - Not taken. The derivative's port registers stand 12.7 ps from their mean in the
       sign-off, the worst being ``u_merge_encoder.s4_valid_q`` in the test modes, so the tree
       step is left as release 2.2 has it. The section no longer ties the figure to the padding
       of the main tree.
     - the sign-off's clocks check on the derivative in run r25. The offset of ``rd_poison``
       alone was not reported.

Release 3.1 review
------------------

The specification's section on release 3.1 was reviewed in the same way, by one reviewer who had
no part in it, against the rest of the specification, release 3.0's routed layout (run r25) and
the four trial layouts of release 3.1 that had been routed and recovered when the review was
made. The trials (a to d) differ in the input port cells (HB4 or HB3, with BUFx2 on the link
inputs in c), the cell on ``dfi_wrdata`` (BUFx2, or HB1 in c), the hold repair margin (10 ps in
a, 6 ps in the others) and the recovery margin (4 ps in a and b, 1 ps in c and d). Every figure
below was timed again for this review with the flow's extraction, one mode or the flow's merged
constraints at one corner a session, or counted from the routed netlists. Not checked: the power
on the workload, shift mode at SS, DRC, LVS, antennas, IR drop, the scan shift, the sign-off
itself and the trials started after these four.

Setup at SS on the link ingress and DFI read paths holds in every trial. The link clock's worst
path is +46.7 to +91.4 ps (release 3.0 has +24.4 ps, on a link input), and the DFI reads keep +91.2
ps in trial b, where an HB4 port cell takes 128 to 144 ps with up to 142 ps of slew. Capture-mode
hold at FF after recovery holds on every DFI and link bit. In trial b ``dfi_rddata[5]`` carries
HB1, HB4 and HB1 (72.9 ps) against a need of 48.2 ps and keeps +24.6 ps, the worst DFI bit
(``dfi_rddata[280]``, its HB4 alone) keeps +10.1 ps, ``lnk_in_data[93]`` (HB4 and HB1) +26.3 ps and
the worst link bit +12.1 ps. In trial d, with the 1 ps margin, the worst DFI bit keeps +6.2 ps and
the worst link bit +10.7 ps. Hold at TT after recovery is +9.6 to +10.6 ps in the modes, at most
1.9 ps below the figure before it (trial a), and in trial b its worst point is a write-queue memory
data pin that carries no hold cell. The ports keep their pins and their slew (``lnk_out_data`` 120
ps at SS in trial b against 123 ps in release 3.0). An estimate of power at TT with one input
activity for every port, not the workload, falls from 22.41 to 21.66 mW in trial b. The review
found two serious faults, two moderate faults and three notes. Row 56 was found earlier, when this
level's limits were checked.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - A routed utilization window centred on a recovery twice the goal's (63.5 to 65.5%, centre
       64.5%, a cut of 5.6%, while the cells that stay fill about 64.3%) puts the placement
       check's band, taken from the window's centre, at about 60 to 62% (59.93 to 61.93%). The
       first placement of the unchanged netlist (63.4%, with 4,479.2 um2 of cells and taps and
       3,814.8 um2 of memories) then fails.
     - serious
     - The floorplan check does not take the band from the routed window. It derives the share
       before repair from the settings' utilization target and the hold and repair allowances
       (8% and 5%) as (U C - M) / 1.13 + M over the core, and allows half a point below it and
       one and a half above. The level's settings keep release 3.0's target of 66.8%, so the
       band stays 61.97 to 63.97% while the netlist is release 3.0's, and only the routed
       window is the level's own. Its top follows from the cell-area goal. With the layouts'
       38.6 um2 of taps, 4,716 um2 gives 65.47%, and the top of 65.5% passes up to 4,720.5 um2,
       which the sign-off's area goal then catches.
     - the floorplan and utilization checks on this level, each seen to fail on a layout
       outside its window (trials a to d route at 65.6 to 65.7%, above the routed window)
   * - 57
     - The section keeps release 3.0's clock trees, and the top level needs each domain within
       10 ps of 277.9, 274.8 and 272.6 ps at SS. The level is laid out afresh, and the port
       buffer cells are swapped and the placement legalized again before the tree is built, so
       every trial has a tree of its own (282 buffers in trial b against 283). By the hand-off's
       clock report at SS the latest ``clk_core`` register is at 292.7 ps in trial b, 293.0 ps
       in c and 289.8 ps in d, 11.9 to 15.1 ps over release 3.0, and the domain's mean moves
       from 267.9 to 274.3 to 277.0 ps. ``clk_lnk`` and ``clk_fab`` stay within 1 ps. No limit
       or check of the level holds the 10 ps.
     - serious
     - The port cells are swapped in the repair step, after the tree, so that the tree step
       sees release 3.0's placement and builds release 3.0's trees. The section says so.
     - the sign-off's clocks check and the clock-tree check on the recovered layout, with each
       domain's insertion compared with release 3.0's in run r28
   * - 58
     - The section does not show that 4,716 um2 can be reached, and none of the four trials
       reaches it. After recovery the trials hold 4,739.3 (a), 4,731.2 (b), 4,744.3 (c) and
       4,730.3 um2 (d), 14.3 to 28.3 um2 over. Where HB4 and one HB1 replace a BUFx3 and two HB3, a DFI read bit
       saves 0.102 um2 (65.3 um2 over 640 bits), and as routed in trial b the DFI read inputs
       go from 0.250 to 0.157 um2 a bit and the link data inputs from 0.257 to 0.113. Against
       release 3.0, trial b's hold cells fall by 148.9 um2 and its logic by 12.3 um2, while the
       repair buffers grow by 22.1 um2 (15.3 to 28.2 um2 over the trials), the port buffers by
       7.0 um2 (HB4 is 0.102 um2, BUFx3 0.087 um2) and the tree by 1.0 um2. The recovery takes
       12.9 to 26.6 um2. With every group but the hold cells as in release 3.0 (4,668.1 um2),
       the goal leaves 47.9 um2 for all hold cells, and the section counts none of these costs.
     - serious
     - HB4 on the link inputs too, setup repair 10 ps short of release 3.0's slack, hold repair
       at 6 ps, and a stage that checks its edits after routing (row 60) and so can judge them
       at 0 ps. The section gives the measures as built. The layout holds 4,705.4 um2. The
       repair buffers still end 8 um2 above release 3.0's, which was not traced further.
     - the sign-off's cell-area goal of 4,716 um2 and the level's utilization check on the
       recovered layout (run r28)
   * - 59
     - The section says that a DFI read input needs about 34 ps and a link input about 31 ps
       between pin and register, and that a link input carries one cell ahead of its port buffer
       and two behind it. In release 3.0's capture mode at FF, ``g_input[0].data_q[5]`` is
       clocked 27.9 ps after the reference and has a hold time of 6.2 ps, so
       ``dfi_rddata[5]`` needs 43.1 ps from its pin (34 ps is that less the BUFx3).
       ``wq_wr_row[93]`` is clocked 31.3 ps after it, so ``lnk_in_data[93]`` needs 47.3 ps,
       and carries HB3 (29.2 ps) and HB1 (13.6 ps) ahead of its BUFx2 and one HB1 (13.8 ps)
       behind it. A port cell sized from 31 to 34 ps is 10 to 15 ps short. Trial d's HB3 port
       cells give 32.6 and 37.7 ps at FF on those two bits, and all 256 link data bits and 606 of
       the 640 DFI bits keep a hold cell (58.0 um2), where trial b's HB4 cells give 43.3 to
       53.5 ps and 49 link data bits keep one.
     - moderate
     - Taken. The section gives each input's need from the capture report at FF (43.1 and
       47.3 ps), and the DFI read and link inputs take HB4.
     - capture-mode hold at FF of the DFI and link bits on the recovered layout
   * - 60
     - The stage judges each edit before its nets are routed and extracted again, and the 1 ps
       margin has no allowance for the difference. In every trial the merged constraints' hold
       at FF after routing came out below what the stage kept. It went from -0.8 to -1.0 ps in
       trial a, from 3.2 to 2.8 ps in b, to 0.4 ps in c against its 1 ps margin, and from 0.8
       to -1.2 ps in d, where ``g_input[0].data_q[81]`` ends at -1.4 ps after ``hold4882`` went
       from HB2 to HB1. The modes stayed positive (+6.2 ps in capture there) only through the
       merged set's pessimism. The level's settings note a miss of 11 ps on one scan input
       path, which was not timed here. The section names no step for a mode that fails after
       recovery.
     - moderate
     - The stage routes and extracts after its edits, takes back every edit whose endpoints end
       under 1 ps in the merged set, enlarges the last delay cell on any other path under 1 ps,
       and repeats for up to four rounds. It then writes the layout, whose modes are timed at
       each corner.
     - the mode tables after recovery at SS, TT and FF, and the sign-off's hold in every mode
   * - 61
     - The section gives the merged constraints as 5 to 7 ps more pessimistic than capture mode
       on the DFI read paths. Endpoint by endpoint at FF (trials b and d) and at TT (trial b)
       they are pessimistic on every input. Against capture mode the DFI reads and the link data
       and byte enables lose 5.9 ps in trial b and 7.6 to 7.7 ps in trial d, and against
       functional mode 7.1 to 7.5 ps. On ``lnk_out_data`` and ``ahb_hrdata`` they are 7.4 ps pessimistic in the test modes and
       exact in functional mode, and on ``dfi_wrdata`` and the scheduler outputs within
       0.5 ps. They are optimistic by more than 0.1 ps only where the slack exceeds 50 ps
       (``u_slice_control.drained`` by 5.2 to 6.8 ps in functional mode, the scan outputs by up
       to 13.8 ps in shift at TT). The 1 ps margin is therefore safe against the modes, but the
       pessimism keeps delay that no mode needs. In trial d after recovery, 197 hold cells
       (11.5 um2), each taken alone, could go at FF by the three modes' own constraints and not
       by the merged set.
     - note
     - Not taken. Each mode's constraints take their reference register from the session's
       corners, so one session of three corners cannot time the modes as the sign-off does. The
       stage keeps the merged set and its cost, and the section says so.
     - the mode tables after recovery
   * - 62
     - The stage never takes a cell on a port net, so that each port keeps its own buffer. The
       port buffers are named ``input*`` and ``output*`` and are never candidates, so the rule
       only keeps hold repair's cells between a port and its buffer. Trial b has 150 HB1
       (8.7 um2) ahead of DFI port cells, and trial d has 77 hold cells on port nets.
       ``hold5801`` (13.0 ps) ahead of the HB4 of ``dfi_rddata[5]`` could go with +11.6 ps left
       in capture and +5.8 ps in the merged set.
     - note
     - Not taken. The level's task bars every cell on a port net from the stage, so these cells
       stay as the cost of that rule.
     - the recovery's list of changes and the sign-off's port checks on the recovered layout
   * - 63
     - The section gives ``lnk_out_data`` and ``ahb_hrdata`` HB1 in place of a BUFx3 and the
       HB1 behind it. In release 3.0 repair had already sized every port buffer of these 288
       outputs as HB1 (288 of the 387 port buffers sized as delay cells), and a hold cell stood
       next to 254 of the link outputs and all 32 AHB outputs. No BUFx3 drives these ports, so
       the measure removes one hold cell a port (16.7 um2), not 0.146 um2 a port (42 um2). The
       ports' slew stays as it was (120.0 ps on ``lnk_out_data`` at SS in trial b, 123.2 ps in
       release 3.0).
     - note
     - Taken. The section describes the outputs as they stand.
     - the cell census of the recovered layout

Release 4.0 review
------------------

The specification's section on release 4.0 was reviewed in the same way, by one reviewer who had
no part in it and was given the requirements, the specification and the plan's section on the
derivative. The cases were worked before any layout of the derivative, on release 2.2's routed
layout timed again and on arithmetic, so figures about the derivative are estimates.

Release 2.2's figures below were timed again on its routed layout in functional mode at SS and FF
with the layout's own extraction, and its capture figures are the flow's mode reports. Figures that
rest on the generated memory views are estimates. The memory fits both grids exactly (316 sites by
172 rows), and at the flow's pitch of 17.28 um (320 sites, 360 M5 tracks) the row takes 155.09 um
of a 192.672 by 120.42 um core (die 196.992 by 123.12 um) and leaves a channel of 37.37 um between
the queues. Under the 10.8 um link band it stands from y 64.53 to 110.97 um on the die, 63.18 um
above the core's south edge. Each memory edge carries its 74 pins 0.192 um apart (four M5 tracks)
from 1.584 to 15.624 um. The north edge takes 292 ingress and 261 egress pins in 95.34 um each
(0.33 and 0.37 um apart), the south edge 642 DFI pins a half (0.149 um apart, against 0.125 um in
release 2.2) and the west edge 160 pins in 120.42 um (0.75 um). The keep-out spans x 92.50 to
104.50 um and y 35.04 to 47.04 um, under the channel and 17.49 um below the row (16.41 um below its
halo), against 26.04 um in release 2.2. On the turnaround release 2.2 keeps at SS +66.1 ps at the
DFI inputs, +80.3 ps into the syndromes, +59.2 ps into the lanes (38.6 um), +107.4 ps into the
correction, +147.9 ps from the write-queue memories to the merge, +34.6 ps through the encoder
(17.8 um of logic-bound path, the stage that release 1.0's placement and release 2.0's baseline
also found worst) and +198.9 ps to subchannel 1's output registers (78.7 um). The wider die
lengthens the cross-die stages by about 8 um (syndromes to lanes) and 31 um (encoder to subchannel
1), which at 1 to 2 ps per um on these nets costs at most 16 and 62 ps of their +59.2 and +198.9
ps. The memory read path is 361.5 ps of clock to output at its 20.3 fF (the views give 305 ps at 2
fF) and 339 ps of parity check in the merge stage, 700.4 ps from the memory clock pin. The stage
budget's reading of that path leaves the parity check out, but it meets at +147.9 ps and would keep
about +79 ps with the full 80 ps of adverse skew, and its nets do not lengthen, since the row's
bottom edge stays where release 1.0 has it. At FF in functional mode the worst DFI input keeps
+57.2 ps with its register 28.1 ps after the reference, and the 40 ps minimum input delay alone
covers any offset within the 30 ps limit (its HB3 serves the test modes, where capture keeps +9.6
ps at worst). The memory pins keep +18.3 ps at worst (write-queue ``wr_data`` from ``wq_wr_row``,
against the 36 ps hold that the 256x64 views keep), with their clock pins 18 to 33 ps ahead of
their domain's mean and no hold cell. Release 2.2's chains hold 433 to 445 entries in 12 core
chains, 411 to 415 in 3 link chains and 214 in the fabric chain, and about 420 new flip-flops, some
400 of them in the core, give core chains of about 470, far under 800.

Rows 64 to 68 gain these figures. The full-rate window is 37 lines at L = 20 and 39 at L = 15, 5 to
7 above the bench's 32 (row 69 gives the naming that holds it). On a link reset with both queues
full the core side counts 128 write and 128 read lines, 256, which 9 bits hold (a core reset
loses 255, row 73). The core side's adder holds the lines actually lost, at most 256, but its terms' sized maxima (128, 128 and 256)
add to 512, one more than 9 bits hold, so it relies on the terms being disjoint. Release 3.0's
trend on die width (1.26, 0.47 and 1.23 ps per um over 30.67 um) puts the core, link and fabric
trees at 338.1, 297.3 and 331.7 ps. ``rd_poison`` is 25.0 ps early at SS in functional mode (row
70). Power starts 1.814 mW under the goal. The tree's trend (0.468 mW for 17.28 um) adds about 0.83
mW, and the new flip-flops 0.10 mW gated or 0.50 mW at release 2.2's average, which leaves 0.5 to
0.9 mW for the longer wires of the logic (3.10 mW) and the port buffers (1.33 mW).

The review found one serious fault, two moderate faults and one minor fault (rows 69 to 72).
Rows 64 to 68 were found earlier, when the derivative's plan and limits were checked, and row 73
came from the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 64
     - A credit is away for about 182 link cycles at full rate, so about 91 of the 128 lines are
       in flight and about 37 remain for the scheduler to name out of order. A window of 64
       lines leaves too few credits and gives about 0.83 flits a cycle.
     - serious
     - The specification derives the full-rate reorder window from the block's own latency, and
       the credit-loop run names lines out of order across 32 lines.
     - ``credit_loop`` (``credit_loop_flits_per_cycle`` at least 1.0)
   * - 65
     - Both queues full (128 + 128 lines) and ``rst_core_n`` asserted: release 2.2's 8-bit
       ``link_lost_lines`` wraps to 0, and a link reset wraps the core side's 8-bit
       ``lost_lines`` in the same way.
     - moderate
     - Every lost-line count and adder is 9 bits.
     - ``reset_full`` (each domain reset alone with both queues full, ``LOST_LINES`` rises by
       exactly 256)
   * - 66
     - Release 2.2's port registers sat 27.3 ps from the mean arrival against 30 ps, set by the
       read queue's poison register on the memories' early branch in the test modes. The
       derivative is about 19% wider and has twice the poison registers (an estimate).
     - moderate
     - The read-port poison register takes a gate of its own, so that it hangs on the link
       register tree, and the first clock tree reports the figure in every mode.
     - the clock checks of the first full pass (run r32)
   * - 67
     - Release 3.0's trend of insertion delay on die width gives about 338 ps for the core tree
       against 350 ps.
     - minor
     - The tree's trunks on M6 and M7 are planned for the derivative's width from its first
       clock tree.
     - the clock-tree check of the first full pass (run r32)
   * - 68
     - Release 2.2's 41.686 mW with the wider tree, the ungated new map flip-flops, port buffers
       and poison flip-flops gives about 43.3 mW against 43.5 mW (an estimate).
     - minor
     - The new map and poison flip-flops are gated in groups with their banks, as release 2.2
       gates its poison groups.
     - the power goal of the first full pass, with power by group in its record (run r32)
   * - 69
     - The credit-loop run keeps 32 write lines unnamed and names a random one of them, while the
       head returns credits in order and steps only over done lines. Under random naming the oldest
       line is taken with a chance of 1 in 32 at each naming, so the done lines behind it keep
       their credits far past the 37-line window of row 64. A cycle model of the loop (160 link
       cycles outside, L near 20, 128 credits, one line named a cycle) gives 0.63 flits a cycle
       when the bench names whenever a line waits. When it names only while more than 32 lines
       wait, the ingress stops with exactly 32 unnamed and the loop stalls for good with 128 lines
       held. The same model gives 0.715 for 64 credits with lines named in order, as the section
       expects. Read-modify-write lines read their rows at e+19 and e+20, not e+2 and e+3, so a
       loop of them has L near 37 and W = 128 - ceil(199 / 2) = 28 lines for a window kept full.
     - serious
     - Taken. The run keeps up to 32 lines unnamed and names a random one of them, but names a
       line first once it falls 37 lines behind the fill pointer, with plain writes, and the
       section states the rule. With the measured L of 13 link cycles the window is 40 lines.
     - ``credit_loop`` (1.0 flit a cycle at 128 lines, 0.33 on release 2.2's RTL at 64 lines),
       at seed 1 only, since the bench's random streams are fixed
   * - 70
     - Row 66 gives the read-port poison register a gate of its own, but the section hangs the
       poison registers' group gates on the link register tree to take them off the memories' early
       branch. Those gates (``u_read_queue.g_poison[g].u_poison_gate``) are clocked by
       ``clk_core``, since the core side writes the bits, and in release 2.2 they already stand on
       the core register tree. The register behind the 27.3 ps is ``u_read_queue.rd_poison``, a
       ``clk_lnk`` flip-flop that ``u_read_queue.u_rd_gate`` clocks through the same branch buffer
       as the four memories' ``rd_clk`` pins. At SS in functional mode it is clocked at 244.0 ps
       against the link registers' mean of 269.1 ps, with the memory pins at 239.6 to 240.6 ps. It
       is also the first flip-flop of scan chain 13, so ``scan_in[13]`` makes it a port register in
       the test modes. The stated move cannot be made, and a layout built from the section keeps
       ``rd_poison`` on the early branch.
     - moderate
     - Taken. The section gives ``rd_poison`` the gate ``u_poison_read_gate`` on ``clk_lnk`` with
       the read port's enable, and keeps the poison group gates on the core tree. Its clock-gate
       table has the new gate's row.
     - the sign-off's clocks check of run r32: port registers at most 15.7 ps from their mean in
       every mode and corner
   * - 71
     - The section judges the new logic by the depth of the 128-to-1 map selects and the 256-to-1
       poison select. In release 2.2 the poison select (``rq_rd_addr`` to ``rd_poison``) keeps
       +132.9 ps at SS, but 11 of the 12 worst core endpoints start at the synchronized Gray
       pointers: ``rq_drain_gray_seen[5]`` to ``rq_lost[6]`` at +25.1 ps, ``wq_fill_gray_seen[6]``
       to ``wq_claim[16]`` at +25.8 ps and to ``bad_slot`` at +25.9 ps, and
       ``rq_drain_gray_seen[5]`` to ``rq_claim[34]`` at +32.9 ps. The ``wq_claim[16]`` path takes
       811.5 ps from its clock pin: 118.7 ps of clock to output, 187.7 ps of Gray decode in four
       XOR cells, 380.3 ps of subtract and compare through five MAJ cells, and 124.8 ps of line
       decode and map update. With 8-bit pointers and 128-line maps each of the three parts gains a
       bit or a level, 30 to 50 ps each at SS by these cells, so these paths come to about -75 ps.
       The claim-map gates open at an edge that sets a claim, which puts the same decision on each
       gate's enable, and a gate of 32 flip-flops leads them by about 60 ps (59.5 and 60.1 ps for
       two poison group gates at SS).
     - moderate
     - Not taken. The RTL builds each map group's update and the pointer step from one-hot masks
       inside the group, and the routed first pass keeps +75.2 and +106.5 ps at the claim maps,
       +91.7 ps at ``bad_slot``, +55.8 ps at ``rq_lost`` and +64.3 to +86.1 ps at the map gates'
       enables at SS. The change stays available to part two.
     - routed timing at SS in run r32 at these endpoints
   * - 72
     - Release 2.2 keeps four 64-bit maps (``wq_claim``, ``wq_done``, ``rq_claim`` and ``rq_done``)
       on the free core clock. The derivative doubles all four, from 256 to 512 flip-flops. Row 68
       gates every new map flip-flop, but the section sizes and gates only the claim maps. On the
       free clock the done maps' 256 flip-flops take about 1.18 uW each (release 2.2's 7.845 mW
       over 6,621 flip-flops), against about 0.25 uW behind a closed gate, so they cost about 0.24
       mW of the 1.814 mW left under the goal. The clock-gate table in Clocks and resets has no row
       for the claim-map gates, and the verification list runs no gate bench at 128 lines. A gate
       held open changes no port, as release 2.2's surviving mutant on ``g_sub[1].u_correct_gate``
       shows.
     - minor
     - Taken. The section gives all four maps as 128 bits, the claim and done bits of a group of
       32 lines share one gate, and its clock-gate table has a row for each new gate. The
       power-gate bench is built at 128 lines, with a write-queue map gate held open as its fault.
     - ``make deep_bench_power_gates`` (``workload``, ``registers``, ``poison``, ``backpressure``
       and ``reset_core``), ``make test_deep_bench_power_gates``, and the sign-off's power of run
       r32 (41.268 mW, the map flip-flops 0.18 mW)
   * - 73
     - A core reset with both queues full loses 255 lines, not 256, since the egress completes
       the line whose first flit it has offered and that line counts as drained. So no reset
       hands the link side's count more than 255, and an 8-bit ``link_lost_lines`` cannot be
       told from a 9-bit one at the ports. Only the core side's 9-bit count is seen to reach 256.
     - note
     - Taken into the specification and the interface document, which give 256 for a link reset
       and 255 for a core reset. The link side's count stays 9 bits as specified, and its top bit
       is left unobserved.
     - ``reset_full`` (256 after the link reset, 255 after the core reset); a copy with the core
       side's count cut to 8 bits fails it

Reset review
------------

Rows 74 to 77 are four faults around resets in release 2.2's RTL, which releases 1.0 to 3.1
carry, each with the input that shows it. Row 78 is the same pattern on the link ports, which
stays as the interface states it. Row 79 is a crossing in the mend of row 77.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 74
     - ``rst_core_n`` falls inside core cycle c. The ready bits are loaded as usual at edge c+1,
       so a write or read-modify-write slot offered in cycle c+1 transfers at edge c+2, at which
       the core registers take the reset. The slot registers are reset there, so the DFI write
       schedule never receives the slot, and ``dfi_wrdata_en`` stays low in cycles e+5 and e+6
       (e+22 and e+23) although the scheduler has issued the DRAM write.
     - serious
     - Taken. The slot bits that feed the write schedule have no reset, so such a slot gets its
       write cycles with poisoned all-zero half-lines, as slots accepted earlier do. The ready
       bits keep their timing, since the interface has the core registers act as usual at the
       first edge after the fall and the testbench checks it (``reset_core``).
     - ``reset_slot_edge``, which fails on release 2.2's RTL
   * - 75
     - The egress takes ``link_open``, which falls one ``clk_lnk`` edge after the edge at which
       the link side closes on a core reset. At that edge it can still load a new line's first
       flit or a real second flit, and with ``clk_core`` at 0.909 ns and ``clk_lnk`` at 0.915
       ns it loads a flit whose poison bit it read after the core reset cleared the row's bit,
       so uncorrectable data leave with ``lnk_out_poison`` low.
     - serious
     - Taken. The egress follows the link side's state of the next cycle for its reads, loads,
       next-flit select and skid entries, so it closes at the edge at which ``lnk_out_flush``
       rises, and the last flit that it loads before had its poison bit read before the fall.
     - ``close_mid_line`` (equal clocks) and ``close_poisoned`` (0.909 and 0.915 ns, every row
       poisoned), which fail on release 2.2's RTL
   * - 76
     - ``rst_lnk_n`` falls during a core reset and rises about 24 core cycles after
       ``rst_core_n``. The core side's wait ends while it still sees the link reset, goes to the
       run state and at once to the drain, so ``core_ready`` is high for one core cycle, and
       with the acknowledge held high ``lnk_out_flush`` falls for one link cycle and rises
       again.
     - minor
     - Taken. The wait goes to the drain while the core side sees a link reset, so
       ``core_ready`` never rises then.
     - ``flush_sweep`` (the link reset's rise swept from 20 to 28 core cycles in quarter
       cycles), which fails on release 2.2's RTL
   * - 77
     - ``snapshot_cmd`` is cleared by the fabric reset with the request, and ``link_lost_lines``
       by the link reset, while the core side may be sampling them. At the DDR5-8800 grade the
       core side's third edge after W can meet the fabric reset edge, and each counter flip-flop
       then chooses between clear and count from a changing bit. A link reset right after the
       queues reopen from a core reset can meet the core edge that adds the lost-line count.
       The sign-off's crossing entries gave reasons that do not hold across these resets.
     - minor
     - Taken. Neither word has a reset. A fabric reset clears ``snapshot_live``, which the core
       side's ``sync_cell`` samples as the request is taken, and the command is carried out two
       edges later, so it is carried out whole or not at all, with the interface's rule on which
       (row 79). A link reset drops the lost-line count whole. The crossing entries give reasons
       that hold.
     - the sign-off's crossing check, which fails on release 3.1's routed netlist without the
       two old entries and passes on the mended layout with the new ones; the fabric-reset cases
       of ``registers`` and ``test_mode``
   * - 78
     - At a link reset ``lnk_in_ready`` and ``lnk_out_valid`` are still loaded as usual at the
       first ``clk_lnk`` edge after the fall, so a flit can transfer at the edge at which the
       link registers take the reset.
     - note
     - Not taken, and closed: such a transfer meets the requirement that no port accepts a
       transfer while the logic behind it is in reset, as the write slot of row 74 does. Each
       keeps the outcome of a transfer one cycle earlier, and no transfer is taken after that
       edge. A write flit at that edge is dropped with the write queue, and a read flit leaves
       as offered and its line counts as lost, as the interface states. The testbench checks
       ``lnk_in_ready`` high there (``reset_link``) and every load of the egress output register
       against ``lnk_out_valid`` (``reset_core``).
     - ``reset_flit_edge``, in which a write flit and a read flit transfer at that edge and the
       bench's checks of the queues, the flush and ``LOST_LINES`` follow them
   * - 79
     - The mend of row 77 had ``snapshot_live``, a ``clk_fab`` register, sampled by one plain
       ``clk_core`` flip-flop as the request is taken, and that flip-flop drove the clear select
       of the 160 counter flip-flops and both gates' enables at the next edge. At the DDR5-8800
       grade the take can meet the fabric reset edge, so the flip-flop could settle late and the
       counters and gates take it differently. It was a one-stage synchronizer outside
       ``sync_cell``, and the sign-off listed it as held data.
     - minor
     - Taken. ``snapshot_live`` crosses through ``sync_cell`` (``u_live_sync``), whose first
       flip-flop samples it at the take, and the command is carried out at the second edge after
       the take from the synchronizer's output and the take delayed by two registers. The rule
       on which command runs is unchanged, and the handshake's timing at the ports too.
     - the sign-off's crossing check with ``snapshot_live`` listed under ``synchroniser``, which
       fails on the netlists of runs r34 and r35 and passes on those of run r37; the
       fabric-reset cases of ``registers`` and ``test_mode``
   * - 80
     - The mend of row 79 cleared the take's delay registers and the live synchronizer with the
       core reset, while the acknowledge had already risen at the take. A core reset taken at the
       edge after the take cancelled the copy, and the fabric side, which had sampled the
       acknowledge high, loaded the snapshot register's earlier contents into the counter
       registers. The interface gave no outcome for such a command.
     - minor
     - Taken. The live synchronizer and the second delay register have no reset, so the command
       is carried out at the second edge after the take and its copy holds the cleared counters.
       The interface states that outcome under Core reset alone. The port timing and the rule on
       a fabric reset are unchanged.
     - ``snapshot_core_reset``, in functional mode and in test mode, which fails on the RTL of
       run r37
