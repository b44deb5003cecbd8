r33: make signoff with release 4.0's first full pass
====================================================

A clean clone of commit f8c5ff3, beside the locked files, ran ``make signoff`` with 8 threads
in 102 min. It builds the seven released layouts and release 4.0's first full pass from the
committed files, runs the project's own checks on each routed database and the whole sign-off
of each configuration, and ends with the six hand-offs. Every step passed.

::

   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800-eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_compact_area: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS chipkill_slice_8800_deep: 31 passed; not applicable: frozen, antenna, levels

The routed DEFs:

===================================== ================================ =========================
Layout                                MD5                              Against its release
===================================== ================================ =========================
release 1.0 (``build/pnr/6_final``)   66150a99aa97dec1fed53b9c5b2f7662 equal
release 1.1 (``build/eco/pnr/7_eco``) 8ee4374a710f7f925248909631ba4d4b equal
release 2.0                           ad5c29a9d9dd770e96850309b95f936b equal
release 2.1                           71c7dda10c686cd7905fb79324beb822 equal
release 2.2                           876d06f7e33ae5cfc8a048d2d039ff03 equal
release 3.0                           200be1a6cccd5761829f514dc56f5207 equal
release 3.1                           462c52d09787a6f70ba5249e861641fa equal
release 4.0, first full pass          d1a9230b213176ab09ed9f36571bed4f equal to run r32's
===================================== ================================ =========================

The flow changes of this work (the memory named by ``MACRO``, and the scan stitch that keeps a
synchronizer's first stage off the end of every clock branch) leave the released layouts as
they were. Release 4.0's layout is run r32's in the frozen outline.

Release 4.0's sign-off
----------------------

Its figures are run r32's, and its record check, which compares them with the rows that run
r32 wrote, now passed. The testbench of commit f8c5ff3 adds the ``read_order`` run, so the
function checks changed:

==================================== ======================== ========================
Figure                               run r32                  run r33
==================================== ======================== ========================
official draw, all mutants           28 of 30                 29 of 30
by the design's own bench alone      26 of 30 (86.7%)         27 of 30 (90.0%)
official draw, control mutants       20 of 20                 20 of 20
by the design's own bench alone      19 of 20 (95.0%)         19 of 20 (95.0%)
line and branch coverage             99.71% and 99.07%        99.71% and 99.07%
==================================== ======================== ========================

Survivor 27 of run r32 is now caught. Survivor 3, the error counters' gate held open, changes
no port. Only the gate bench's unit rules (``make deep_bench_power_gates``) see it, outside the
sign-off, as in release 2.2.

Not checked here
----------------

``signoff run --release`` was not run on release 4.0, since it is not a release. The hand-offs
are the six released ones, and release 4.0 has none yet.
