r18: mutant draws on release 2.1
================================

The official draw of ``signoff/chipkill_slice_8800_eco.toml`` ran in run r17, and the six extra
draws ran as ``signoff run signoff/chipkill_slice_8800_eco.toml --only mutants --seed N``
(seeds 2 to 7), each with its own ``--out``, on commit d257706's sources: release 2.1's patched
RTL and its testbench at the grade's clocks. The RTL and testbench were not changed after
these draws, so the release's sources draw the same mutants.

=========== ================== ================== =================== ===================
Draw        All, caught        Control, caught    All, own bench      Control, own bench
=========== ================== ================== =================== ===================
official    30 of 30           20 of 20           96.7%               100%
seed 2      28 of 30           19 of 20           86.7%               95.0%
seed 3      29 of 30           20 of 20           96.7%               95.0%
seed 4      29 of 30           19 of 20           93.3%               95.0%
seed 5      28 of 30           20 of 20           93.3%               100%
seed 6      29 of 30           20 of 20           93.3%               100%
seed 7      30 of 30           20 of 20           96.7%               100%
=========== ================== ================== =================== ===================

"Caught" counts every bench of the configuration, and the last two columns the design's own
bench alone, which is what binds at a release. Every draw passes both bars. Mutants that a
proof showed to change no output, or that the sign-off set aside by rule, were redrawn and are
not counted.

Survivors
---------

The six draws leave nine survivors, and none lies in ``ahb_registers``, the unit that release
2.1 changes. Every mutant drawn in ``ahb_registers`` was caught, among them ``!busy`` inverted
in the start of a command (seed 2), ``!start`` inverted in the refusal (seed 4), the value
after ``ahb_hresp``'s reset inverted (seed 3), and ``snapshot_req`` or ``ack`` inverted in BUSY
and in the copy (seed 3).

======== ======== ==========================================================================
Seed     Number   Change, and the reason in run r10
======== ======== ==========================================================================
2        2        ``egress_idle`` stuck at 0 in the close condition
2        4        ``fill_line3`` resets to all ones
2        107      the link side's state resets to CLOSING instead of CLOSED
3        9        the read queue's poison bits lose their core reset
4        22, 99   ``burst_line`` written with bit 0 inverted, or loaded from an empty tag queue
5        2, 20    a bit of the read-queue port's reservation row stuck at 0, or reads not
                  reserving it
6        28       ``s2_valid_q`` loses its core reset
======== ======== ==========================================================================

These are survivors of run r10's list, with the numbers that the patched ``ahb_registers``
shifts, and run r10 gives why no port shows each. Release 1.1's configuration left ten in the
same seeds (run r11). The one that is missing here, ``burst_line`` losing its core reset (seed
5, control), is not in this draw, since the control draw of the patched RTL picks other
mutants. None of the
survivors lies in the changed logic, so no test was added.
