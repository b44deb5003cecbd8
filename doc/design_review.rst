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
