r37: the counter handshake's fabric-reset decision through a synchronizer, both layouts again
=============================================================================================

The reset repair sampled ``snapshot_live`` (``clk_fab``, cleared by the fabric reset) in one
plain ``clk_core`` flip-flop, ``carry``, as the core side took the request, and ``carry`` drove
the clear select of the 160 counter flip-flops and both gates' enables at the next edge. Commit
13097d8 takes it through ``sync_cell`` (``u_live_sync``) instead: its first stage samples the
level at the take, and the command is carried out at the second edge after the take, from the
synchronizer's output and the take delayed by two registers. The same change is in the mended
copy (``eco/reset_repair``) and in release 4.0's copy, whose patch was regenerated on it (context
lines only). Both layouts were then run again from synthesis with their own scripts, settings and
outlines, and signed off with ``--record``, on commit 13097d8.

Crossing check before and after
-------------------------------

Both configurations now list ``u_ahb_registers.snapshot_live`` under ``synchroniser``. With that
entry, ``signoff run ... --only crossings`` on the routed netlists of runs r34 (mended) and r35
(release 4.0), still in the build folder (DEF md5 eaeeca0f... and 6596ca31...), failed:

::

   FAIL  crossings    13 of 14 items passed
         fail synchroniser/u_ahb_registers.snapshot_live: u_ahb_registers.snapshot_live to
         u_error_counters.carry: stage 1 of 2 (u_error_counters.carry) must feed one flip-flop of
         its own clock and nothing else, and feeds u_error_counters.count[0][0],
         u_error_counters.count[0][10], u_error_counters.count[0][11] and 159 more

On the new layouts the whole sign-offs pass it (14 of 14 items; the item
``synchroniser/u_ahb_registers.snapshot_live`` reads "1 crossings" in both reports).

Benches
-------

* The sign-off's bench passes on both copies (18 of 18 items), with the fabric-reset cases of
  ``registers`` and ``test_mode``, which check that a command runs only if the core side takes
  its request no later than the fabric reset edge. The rule did not change.
* The gate benches with their unit rules pass: ``make mended_bench_power_gates`` (6 of 6 runs)
  and ``make deep_bench_power_gates`` (5 of 5). Their counter-gate rule follows ``carry``, which
  is now the AND of the delayed take and the synchronizer's output.
* Official mutant draw: mended 30 of 30 and 20 of 20 (29 of 30 and 20 of 20 by the design's own
  bench); release 4.0 29 of 30 and 20 of 20 (27 of 30 and 19 of 20 by its own bench), whose
  survivor is the error counters' gate held open, as in runs r33 and r35.
* Coverage: mended 99.71% lines and 99.07% branches, release 4.0 99.71% and 99.11%, the same
  uncovered lines as before (the counters' saturation and a read-queue branch).

Layouts
-------

Synthesis of the mended copy gives 6,617 registers (run r34: 6,614), 26,672 cells. Each layout
took under three minutes from synthesis to the routed DEF at eight threads.

::

   chipkill_slice_8800_compact_area-mended (build/mended/pnr/7_recover.def)
   PASS  slack        69 of 69 items passed
   PASS  crossings    14 of 14 items passed
   PASS  frozen       3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        9 of 10 items passed
         fail cell_area_um2: 4753.8 (at most 4716)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chipkill_slice_8800_compact_area-mended (not signed off): 30 passed; open: goals

   chipkill_slice_8800_deep (build/deep/pnr/6_final.def)
   PASS  slack        69 of 69 items passed
   PASS  crossings    14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS chipkill_slice_8800_deep: 30 passed; not applicable: frozen, antenna, levels, record

=========================================== ============== ============== ============== ==============
Figure                                      3.1 mended,    3.1 mended,    4.0, run r35   4.0, run r37
                                            run r34        run r37
=========================================== ============== ============== ============== ==============
setup, func SS (sign-off)                   +59.9 ps       +36.1 ps       +42.9 ps       +1.3 ps
hold, worst (sign-off, FF)                  +4.2 ps        +3.8 ps        +9.6 ps        +9.2 ps
hold at TT (own script)                     +3.5 ps        +8.8 ps        +13.0 ps       +17.5 ps
standard-cell area                          4,739.9 um2    4,753.8 um2    5,258.0 um2    5,339.2 um2
hold and delay cells (own script)           3.86%          3.50%          4.13%          4.42%
SLVT cells (own script)                     2.03%          2.62%          4.89%          1.57%
utilization (own script)                    65.65%         65.75%         53.26%         53.60%
power on the workload                       40.632 mW      40.903 mW      41.483 mW      41.574 mW
skew core, link, fabric (own script)        24.1, 32.9,    43.3, 25.5,    44.9, 15.5,    30.7, 9.0,
                                            7.7 ps         12.6 ps        10.4 ps        8.9 ps
insertion core, link, fabric (own script)   279.4, 267.9,  292.0, 271.0,  315.1, 320.2,  309.4, 296.8,
                                            264.0 ps       275.0 ps       317.3 ps       286.3 ps
port registers against the mean (sign-off)  22.3 ps        18.4 ps        15.7 ps        20.9 ps
static IR drop (sign-off)                   0.78%          0.79%          0.44%          0.54%
=========================================== ============== ============== ============== ==============

Mended layout
~~~~~~~~~~~~~

* The cell area misses release 3.1's goal by 37.8 um2 (run r34: 23.9). Against release 3.1 the
  netlist is 13.8 um2 larger (7,661.4 against 7,647.6 um2 with the memories, from synthesis) and
  the routed layout keeps 18.0 um2 more HB delay cells (162.5 against 144.5). ``signoff/pending``
  lists the goal with the new figure.
* ``make -k mended_checks`` passed the equivalence, hold (+8.8 ps at TT), hold-cell (3.50%), SLVT
  (2.62%), clock-tree and keep-out checks and failed the utilization window (65.75% against 63.5
  to 65.5%), as in run r34.
* Clock latency at SS against release 3.1's routed layout, both from ``scripts/clock_report.tcl``
  with the flow's extraction: register means 268.4, 268.7 and 271.7 ps (release 3.1: 268.1,
  272.2 and 269.1), port registers 269.1, 268.4 and 264.6 ps (270.3, 271.9 and 264.8). The
  latest ``clk_core`` register, a gated branch of the tag queue's storage behind
  ``u_slice_control.g_tags[1].u_tag_queue.u_storage_gate``, comes at 292.0 ps, so the core's
  insertion delay is 14.1 ps above release 3.0's 277.9 ps, where the specification wants it
  within 10 ps. The means and port registers, which the top level's budgets count from, are
  within 3.5 ps of release 3.1's.
* ``make mended_handoff`` passed: the fresh session's hold at FF is +4.6 ps in every mode (run
  r34: -0.6 ps in the test modes), the largest difference from the sign-off is 65.7 ps and each
  of the nine differences has its reason.

Release 4.0
~~~~~~~~~~~

* SIGNOFF PASS, but the setup margin fell from +42.9 to +1.3 ps. The worst path is a DFI read
  data input, ``dfi_rddata[364]`` to ``u_chipkill_decoder.g_input[1].data_q[44]``, which carries
  three hold cells (HB3, HB3, HB4, 274 ps at SS) for the input's 40 ps minimum delay at FF. The
  flow's own timing of the routed layout reads -9.5 ps there, with 80 such endpoints. Synthesis
  gave 29,024 cells against run r35's 28,752, and the layout 81.2 um2 more cell area.
* ``make -k deep_checks`` passed every check: equivalence, hold (+17.5 ps at TT), hold cells
  (4.42%), SLVT (1.57%), utilization (53.60%), clock tree and floorplan.

Clean rebuild
-------------

``make signoff`` on a clean clone of commit 4878926 beside the locked files, with an empty HOME,
gave SIGNOFF PASS for all eight configurations and SIGNOFF OPEN for the mended layout (cell area
only, its record check passed), and stopped, as it is meant to, on the mended layout's
utilization check after every other result was built. The seven released routed DEFs came out
byte for byte (66150a99..., 8ee4374a..., ad5c29a9..., 71c7dda1..., 876d06f7..., 200be1a6...,
462c52d0...), and so did this run's release 4.0 (99769166562a78ab12590eb0d5b6b498) and mended
(866ac429d6544a5272a5eda2a1325bfa) DEFs. The six extra mutant draws were not run on either copy.
