r26: release 3.0, the compact derivative
========================================

Commit 2355924 was cloned afresh beside the locked files, with ``build/`` a link to an empty
folder under ``/var/cache``, and ``make signoff`` ran there with nothing else running. It
rebuilt releases 1.0 to 2.2 and release 3.0's layout from the sources to GDS, ran the project's
own checks and the whole sign-off of each of the six, the test of release 3.0's utilization
window, and the five hand-offs, in 67.6 minutes. ``signoff run
signoff/chipkill_slice_8800_compact.toml --release`` then ran on the same build (6.5 minutes).
The clone stood beside the locked files, so every sign-off compared the lock.

::

   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_compact: 32 passed; not applicable: antenna, levels

With the release bars, on release 3.0's layout, where the extra benches do not count and
nothing may be pending:

::

   PASS  lock         3 of 3 items passed
   PASS  frozen       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): ... test_enable inverted at pin SE of
                 u_chipkill_decoder.g_sub[1].u_correct_gate.u_icg
   PASS  power        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=13883 ... power_mw=41.284 ... setup_slack_ns=0.031028 hold_slack_ns=0.007523
   SIGNOFF PASS chipkill_slice_8800_compact: 32 passed; not applicable: antenna, levels

The one survivor at the release bars is release 2.2's: the stage 3 gate of subchannel 1 held
open, which no port shows (29 of 30 against the bar of 26), and which release 2.2's gate bench
catches outside the release bars.

The project's own checks passed on all six routed databases. The log has 150 pass lines and
two FAIL lines, both from ``make test_compact_utilization``, whose check must reject release
2.2's routed layout against the derivative's window and release 3.0's against release 2.2's,
and did. Release 2.1's ECO stages ran once: the hand-off no longer runs them again. The routed
DEFs came out byte for byte:

======= ================================ =============================
Release md5 of the routed DEF            As
======= ================================ =============================
1.0     66150a99aa97dec1fed53b9c5b2f7662 released (run r07)
1.1     8ee4374a710f7f925248909631ba4d4b released (run r09)
2.0     ad5c29a9d9dd770e96850309b95f936b released (run r15)
2.1     71c7dda10c686cd7905fb79324beb822 released (run r19)
2.2     876d06f7e33ae5cfc8a048d2d039ff03 released (run r23)
3.0     200be1a6cccd5761829f514dc56f5207 in run r25
======= ================================ =============================

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of the same commit in 12 min
49 s, with an empty HOME: 29 steps passed and none failed.

Release 3.0 is named by commit 2355924. Its figures are run r25's, since the routed DEF is the
same.
