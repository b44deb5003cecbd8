r09: release 1.1
================

A fresh clone of commit 3061809, with nothing built, ran ``make signoff``: release 1.0's
layout from synthesis to GDS, the project's checks on it and its sign-off, then the ECO, the
same checks on the ECO database, the ECO's sign-off and the hand-off from the ECO database.
The sign-off with the release bars then ran on the ECO configuration
(``signoff run signoff/chipkill_slice_eco.toml --release``).
Nothing is in ``signoff/pending``.

::

   make signoff
   SIGNOFF PASS chipkill_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels

   signoff run signoff/chipkill_slice_eco.toml --release
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS chipkill_slice-eco: 32 passed; not applicable: antenna, levels

The clone's routed DEF of release 1.0 and its ECO DEF are byte for byte those of the working
builds of r06 and r08, so the figures of r08 hold for the release: setup +54.2 ps (func,
SS), hold +8.6 ps (FF), TT hold +18.8 ps in the sign-off and +19.4 ps in the own check,
IR drop 0.74%, power 41.856 mW, and the frozen figures of 20 cells added, 1 removed, none
moved and 42 nets rerouted. The recorded figures of both configurations lie within their
bounds (record 19 of 19 each).
The project's own checks passed on both routed databases, and the hand-off's checks passed
on the ECO database.

``make signoff`` took 22.5 minutes on 8 threads and the release run 9 minutes.

Not checked
-----------

* The DRC deck ran on the same windows as in every run; the 19,592 stock markers are not
  judged.
* Antenna does not apply, since the kit has no antenna rules, and levels does not apply,
  since the block holds no hardened block.
* The release bars ran on the ECO configuration only; release 1.0's configuration had its
  release run in r07, and passed again here in ``make signoff``.
