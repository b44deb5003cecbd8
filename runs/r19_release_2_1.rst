r19: release 2.1, the metal-only ECO on release 2.0
===================================================

Commit d22a787 was cloned afresh next to the locked files, with ``build/`` a link to an empty
folder, and ``make signoff`` ran there. It rebuilt releases 1.0, 1.1 and 2.0 from the sources
to GDS, applied release 2.1's ECO to release 2.0's routed database, ran the project's own
checks and the whole sign-off of each of the four, and wrote the three hand-offs, in about 55
minutes. Then ``signoff run signoff/chipkill_slice_8800_eco.toml --release`` ran on release
2.1's layout in the same clone (about 8 minutes).

A first attempt of the same clone stopped in release 1.0's sign-off, which the kernel killed
for memory while mutant draws of run r18 ran beside it. The build folder was emptied and
``make signoff`` started again from the clean clone, with nothing else running; the figures
below are that second run's.

::

   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800-eco: 32 passed; not applicable: antenna, levels

With the release bars, on release 2.1's layout, where the extra benches do not count and
nothing may be pending:

::

   PASS  frozen       17 of 17 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): ... u_slice_control.wq_rd_en stuck at 1 at pin ENA of
                 u_write_queue.u_rd_gate.u_icg
   PASS  goals        13 of 13 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice_8800-eco: 32 passed; not applicable: antenna, levels

The one survivor of the official draw at the release bars is the write-queue read port's gate
held open, as in releases 1.1 and 2.0 (29 of 30 against the bar of 26).

The routed DEFs came out byte for byte as before:

====================== ======================================== ========================
Layout                 md5 of the routed DEF                    Same as
====================== ======================================== ========================
release 1.0            66150a99aa97dec1fed53b9c5b2f7662         release 1.0 (run r07)
release 1.1            8ee4374a710f7f925248909631ba4d4b         release 1.1 (run r09)
release 2.0            ad5c29a9d9dd770e96850309b95f936b         release 2.0 (run r15)
release 2.1            71c7dda10c686cd7905fb79324beb822         run r17
====================== ======================================== ========================

Every figure of release 2.1's sign-off equals run r17's, and the ``record`` check passed
against the rows that run r17 wrote. The project's own checks passed on all four routed
databases: scan shift through all 16 chains, the four-state simulation, equivalence with the
RTL of each, TT hold in every mode (+19.4 ps for releases 1.0 and 1.1, +11.6 ps for 2.0 and
2.1), the hold-cell and SLVT shares, utilization and aspect, the clock trees, and the
floorplan with the keep-out. The standalone SDCs of the three hand-offs read back as their
sources and timed in a fresh session within the differences that ``timing_check.txt``
explains. Release 2.1 is named by commit d22a787.

Nothing is pending. What was not run: the extra mutant draws on release 2.0's configuration,
the short fabric reset of design review row 40, and any other phase of the clocks than the two
that the testbench's rounds use.
