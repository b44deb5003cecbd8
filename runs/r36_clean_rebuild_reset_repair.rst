r36: the reset repair's layouts rebuilt from a clean clone
==========================================================

A clean clone of commit 2f8391a beside the locked files ran ``make area mended deep`` with an
empty HOME and then ``make mended_signoff_run``. ``make signoff`` as a whole was not run.

======================================== ================================ ===============
Layout                                   md5 of the routed DEF            Same as
======================================== ================================ ===============
release 3.1 (``7_recover.def``)          462c52d09787a6f70ba5249e861641fa release run r29
release 3.1 mended (``7_recover.def``)   eaeeca0f4cae0048236342d335c973be run r34
release 4.0 (``6_final.def``)            6596ca312799d44781b85ecd5cf1a5c1 run r35
======================================== ================================ ===============

::

   PASS  lock         2 of 2 items passed
   OPEN  goals        9 of 10 items passed
         fail cell_area_um2: 4739.9 (at most 4716) [open: ...]
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN chipkill_slice_8800_compact_area-mended (not signed off): 31 passed; open: goals;
     not applicable: antenna, levels

The sign-off's record check compared the clean build's figures with the rows that run r34 wrote,
and all 19 are within their bounds. Release 4.0's sign-off was not repeated on the clone, since
its routed DEF is the one that run r35 signed off.
