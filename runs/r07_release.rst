r07: release 1.0
================

A fresh clone of commit c840d38, with nothing built, ran ``make signoff`` from synthesis to the
hand-off, and then the sign-off with the release bars on the same database
(``signoff run signoff/chipkill_slice.toml --release``).
Nothing is in ``signoff/pending``.

::

   make signoff
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels

   signoff run --release
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels

The routed DEF of the clone is byte for byte the one of r06, so every figure of r06 holds
for the release: setup +54.4 ps (func, SS), hold +8.6 ps (FF), TT hold +18.8 ps, IR drop
0.74%, power 41.85 mW, die area 17,289.0 um2 against the goal of at most 17,290 um2.
The recorded figures lie within their bounds (record 19 of 19).
The project's own checks passed on the clone's routed database, the routed floorplan check
among them, and the hand-off's timing table is the same as in r06.

The whole run took 19 minutes on 8 threads.
The release is named by its commit, c840d38. A tag ``v1.0`` was made on it here, but tags do
not reach the landed history, so no document relies on one.

Not checked
-----------

* The DRC deck ran on 38 of the die's 187 windows, as in every run; the 19,592 markers of the
  12 rules that stock blocks break too are not judged.
* Frozen does not apply, since the configuration freezes nothing, antenna does not apply,
  since the kit has no antenna rules, and levels does not apply, since the block holds no
  hardened block.
