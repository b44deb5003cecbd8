r11: the testbench at the DDR5-8800 grade's clocks
==================================================

The next release is a DDR5-8800 grade of the same block, with ``clk_core`` and ``clk_lnk`` at
0.909 ns, and its sign-off will run this testbench unchanged. Release 1.1's testbench failed
one run at that period. This run found the cause, tied every case of the testbench to the
clock edges and events that it needs, and ran every bench of both configurations at the
grade's period pairs. Only tests, the specification's text, the plan and the make targets
changed. The RTL, the constraints, the flow and both routed layouts are those of release 1.1.

"Before" is the testbench of commit b88dbb2 (run r10), "after" that of commit 7f5f97d.

Cause of the failure
--------------------

The ``reset_core`` run at 0.909 ns (commit b88dbb2, with ``+period_ns=0.909
+link_period_ns=0.909``) ended with::

   bench 3555.710 ns: lines completed after core resets: 0 with a poisoned second flit, 3 with their own
   BENCH ERROR at 3555.710 ns: bench: no line was completed with a poisoned second flit

The specification says that a line whose first flit the egress has offered when the link side
closes is completed, with its own second flit if that flit is already on the port and with a
poisoned all-zero flit otherwise. We printed the egress state at each close of the run. At
1.0 ns the poisoned flit came from the run's last core reset, the one meant to cut no line,
which found the first flit of a line held on the port (``egress_half`` 0, ``lnk_out_valid``
1). At 0.909 ns (0.910 ns as the old clock generator applied it) the same reset found the
egress stopped between the two flits of a line, so the second flit was already offered and
went out unchanged::

   1.000 ns   bench 3413.920 ns: DBG close: egress_half 0 valid 1
              bench 3445.920 ns: DBG poisoned (closing)
   0.909 ns   bench 2982.035 ns: DBG close: egress_half 1 valid 1
              bench 3010.245 ns: DBG kept

Where the egress stopped was set by when ``egress_ready_percent`` dropped to 0, which was a
count of core cycles after a phase that depends on the link side. The case named in the
testbench, "a core reset right after the first flit of a line transferred", always kept the
second flit, because the egress offers it at the edge at which the first one transfers. Both
outcomes agree with the specification, so the RTL is not at fault. The egress's completion
logic was read as well: it loads the poisoned flit only when the output register is free and
a line is started, as the specification asks.

The testbench now builds both cases from events. One holds the second flit of a line on the
port, asserts the core reset at a core edge, and holds the flit for four link cycles after
``lnk_out_flush`` rises. The other holds the first flit of a line the same way. Each case has
its own assertion, and the old one, "no line was completed with a poisoned second flit",
stays.

The hold after the close is new. Before it, the bench took the held flit in the first cycle
after the close, and with an egress that overwrote a held second flit with the completion
(the completion no longer waiting for a free output register) all twelve runs of release
1.1's bench passed at 1.0 ns. Such an egress now fails ``reset_core`` with "egress flit
changed before it transferred" at 1.0 and 0.909 ns.

Other cases tied to the periods
-------------------------------

A reading of the whole testbench (both extra benches and release 1.1's patch included) and a
sweep of the old bench over 324 period pairs found these. The old clock generator rounded
each half period to the picosecond, so 0.909 ns ran as 0.910 ns; with exact periods the old
bench also failed at 0.909/0.909 for the first reason below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Where
     - What depended on the periods
     - Now
   * - every counter check
     - a snapshot taken while slots were in flight, so a count could land between the core's
       copy and the register reads (``counter at 0x04c reads 0, expected 8`` at 0.909/0.909)
     - new slots wait, and those in flight and the bursts with no slot finish, before the
       snapshot; the comparison is unchanged
   * - the first-flit case
     - the core reset 0.2 ns after a link edge, so it could fall within 50 ps after a core edge
       (``dfi_wrdata_en[1] high in cycle 2810 with no write due`` at 0.95/0.909)
     - the reset falls after a core edge
   * - every reset pin
     - a pin could move in the same time step as another domain's edge or its monitor, where
       the order of events decided the outcome (``sch_ready_* 111111 at the clk_core edge
       2859 after rst_lnk_n fell`` at 0.909/0.88)
     - a pin moves about 0.3 ns after an edge of its own clock, a few picoseconds away from any
       such instant
   * - the flush monitor after a core reset
     - bounded in link edges, though the core side holds the port for 24 core cycles (every
       run failed where the link is much slower than the core)
     - bounded in core edges
   * - poisoned reads under a link reset
     - counted when the burst is driven, while the core side writes no row from the fifth
       core edge after ``rst_lnk_n`` falls (the fourth in test mode)
     - counted as each row is written, against that edge
   * - CONTROL written while BUSY (``registers``)
     - other masters' random transfers could delay the second write past BUSY
     - no other master between the two writes
   * - the core reset from idle, the link reset from idle
     - held for a count of their own cycles while the fabric side read registers in them
     - held until the fabric side is done
   * - the joint core and link reset
     - the link held 40 core cycles and two link cycles, less than 32 of its own at some pairs
     - each held for its own count of cycles
   * - every error value corrected (``devices``)
     - the values drawn depend on how the clocks interleave
     - reads go on until every value is seen
   * - the stall with the write queue full (``backpressure``)
     - core cycles counted for link-side transfers
     - link cycles, and the waiting flit's transfer
   * - the drain
     - eight core cycles for the drain pointer to cross
     - waits for it, with a bound
   * - the decoder's STATUS.BUSY monitor
     - a core reset judged taken four core periods after its fall, in ns
     - four core edges
   * - the clock-gate bench
     - the counter gate's window was six fabric cycles, which holds only for core periods
       below about 1.67 ns
     - two fabric cycles beyond the specification's bound on M
   * - release 1.1: CONTROL written while BUSY
     - the third write's data phase ended at W + 6, inside BUSY only while N is 6 or more
     - the third write goes ahead of the STATUS read, inside BUSY for every N (5 at least)
   * - release 1.1: the cancelled address phase
     - other masters' random transfers could leave ours off the bus in every ERROR cycle
     - rounds go on until one is cancelled, at most 12

The specification now gives M and N at 0.909 ns as well (M = 3 or 4, N = 5 to 7).

Release 1.1's check left open in run r10 is added: a fall of ``rst_fab_n`` in the second
cycle of an ERROR response, with the next transfer's address phase on the bus. The response
ends whole, the next transfer is taken at the next edge, its own ERROR response is cut after
the first cycle, and an allowed one ends as the reset reaches the slave. It runs three times
in ``registers +errors`` and passes.

Runs against period pairs
-------------------------

``make bench_periods CORE_NS=c LINK_NS=l`` runs every run of the design's bench (12), of the
clock-gate bench (2) and of the injection bench (1), on release 1.0's RTL and on release
1.1's patched copy, in the project's simulator. ``make bench_speed_grade`` runs the five pairs.
A run's own link period (the ``reorder`` run's 1.007 ns) gives way to the pair's.

==================== =============================== ===========
Pair (core/link, ns) Before (b88dbb2)                After
==================== =============================== ===========
1.0/1.0              15 of 15 pass, both configs     all pass
0.909/0.909          ``reset_core`` fails, both      all pass
0.909/0.915          ``reset_core`` fails, both      all pass
0.909/1.0            ``reset_core`` fails, both      all pass
1.0/0.909            15 of 15 pass, both configs     all pass
==================== =============================== ===========

"Before" ran at 0.910 ns where 0.909 was asked, as its clock generator gave. At exact periods
the audit saw the old bench also fail ``reset_core`` at 1.0/0.909, with the same message.

Beyond the grade, the after bench ran at every pair of 0.80, 0.85, 0.88, 0.90, 0.909, 0.92,
0.937, 0.95, 0.97, 1.0, 1.013, 1.05 and 1.1 ns (169 pairs): all 5,070 runs of both
configurations and the three benches pass. The old bench, with the exact clock generator
only, failed 123 of the 2,028 runs of release 1.0's design bench over the same pairs.

The sign-off runs the bench in Verilator. Its builds of the bench and coverage checks at
commit 7f5f97d ran all fifteen runs of both configurations at the five pairs, and all 150
pass.

Bench time, coverage and survivors
----------------------------------

Bench time is the sign-off's ``rtl_simulation_s``, which depends on the load of the machine.
Before was measured beside an earlier build of this run's testbench, four sign-off runs at
once (17.5 s and 17.2 s after). After is the final testbench, beside the mutant draws.
Coverage is the sign-off's, and before is run r10's. Survivors are those of draws 2 to 7
together, before from run r10, after from ``signoff run CONFIG --only mutants --seed N`` with
its own ``--out`` on commit 7f5f97d; the official draws ran in ``make signoff``.

=========================== ================ ================ ================ ================
Figure                      1.0 before       1.0 after        ECO before       ECO after
=========================== ================ ================ ================ ================
bench time                  13.8 s           12.6 s           12.8 s           15.6 s
line coverage               99.69%           99.69%           99.70%           99.70%
branch coverage             99.49%           99.49%           99.50%           99.50%
survivors, seeds 2 to 7     11               11               10               10
survivors, official draw    0                0          0                0
=========================== ================ ================ ================ ================

Each of draws 2 to 7 has the same survivors as in run r10, mutant for mutant, so the reasons
that run r10 gives still stand.

Two survivors came back
-----------------------

A first pass of draws 2 to 7 on the new testbench left two mutants that release 1.1's
testbench had caught, in both configurations:

* seed 2, number 18: bit 1 of the egress's flit occupancy inverted. The egress then keeps a
  single flit in flight and sends one flit in three link cycles. The old bench caught it only
  through the case assertion that this run found tied to the periods, since the slower egress
  moved where it stopped. No run checked the throughput figures, which the workload run only
  printed (``FIGURE link_flits_per_cycle 0.3330``). The workload run now fails when either
  figure is below 1.0 at equal core and link periods; where they differ, the figures are only
  reported.
* seed 7, number 100: ``state_next == OPEN`` stuck at 1 in the credit logic of the ingress,
  so a credit due at the edge at which the link side closes goes out with ``lnk_out_flush``
  high. The old first core reset of ``reset_core`` closed the link side with a credit due by
  the timing of its traffic. ``reset_core`` now resets the core while the link side returns
  its 64 credits after the queues reopen, so a credit is due at the close at any period pair,
  and the first core reset waits for credits in a row before it falls.

Checks seen to fail
-------------------

Each new assertion was run once against a testbench or RTL that skips or breaks its case, at
1.0 and 0.909 ns:

* no hold of the first flit: ``bench: no first flit held on the port`` and ``bench: the line
  held at its first flit was not completed with a poisoned second flit``
* no hold of the second flit: ``bench: the line cut after its first flit did not keep its
  second``
* the egress's completion not waiting for a free output register (RTL): ``egress flit changed
  before it transferred``
* release 1.1, the reset placed in the first ERROR cycle instead: ``bench: 0 ERROR responses cut
  after the first cycle behind a reset in the second ERROR cycle, 1 expected``
* the old clock generator (``tests/faults/clock_half_period.patch``): ``make
  test_bench_periods`` sees ``core period 910 ps`` where 909 ps was asked
* the occupancy mutant above, in RTL: ``0.6665 DFI lines per core cycle and 0.3330 link flits
  per cycle under balanced load, 1.0 expected`` at 1.0/1.0 and 0.909/0.909
* the credit mutant above, in RTL: ``lnk_in_credit while lnk_out_flush is high`` at nine
  pairs from 0.8/1.1 to 1.1/0.8

Sign-off
--------

A clean clone of commit 7f5f97d ran ``make signoff`` in 25 minutes 40 seconds. Both routed
DEFs are release 1.1's, byte for byte (md5 66150a99aa97dec1fed53b9c5b2f7662 for release 1.0's
and 8ee4374a710f7f925248909631ba4d4b for the ECO's)::

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels

The official draws catch 30 of 30 and 20 of 20 in both configurations. Number 15, the
write-queue read gate's enable stuck at 1, is caught by the clock-gate testbench alone, so
with the release bars the draw stays at 29 of 30, as in run r10.

CI (``make ci``, nine steps, with the speed grade's pairs now among the benches outside the
sign-off) passed on a clean clone of commit a497e70 in 8 minutes 26 seconds.

Not run or not checked
----------------------

* The period sweep ran in the project's simulator. Verilator ran the five pairs of the grade
  only.
* The new-grade sign-off itself (a configuration with the 0.909 ns clocks) was not written or
  run; this job changes tests only.
* A survivor count says which mutants no run catches, not why; the reasons given for the
  remaining survivors come from reading the logic, as in run r10.
* The "clear cut by the fabric reset" case of ``registers`` ends "cleared" at every pair run,
  so its "kept" branch is still never reached.
* The case of a write slot offered in the cycle in which the line's second flit is written
  moves by a core cycle with the phase of the two clocks. Its outcome has two cycles of
  margin either way, and it was left as it is.
