r38: an acknowledged counter command carried out across a core reset, both layouts again
========================================================================================

Run r37 moved the counter handshake's copy and clear to the second ``clk_core`` edge after the
take, while the acknowledge still rose at the take. The take's delay registers (``taken``) and
the live synchronizer (``u_live_sync``) took the core reset, so a core reset taken at the edge
after the take (T+1) cancelled the copy. The fabric side had already sampled the acknowledge
high at W+1, so at W+3 it loaded the snapshot register's earlier contents into the counter
registers and BUSY fell. Commit e11f705 takes the reset off ``u_live_sync`` and off
``taken[1]``; ``taken[0]`` keeps it, so a take at the reset edge itself starts nothing. The
command is then carried out at T+2 and its copy holds the cleared counters, which the interface
now states under Core reset alone. The same change is in the mended copy and in release 4.0's
copy (its RTL patch regenerated, line numbers only). Both layouts were run again from synthesis
with their own scripts, settings and outlines on commit c648743 and signed off with
``--record``.

Test before and after
---------------------

``snapshot_core_reset`` (commit c648743) takes a snapshot, counts more events, writes SNAPSHOT
or SNAPSHOT and CLEAR at a fabric edge W whose next ``clk_core`` edge comes 16 to 176 ps after
it, drops ``rst_core_n`` in the cycle that ends at T and checks that the core registers take the
reset at T+1, that BUSY falls while the core side is still in reset and that every counter
register then reads zero. After ``test_mode`` it runs two rounds on ``test_clk`` with the pin
falling after T. On the RTL of run r37 (``make test_snapshot_reset_bench``, which applies
``tests/faults/snapshot_copy_cancelled.patch`` to the mended copy) both runs fail, with 36 and
18 errors:

::

   BENCH ERROR at 1211.710 ns: snapshot at the core reset, round 0 (SNAPSHOT after SNAPSHOT):
   CORRECTED0 (0x040) reads 816 after BUSY fell, 0 expected, so the earlier snapshot was shown
   again (earlier snapshot 816, counters 1168 before the reset). A command acknowledged at the
   core edge just before the one at which the core registers take the reset must deliver the
   cleared counters

On the mended RTL both pass, and the sign-off's bench passes on both copies (18 of 18), where
the test runs after ``reset_core`` and after ``test_mode``. Release 2.2's RTL copies at the take
and passes the test, so it is not among the runs that ``make test_reset_repair_bench`` requires
to fail there.

Layouts
-------

Synthesis took the small change very differently in the two copies. The mended copy gave
27,028 cells (sign-off count; run r37: 26,672) and 7,703.9 um2 with the memories, 42.5 um2 more
than run r37's RTL, which we synthesized again beside it and which gave its old 7,661.4 um2. The
growth is in units that the change does not touch (the decoder +18.1 um2, the merge encoder
+22.7 um2), while ``u_error_counters`` stayed at 983 cells. Release 4.0's copy gave 28,821 cells
against 29,024.

::

   chipkill_slice_8800_compact_area-mended (build/mended/pnr/7_recover.def)
   PASS  slack        69 of 69 items passed
   PASS  crossings    14 of 14 items passed
   PASS  frozen       3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        9 of 10 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chipkill_slice_8800_compact_area-mended (not signed off): 30 passed; open: goals

   chipkill_slice_8800_deep (build/deep/pnr/6_final.def)
   PASS  slack        69 of 69 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS chipkill_slice_8800_deep: 30 passed; not applicable: frozen, antenna, levels, record

The goal that stays open is ``cell_area_um2: 4793.9 (at most 4716)``.

=========================================== ============== ============== ============== ==============
Figure                                      3.1 mended,    3.1 mended,    4.0, run r37   4.0, run r38
                                            run r37        run r38
=========================================== ============== ============== ============== ==============
setup, func SS (sign-off)                   +36.1 ps       +33.5 ps       +1.3 ps        +34.8 ps
hold, worst (sign-off, FF)                  +3.8 ps        +1.3 ps        +9.2 ps        +8.3 ps
hold at TT (own script)                     +8.8 ps        +9.7 ps        +17.5 ps       +16.7 ps
standard-cell area                          4,753.8 um2    4,793.9 um2    5,339.2 um2    5,250.5 um2
hold and delay cells (own script)           3.50%          3.57%          4.42%          3.72%
SLVT cells (own script)                     2.62%          2.50%          1.57%          1.62%
utilization (own script)                    65.75%         66.06%         53.60%         53.22%
power on the workload                       40.903 mW      40.781 mW      41.574 mW      41.430 mW
skew core, link, fabric (own script)        43.3, 25.5,    40.9, 28.7,    30.7, 9.0,     32.4, 10.2,
                                            12.6 ps        11.2 ps        8.9 ps         16.0 ps
insertion core, link, fabric (own script)   292.0, 271.0,  290.5, 267.1,  309.4, 296.8,  313.9, 295.2,
                                            275.0 ps       274.6 ps       286.3 ps       297.1 ps
port registers against the mean (sign-off)  18.4 ps        22.3 ps        20.9 ps        18.2 ps
static IR drop (sign-off)                   0.79%          0.78%          0.54%          0.86%
coverage, lines and branches (sign-off)     99.71, 99.07%  99.71, 99.07%  99.71, 99.11%  99.71, 99.11%
official draw, design's own bench           29/30, 20/20   29/30, 20/20   27/30, 19/20   27/30, 19/20
=========================================== ============== ============== ============== ==============

Mended layout
~~~~~~~~~~~~~

* SIGNOFF OPEN on the cell area alone, 77.9 um2 over release 3.1's goal (run r37: 37.8).
  The netlist is 56.3 um2 larger than release 3.1's (7,703.9 against 7,647.6 um2 with the
  memories). ``signoff/pending`` lists the goal with the new figure. The worst hold is +1.3 ps at FF, from
  ``u_link_egress.rq_rd_en`` to the read enable of read-queue memory 0.
* ``make -k mended_checks`` passed equivalence, hold, hold cells, SLVT, the clock tree and the
  keep-out, and failed the utilization window (66.06% against 63.5 to 65.5%), the same miss.
* The latest ``clk_core`` register arrives at 290.5 ps, 12.6 ps above release 3.0's 277.9 ps,
  where the specification wants 10 ps. The register was not named in this run.
* Clock latency at SS from ``scripts/clock_report.tcl`` in the hand-off: register means 267.1,
  261.8 and 271.0 ps (release 3.1: 268.1, 272.2 and 269.1), port registers 270.0, 261.3 and
  264.1 ps (270.3, 271.9 and 264.8). The link domain now arrives about 10.5 ps earlier than in
  release 3.1, where run r37 kept every mean within 3.5 ps.
* ``make mended_handoff`` passed: the fresh session's hold at FF is +4.3 ps in every mode, and
  the hand-off timing agrees with the sign-off or differs for a reason given in its report.

Release 4.0
~~~~~~~~~~~

* SIGNOFF PASS, with setup back to +34.8 ps (the worst path ends at a write-queue map gate's
  enable) from run r37's +1.3 ps on the DFI read data inputs. ``make -k deep_checks`` passed every
  check. The survivor of the official draw is the counters' gate held open, as before.

Clean clone and CI
------------------

``.ci/run`` on a clean clone of commit 922c1c2 with an empty HOME gave "ci: 54 passed, 0 failed"
in about 27 minutes, ``test_snapshot_reset_bench`` among them. In the same clone ``make mended
deep`` rebuilt both routed DEFs byte for byte (mended 7b0763a51686e9d71c1cd41c515c1d04, release
4.0 2a6ddf4ab1261a53379bd926e1e05886).

Not done
--------

* A whole clean ``make signoff`` of this commit, with the released configurations, was not run.

* No ECO on the routed databases of run r37: the change removes resets from three flip-flops
  and ties a synchronizer's reset, which the project's ECO scripts do not do.
* The six extra mutant draws were not run on either copy.
