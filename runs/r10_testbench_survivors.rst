r10: testbench for the survivors of the mutant draws
====================================================

Release 1.1's testbench left survivors in six extra draws of mutants (seeds 2 to 7), one in
the official draw, a STATUS.BUSY check that held only for its own background traffic, and no
check of an ERROR response cut by a fabric reset. This run rebuilt the testbench against the
specification and ran every draw again. The RTL, the constraints, the flow and both routed
layouts are those of release 1.1. Only tests, the specification's text and the sign-off
configurations' bench entries changed.

The draws depend on the RTL alone, so each seed drew the same mutants before and after.
"Before" is release 1.1's testbench (commit c50b767), "after" is the testbench of this run.
Each draw ran as ``signoff run CONFIG --only mutants --seed N`` with its own ``--out``, and
the official draws ran in ``make signoff`` from a clean clone of commit cbd1398.

Survivors per draw
------------------

========== ========== ========= ========== =========
Draw       1.0 before 1.0 after ECO before ECO after
========== ========== ========= ========== =========
official   1          0         1          0
seed 2     6          2         7          3
seed 3     5          1         4          1
seed 4     4          2         4          2
seed 5     4          3         4          3
seed 6     6          3         4          1
seed 7     4          0         4          0
total      30         11        28         10
========== ========== ========= ========== =========

"1.0" is ``signoff/chipkill_slice.toml`` (release 1.0's RTL and testbench) and "ECO" is
``signoff/chipkill_slice_eco.toml`` (the patched copy). The two configurations draw the same
mutants in the same seed except where the patched ``ahb_registers`` shifts the control draw.
Every draw passes its bars, before and after.

A first pass of the draws found one mutant that release 1.1's testbench had caught and the
new one did not: ECO seed 4, number 12, the wrap bit of a tag queue's read pointer stuck at
0. The old ``registers`` run had caught it through the timing of its own traffic. The
``bad_slots`` run now sends a burst with no slot behind each of 33 reads on each
subchannel, so that a burst meets each tag queue empty at every value of its pointers, and
the table gives the draws of that final testbench.

Six survivors are caught only by the clock-gate testbench and one only by the injection
testbench. Both are extra benches, which the sign-off counts for coverage and mutants but
not at a release. With the release bars, the official draw keeps its survivor 15, which
still meets the bar (29 of 30).

What catches each survivor
--------------------------

The place and change are the mutant check's. "Why unseen before" says why no run of release
1.1's testbench failed on it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - Draw, number
     - Change
     - Why unseen before
     - Now
   * - official 15
     - ``u_slice_control.wq_rd_en`` stuck at 1 at the enable of the write-queue read gate
     - the memory reads only with its own ``rd_en``, so no port changes
     - clock-gate testbench (internal observation): the read port ticks with no row due
   * - seed 2, 14
     - ``scan_en`` stuck at 1 at the test enable of the write-queue read gate
     - as above
     - clock-gate testbench
   * - seed 2, 16
     - ``wq_wr_en`` stuck at 1 at ``wr_en`` of one write-queue memory
     - it rewrites the last row with the same data
     - clock-gate testbench: ``wr_en`` high with no flit at the edge before
   * - seed 2, 90
     - the error counters lose their core reset
     - no counter was nonzero when a snapshot followed a core reset
     - ``reset_core``: a core reset from idle with every counter nonzero, and a snapshot
       written during the reset that must read zero
   * - seed 2, 109
     - the link domain's reset held in test mode
     - no run used test mode
     - ``test_mode``: the scheduler port never opens
   * - seed 3, 14 and seed 5, 104
     - the fabric tree's mux gives a constant in test mode, and the link tree's never selects
       ``test_clk``
     - no run used test mode
     - ``test_mode``, in which ``test_clk`` alone clocks the three domains and the clock pins
       stay low
   * - seed 3, 92 and seed 7, 93
     - ``room_after_step`` stuck at 1, so the ingress takes a first flit when its line step
       fills the write queue
     - the full queue was checked once, 200 cycles after it filled
     - ``workload`` and ``backpressure``: a monitor checks ``lnk_in_ready`` against the
       queue's room in every link cycle, and the full-queue step ignores credits from its start
   * - seed 3, 95 and seed 4, 16
     - the decoder's pipeline gate held open
     - power only
     - clock-gate testbench
   * - seed 3, 98 (1.0 only)
     - ``copy`` inverted in the counter gate's enable, so the counter registers load before
       the acknowledge is seen
     - no counter read fell inside the handshake
     - ``registers``: the STATUS.BUSY monitor checks every counter read against the time at
       which the snapshot may load; also the clock-gate testbench
   * - seed 4, 102
     - the core reset reaches the link side one edge early
     - no check of the edge at which ``lnk_out_flush`` rises
     - ``reset_core``: ``lnk_out_flush`` must rise at the second ``clk_lnk`` edge
   * - seed 6, 19
     - bit 46 of the read queue's release inverted
     - no line was done out of order twice over
     - ``bad_slots``: every read line named twice, newest first
   * - seed 6, 26
     - the merge stage's parity flag held in reset
     - only a stored-bit upset makes a parity error
     - injection testbench, now an extra bench of both configurations
   * - seed 6, 95
     - the link side leaves CLOSED without the acknowledge or a ready core side
     - no check of when the flush may fall
     - every run, from start-up: the flush falls only after a sampled acknowledge and 24 core
       cycles after the core reset
   * - seed 7, 4 and 19
     - a lane takes S1/S0 = alpha^10 or alpha^11 as correctable, or S0 = 0 with S1 != 0 as
       corrected
     - random two-device errors never reached those syndromes in the lanes concerned
     - ``poison``: directed two-symbol errors through every lane, with every ratio alpha^0 to
       alpha^254, S0 = 0 and S1 = 0
   * - seed 7, 20
     - the write queue reads at every core edge
     - the merge stage samples the row it asked for
     - clock-gate testbench (``rd_en`` and the read gate)

The survivors left after this run, with the reason that no port can show them under the
specification's inputs. Each reason comes from reading the mutated logic. Every one was also
run against the new testbench and survived, and none has a formal proof.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, number
     - Change
     - Why no port shows it
   * - seed 2, 3
     - ``fill_line3`` resets to all ones
     - it reloads from ``fill_line2`` at every edge and is used only with ``fill_valid3``,
       which resets and loads at the same edges
   * - seed 2, 107
     - the link side's state resets to CLOSING instead of CLOSED
     - the first edge out of reset moves CLOSING to CLOSED and reloads only reset values, so
       both designs are equal from then on
   * - ECO seed 2, 2
     - ``egress_idle`` stuck at 0 in the close condition
     - the close branch repeats with the pointers still, so it reloads zeros, and the ingress
       has already taken the lost-line count
   * - seed 3, 9
     - the read queue's poison bits lose their core reset
     - the egress reads a row only below the fill pointer, which passes a line only after both
       its rows were written since the queues opened
   * - seed 4, 21 and 99
     - ``burst_line`` written with bit 0 inverted, or loaded from an empty tag queue
     - every use of it is gated by ``burst_tagged``, and the ungated path reaches only the
       read-queue address pins while ``wr_en`` is low
   * - seed 5, 2 and 20
     - a bit of the read-queue port's reservation row stuck at 0, or reads not reserving it
     - the ready logic reads only the row's last bit, and the row's other bits reach only the
       table's ``empty`` output, which is read only when the table is empty in both designs,
       unless a link reset is shorter than the 32 cycles that the specification requires
   * - seed 5, 110 (ECO 111)
     - ``burst_line`` loses its core reset
     - as seed 4, 21
   * - seed 6, 28
     - ``s2_valid_q`` loses its core reset
     - it copies ``s1_valid_q``, which is zero from the first reset edge, so it is zero from
       the second, inside the 32-cycle reset
   * - seed 6, 93
     - ``read_input_busy[1]`` resets to all ones
     - the 21 bits shift out in 21 edges, and the ready bits first rise 25 edges after the
       reset ends
   * - seed 6, 107
     - ``wq_port_busy`` loses its core reset
     - its input is zero from the second reset edge, so it clears inside the 32-cycle reset

New checks
----------

The specification gained the rules that these tests check, in the interface document's
Resets, Code, Host link ingress, Scheduler port, Read queue and egress, Snapshot handshake and
BUSY, AHB-Lite and Test sections, and in the plan's clock-gate table.

* Resets. Monitors in every run check each output in its own domain's reset, in the first
  cycle after it and under the other queue domain's reset, the outputs without a reset value
  (which change only with their valid), and ID, STATUS and the counter registers through
  each reset. ``reset_core``, ``reset_link`` and ``registers`` end with a reset from idle
  with every counter nonzero, and ``reset_core`` also resets the core side while the link
  layer holds the flush acknowledge.
* Test mode. The new ``test_mode`` run holds ``clk_core``, ``clk_lnk`` and ``clk_fab`` low and
  runs lines both ways, with a failed device, and register accesses on ``test_clk`` alone. It
  checks at which ``test_clk`` edge each reset pin acts.
* Link and queues. ``lnk_in_ready`` is checked against the write queue's room both ways in
  every link cycle, and ``bad_slots`` names every read line twice.
* Decoder lanes. ``poison`` reads directed two-symbol errors through every lane on both
  subchannels.
* STATUS.BUSY. The old check expected BUSY in the read right after a command. A monitor now
  follows every CONTROL write and judges every STATUS and counter read by the handshake's
  timing, derived from the clock periods. It covers commands written while the core side is
  in reset, core resets that meet a command, and fabric resets. ``registers`` runs 18 command
  rounds with random gaps, back-to-back reads and AHB-Lite noise.
* Clock gates. A third testbench (``tb/chipkill_gate_tb.sv``) wraps the main one, counts the
  edges of every gated clock and the cycles in which a queue memory's ``wr_en`` or ``rd_en``
  is high, and fails on any where the plan's table says they must be quiet. It is an
  internal observation, so it is an extra bench and not part of the sign-off's own bench.
* ERROR response cut by a fabric reset (release 1.1). The response monitor now follows a
  transfer up to the edge at which the reset reaches the slave. A disallowed transfer whose
  address phase is on the bus as ``rst_fab_n`` falls gets one ERROR cycle and then
  ``ahb_hreadyout`` high with ``ahb_hresp`` low, and a reset in either ERROR cycle leaves both.
  The ERROR test now runs in the ``registers`` run of release 1.1's configuration, so that
  ``test_mode`` fits in its twelve runs.

Each new check failed on a bad input: the mutants above, the fault of the decoder's gate held
open (a ``[[fault]]`` of both configurations and ``make test_bench_gates``), and fault copies
of the RTL that were not kept (for the reset checks, the BUSY rule and the ERROR monitor, a
fabric reset that reaches the slave one edge early).

Bench time and coverage
-----------------------

The figures after come from ``make signoff`` on a clean clone of commit cbd1398, in which
release 1.0's configuration and the ECO's both gave SIGNOFF PASS, the project's checks
passed on both routed databases and the hand-off was written. Both routed DEFs are byte for
byte those of release 1.1 (md5 66150a99... and 8ee4374a...). The bench time is the sign-off's
sum over the runs of one configuration, taken while the probe draws ran beside it, so it
reads high.

=========================================== ================== ==================
Figure                                      before             after
=========================================== ================== ==================
runs, release 1.0 / ECO                     11 / 12            12 / 12
bench time, release 1.0 / ECO               10.9 s / 9.7 s     12.3 s / 15.3 s
lines covered, release 1.0 / ECO            99.39% / 99.40%    99.69% / 99.70%
branches covered, release 1.0 / ECO         98.46% / 98.51%    99.49% / 99.50%
official draw, all / control, both          29 of 30, 20 of 20 30 of 30, 20 of 20
official draw at a release (own bench)      29 of 30           29 of 30
=========================================== ================== ==================

The recorded bench figures did not move (workload 4,760 cycles, one DFI line and one link
flit per cycle, a six-cycle read-modify-write), so ``runs/signoff.csv`` was not recorded
again, and the record check passed on both configurations.

The lines and branches left are the counters' saturation (``error_counters.sv`` lines 76
and 77), which takes 65,535 events in one counter. The sign-off reads the same coverage
from the design's own bench alone, which is what binds at a release.

::

   make signoff
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels

CI (``make ci``, nine steps with the benches outside the sign-off now among them) passed
on a clean clone of commit cbd1398 in 8 minutes 16 seconds, with the probe draws running
beside it.

Not checked
-----------

* The survivors left have reasons, not proofs.
* The extra benches do not count at a release.
* The gates' opening with ``scan_en`` high is shown by the scan shift of the layout netlists,
  not by the clock-gate testbench.
* A fall of ``rst_fab_n`` in the second ERROR cycle with the next transfer's address phase on
  the bus is not run.
