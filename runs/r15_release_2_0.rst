r15: release 2.0, the DDR5-8800 grade
=====================================

Commit e843642 was cloned afresh next to the locked files, with ``build/`` a link to an empty
folder, and ``make signoff`` ran there. It rebuilt releases 1.0 and 1.1 and the grade from the
sources to GDS, ran the project's own checks and the whole sign-off of each, and wrote both
hand-offs, in 36 minutes 48 seconds. Then ``signoff run signoff/chipkill_slice_8800.toml
--release`` ran on the grade's layout in the same clone.

::

   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels

With the release bars, on the grade's layout (9 minutes 22 seconds), where the extra benches do
not count and nothing may be pending:

::

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): ... u_slice_control.wq_rd_en stuck at 1 at pin ENA of
                 u_write_queue.u_rd_gate.u_icg
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels

The one survivor of the official draw at the release bars is the write-queue read port's gate
held open, the same as release 1.1's, which changes no port and which only the clock-gate
testbench catches (29 of 30 against the bar of 26).

The routed DEFs came out byte for byte as before:

====================== ======================================== ========================
Layout                 md5 of the routed DEF                    Same as
====================== ======================================== ========================
release 1.0            66150a99aa97dec1fed53b9c5b2f7662         release 1.0 (run r07)
release 1.1            8ee4374a710f7f925248909631ba4d4b         release 1.1 (run r09)
DDR5-8800 grade        ad5c29a9d9dd770e96850309b95f936b         run r14
====================== ======================================== ========================

Every figure of the grade's sign-off equals run r14's but the bench's simulation time, and
the ``record`` check passed against the rows that run r14 wrote. The project's own checks
passed on all three routed databases: scan shift through all 16 chains, the four-state
simulation, equivalence with the RTL of each, TT hold in every mode, the hold-cell and SLVT
shares, utilization and aspect, the clock trees, and the floorplan with the keep-out. The
standalone SDCs of both hand-offs read back as their sources and timed in a fresh session
within the differences that ``timing_check.txt`` explains. Release 2.0 is named by commit
e843642.

Nothing is pending. What was not run: the six extra mutant draws on the grade's
configuration, and any metal-only fix with the spare cells.
