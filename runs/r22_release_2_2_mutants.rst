r22: mutant draws on release 2.2
================================

The official draw of ``signoff/chipkill_slice_8800_lp.toml`` ran with its coverage check as
``signoff run ... --only coverage,mutants`` on commit 04e02b5, and the six extra draws as
``signoff run ... --only mutants --seed N`` (seeds 2 to 7), each with its own ``--out``, on
commit 22b65a5. Both commits hold release 2.2's RTL as laid out in run r21, and the draws count
every bench of the configuration, release 2.2's gate bench among them, built on the gate cells
alone (without ``CHIPKILL_POWER_GATE_UNITS``).

=========== ================== ================== =================== ===================
Draw        All, caught        Control, caught    All, own bench      Control, own bench
=========== ================== ================== =================== ===================
official    30 of 30           20 of 20           96.7%               100%
seed 2      28 of 30           19 of 20           86.7%               95.0%
seed 3      30 of 30           20 of 20           100%                95.0%
seed 4      29 of 30           19 of 20           96.7%               95.0%
seed 5      28 of 30           20 of 20           93.3%               100%
seed 6      29 of 30           20 of 20           93.3%               95.0%
seed 7      30 of 30           20 of 20           96.7%               85.0%
=========== ================== ================== =================== ===================

Every draw passes both bars, with the design's own bench alone as well. Mutants that a proof
showed to change no output, or that the sign-off set aside by rule, were redrawn and are not
counted.

Survivors in the new logic
--------------------------

Two survivors of a first set of draws lay in release 2.2's logic, and both held a gate open,
which no port shows:

* official draw, ``scan_en`` inverted at the test enable of ``g_sub[1].u_correct_gate``, so
  the stage 3 gate of subchannel 1 opened at every edge. The gate bench caught it once the
  sign-off ran it (commit 04e02b5).
* seeds 3 and 7 (control), ``!wr_rst_n`` inverted in the enable of a poison group's gate, so the
  gate opened at every edge outside reset and stayed shut in reset. The poison bits are never
  read before they are written, so the lost reset shows at no port either. The sign-off's
  build of the gate bench had no poison rule, since the unit is gone in the flattened design.
  It now judges each poison gate against the read queue's write port, whose enable is the
  write itself (commit 22b65a5). The mutant, put into a copy of the RTL by hand, fails both
  builds of the bench, and the draws above were run again with it.

Neither needed a change to the design.

Other survivors
---------------

=========== ======= ===========================================================================
Seed        Number  Change
=========== ======= ===========================================================================
2           2       ``egress_idle`` stuck at 0 in the close condition
2           4       ``fill_line3`` resets to all ones
2 (control) 110     the link side's state resets to CLOSING instead of CLOSED
4           22, 99  ``burst_line`` written with bit 0 inverted, or loaded from an empty tag queue
5           2, 21   a bit of the read-queue port's reservation row stuck at 0, or reads not
                    reserving it
6           28      ``s2_valid_q`` loses its core reset
=========== ======= ===========================================================================

These are the survivors of run r18 on release 2.1 in the same seeds, in logic that release 2.2
does not change, and run r10 gives why no port shows each. Release 2.1's seed 3 survivor (the
read queue's poison bits losing their core reset) is not drawn here, since the poison bits now
sit in four groups.
