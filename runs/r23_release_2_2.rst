r23: release 2.2, power recovery on the DDR5-8800 grade
=======================================================

Commit b04d8d9 was cloned afresh under ``/var/cache``, with ``build/`` a link to an empty
folder, and ``make signoff`` ran there with nothing else running. It rebuilt releases 1.0,
1.1, 2.0 and 2.1 and release 2.2's new layout from the sources to GDS, ran the project's own
checks and the whole sign-off of each of the five, and wrote the four hand-offs, in 50.5
minutes. That clone stood away from the locked files, so its five sign-offs found nothing to
compare for the lock. ``signoff run signoff/chipkill_slice_8800_lp.toml --release`` then ran on
the same build from a second clone of b04d8d9 beside the locked files, so the lock was compared
there (6.5 minutes).

::

   SIGNOFF PASS chipkill_slice: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS chipkill_slice_8800-eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS chipkill_slice_8800_lp: 31 passed; not applicable: lock, antenna, levels

With the release bars, on release 2.2's layout, where the extra benches do not count and
nothing may be pending:

::

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): ... test_enable inverted at pin SE of
                 u_chipkill_decoder.g_sub[1].u_correct_gate.u_icg
   PASS  power        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=41.686 ... setup_slack_ns=0.027772 hold_slack_ns=0.009659
   SIGNOFF PASS chipkill_slice_8800_lp: 32 passed; not applicable: antenna, levels

The one survivor of the official draw at the release bars holds the stage 3 gate of
subchannel 1 open, which no port shows (29 of 30 against the bar of 26). Release 2.2's gate
bench catches it, but the release bars count the design's own bench alone, as for the
write-queue read gate of releases 1.1 to 2.1.

The project's own checks passed on all five routed databases (122 pass lines and no FAIL line
in the log), and the routed DEFs came out byte for byte:

======= ================================ =============================
Release md5 of the routed DEF            As
======= ================================ =============================
1.0     66150a99aa97dec1fed53b9c5b2f7662 released (run r07)
1.1     8ee4374a710f7f925248909631ba4d4b released (run r09)
2.0     ad5c29a9d9dd770e96850309b95f936b released (run r15)
2.1     71c7dda10c686cd7905fb79324beb822 released (run r19)
2.2     876d06f7e33ae5cfc8a048d2d039ff03 in run r21
======= ================================ =============================

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of the same commit in 13 min
55 s, with an empty HOME: 24 steps passed and none failed.

Release 2.2 is named by commit b04d8d9. Its figures are run r21's, since the routed DEF is the
same.
