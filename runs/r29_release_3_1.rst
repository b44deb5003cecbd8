r29: release 3.1, area recovery
===============================

Commit 0e73821 was cloned afresh beside the locked files, with ``build/`` a link to an empty
folder under ``/var/cache``, and ``make signoff`` ran there with nothing else running. It
rebuilt releases 1.0 to 3.0 and release 3.1's layout from the sources to GDS, ran the project's
own checks and the whole sign-off of each of the seven, the tests of the utilization windows of
releases 3.0 and 3.1, and the six hand-offs. The first attempt stopped at release 2.0's
sign-off, whose fault check could not copy the project for want of disk space (``No space left
on device``, after releases 1.0 and 1.1 had passed). Old build folders were deleted, and
``make signoff`` ran again in the same clone, from its built stages, in 66.4 minutes. ``signoff
run signoff/chipkill_slice_8800_compact_area.toml --release`` then ran on the same build
(6.3 minutes). The clone stood beside the locked files, so every sign-off compared the lock.

::

   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_compact_area: 32 passed; not applicable: antenna, levels

With the release bars, on release 3.1's layout, where the extra benches do not count and
nothing may be pending:

::

   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught; control: 20 of 20 caught
           note: survivor 8 (all): ... test_enable inverted at pin SE of
                 u_chipkill_decoder.g_sub[1].u_correct_gate.u_icg
   PASS  power        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=4705.4 ... power_mw=40.663 ... setup_slack_ns=0.023737 hold_slack_ns=0.003358
   SIGNOFF PASS chipkill_slice_8800_compact_area: 32 passed; not applicable: antenna, levels

The one survivor at the release bars is release 2.2's, as in release 3.0: the stage 3 gate of
subchannel 1 held open, which no port shows, and which release 2.2's gate bench catches
outside the release bars.

The project's own checks passed on all seven routed databases. The log has 178 pass lines and
four FAIL lines, from ``make test_compact_utilization`` and ``make test_area_utilization``,
whose checks must reject a layout outside each window, and did. The routed DEFs came out byte
for byte:

======= ================================ =============================
Release md5 of the routed DEF            As
======= ================================ =============================
1.0     66150a99aa97dec1fed53b9c5b2f7662 released (run r07)
1.1     8ee4374a710f7f925248909631ba4d4b released (run r09)
2.0     ad5c29a9d9dd770e96850309b95f936b released (run r15)
2.1     71c7dda10c686cd7905fb79324beb822 released (run r19)
2.2     876d06f7e33ae5cfc8a048d2d039ff03 released (run r23)
3.0     200be1a6cccd5761829f514dc56f5207 released (run r26)
3.1     462c52d09787a6f70ba5249e861641fa in run r28
======= ================================ =============================

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of the same commit in
15 min 6 s, with an empty HOME: 34 steps passed and none failed.
