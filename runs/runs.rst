Runs
====

One row per run that decided something. Setup figures are at SS with 5% derates, hold
figures are the worst over the modes and the SS, TT and FF corners. Layout-stage figures
come from the flow's own reports, sign-off figures from the sign-off report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps) core / link / fabric
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 trial placement
     - bd2f4a1
     - detailed placement, ideal clocks
     - +60.7 / +192.7 / +711.7
     - 0
     - not timed
     - 0 (estimate)
     - not run
     - 4,419 placed
   * - r02 first routed layout
     - 80d49ea
     - detailed route, fill, GDS
     - +94.2 / +16.0 / +504.6
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 4,793.9
   * - r03 first sign-off
     - 80d49ea
     - whole sign-off
     - +34.8 (worst, func SS)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,793.9
   * - r04 second sign-off
     - b65a858
     - whole sign-off
     - +34.0 (worst, func SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,790.7
   * - r05 sign-off pass
     - 0f60977
     - whole sign-off, SIGNOFF PASS
     - +34.0 (worst, func SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,790.7
   * - r06 sign-off with the frozen outline
     - 0138c68
     - whole sign-off, SIGNOFF PASS, hand-off
     - +54.4 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,787.2
   * - r07 release 1.0
     - c840d38
     - clean clone, whole sign-off with the release bars, SIGNOFF PASS
     - +54.4 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,787.2
   * - r08 ECO of the ERROR response (release 1.1)
     - 9f157cf
     - ECO on r06's routed database, whole sign-off of the ECO, SIGNOFF PASS, hand-off
     - +54.2 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,789.1
   * - r09 release 1.1
     - 3061809
     - clean clone, both sign-offs in ``make signoff``, the ECO's with the release bars, SIGNOFF PASS
     - +54.2 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,789.1
   * - r10 testbench for the survivors
     - cbd1398
     - clean clone, both sign-offs in ``make signoff``, SIGNOFF PASS; the official and six extra
       mutant draws of both configurations on the new testbench
     - +54.2 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,789.1
   * - r11 testbench at the DDR5-8800 grade's clocks
     - 7f5f97d
     - clean clone, both sign-offs in ``make signoff``, SIGNOFF PASS; every bench of both
       configurations at the grade's period pairs and 169 pairs in all; six extra mutant
       draws of both configurations
     - +54.2 (worst, func SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,789.1
   * - r12 release 1.1 at the DDR5-8800 grade's clocks (baseline)
     - eeaa329
     - release 1.1's routed database timed against the grade's constraints, no flow
     - -44.8 (func SS, 31 endpoints)
     - -760.1
     - +9.1 (FF)
     - 0
     - 0
     - 4,789.1
   * - r13 first layouts of the DDR5-8800 grade
     - 5dd8ab5
     - synthesis at 0.909 ns to detailed route and GDS, project checks, whole sign-off of the
       grade (31 passed, no record row yet)
     - +29.6 (sign-off, func SS)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,833.9
   * - r14 the DDR5-8800 grade after its review
     - dc18871
     - layout with the Gray pointer bound and scan spare flops, project checks, whole sign-off
       of the grade with ``--record``, SIGNOFF PASS, hand-off
     - +42.9 (sign-off, func SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 4,858.5
   * - r15 release 2.0 (DDR5-8800 grade)
     - e843642
     - clean clone, the three sign-offs in ``make signoff``, SIGNOFF PASS each; the grade's
       with the release bars, SIGNOFF PASS; both hand-offs
     - +42.9 (grade, func SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 4,858.5
   * - r16 first metal-only ECO of release 2.1
     - ae6ea54
     - patch mapped by synthesis onto six spare cells of groups 4, 0 and 5, 18 nets rerouted on
       M2 to M4, flow timing of every mode and corner; frozen, equiv, rtl, routing and
       structure of the sign-off passed
     - +34.8 (flow, func SS)
     - 0
     - +8.4 (FF, flow)
     - 0
     - 0
     - 4,858.5
   * - r17 release 2.1's ECO, mapped by hand
     - d257706
     - seven cells of group 4, 17 nets rerouted on M2 to M4, project checks, whole sign-off of
       release 2.1 with ``--record``, SIGNOFF PASS
     - +42.9 (sign-off, func SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 4,858.5
   * - r18 mutant draws on release 2.1
     - d257706
     - official draw (in r17) and seeds 2 to 7 of the mutants check on release 2.1's
       configuration; every draw passes, nine survivors, none in the changed unit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - r19 release 2.1 (metal-only ECO on release 2.0)
     - d22a787
     - clean clone, the four sign-offs in ``make signoff``, SIGNOFF PASS each; release 2.1's
       with the release bars, SIGNOFF PASS; the three hand-offs
     - +42.9 (release 2.1, func SS)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 4,858.5
   * - r20 power breakdown of release 2.1
     - 3ed89e8
     - run r19's sign-off power of release 2.1 split by group, unit, gate and bank: 21.32 mW
       besides the memories, flip-flops 10.30 mW, the decoder's gate open at 94% of edges
     - as r19
     - 0
     - as r19
     - 0
     - 0
     - 4,858.5
   * - r21 release 2.2's layout
     - c39bbad
     - whole sign-off, SIGNOFF PASS, 41.686 mW on the workload (target 43.5 mW), the
       project's own checks and the hand-off
     - +27.8 (func SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 4,875.2
   * - r22 mutant draws on release 2.2
     - 22b65a5
     - the official draw and six extra draws (seeds 2 to 7), each passing both bars; no
       survivor in release 2.2's logic after the gate bench's poison rule
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r21
   * - r23 release 2.2 (power recovery on the DDR5-8800 grade)
     - b04d8d9
     - clean clone, the five sign-offs in ``make signoff``, SIGNOFF PASS each; release 2.2's
       with the release bars, SIGNOFF PASS; the four hand-offs
     - +27.8 (release 2.2, func SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 4,875.2
   * - r24 floorplan study of release 3.0
     - 3aade2b
     - three memory arrangements in the compact outline through global route; A chosen for
       the shortest wires and the best turnaround slack, no overflow in any
     - +24.1 (A, link inputs, global route)
     - 0
     - +7.2 (A, FF, global route)
     - 0
     - not run
     - 4,862.3 (A)
   * - r25 release 3.0's layout
     - 1d816a9
     - whole sign-off, SIGNOFF PASS, 41.284 mW, die 149.04 x 93.15 um at 66.58%, the
       project's own checks and the hand-off
     - +31.0 (func SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 4,862.3
   * - r26 release 3.0 (the compact derivative)
     - 2355924
     - clean clone beside the locked files, the six sign-offs in ``make signoff``, SIGNOFF PASS
       each; release 3.0's with the release bars, SIGNOFF PASS; the five hand-offs
     - +31.0 (release 3.0, func SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 4,862.3
   * - r27 cell census of releases 3.0 and 2.2
     - 13217c7
     - every standard cell by group, port buffer, threshold voltage and hold need; 1,369 of
       release 3.0's 2,469 hold cells needed in no mode and corner, each taken alone
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4,862.3 (release 3.0)
   * - r28 release 3.1's layout
     - cc0e0ad
     - whole sign-off, SIGNOFF PASS, 4,705.4 um2 and 40.663 mW, the project's own checks;
       port cells after the tree, HB4 on the DFI read and link inputs, and the recovery stage
     - +23.7 (func SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 4,705.4
   * - r29 release 3.1 (area recovery)
     - 0e73821
     - clean clone beside the locked files, the seven sign-offs in ``make signoff``, SIGNOFF
       PASS each; release 3.1's with the release bars, SIGNOFF PASS; the six hand-offs
     - +23.7 (release 3.1, func SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 4,705.4
   * - r30 release 4.0's first synthesis and outline
     - 97b6965
     - detailed placement with scan, formula outline 193.536 x 120.960 um core
     - +39.1 / +89.8 / +616.3
     - 0
     - not timed
     - 0 (estimate)
     - not run
     - 4,827.5 placed
   * - r31 release 4.0's floorplan at global route
     - 97b6965, 4e618cc
     - global route, memory groups at the core edges (A) and near the middle (B, kept)
     - +26.8 (A), +24.1 (B), func SS
     - 0
     - -13.8 (A), +6.6 (B), FF
     - 3 (A), 1 (B)
     - not run
     - 5,199.3 (A), 5,231.6 (B)
   * - r32 release 4.0's first full pass
     - ad6a0a6
     - whole sign-off with ``--record``, SIGNOFF PASS; the project's own checks
     - +37.5 (func SS)
     - 0
     - +9.8 (FF)
     - 1 track at global route, 0 after detailed route
     - 0
     - 5,210.7
   * - r33 ``make signoff`` with release 4.0's first full pass
     - f8c5ff3
     - clean clone beside the locked files, the eight sign-offs, SIGNOFF PASS each, the seven
       released DEFs byte for byte, the six hand-offs
     - +37.5 (release 4.0, func SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 5,210.7
   * - r34 reset repair, release 3.1's mended layout
     - 30d1378
     - whole sign-off with ``--record``, SIGNOFF OPEN on the cell-area goal; the project's own
       checks, which fail the utilization window
     - +59.9 (func SS)
     - 0
     - +4.2 (capture FF)
     - 0
     - 0
     - 4,739.9
   * - r35 release 4.0 with the reset repair
     - 991891c
     - whole sign-off with ``--record``, SIGNOFF PASS; the project's own checks
     - +42.9 (func SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 5,258.0
   * - r36 clean rebuild of the reset repair's layouts
     - 2f8391a
     - clean clone beside the locked files, the three routed DEFs byte for byte, the mended
       layout's sign-off (SIGNOFF OPEN on the cell-area goal, record check passed)
     - +59.9 (mended, func SS)
     - 0
     - +4.2 (capture FF)
     - 0
     - 0
     - 4,739.9
   * - r37 fabric-reset decision through ``sync_cell``, both layouts again
     - 13097d8
     - the crossing check with ``snapshot_live`` under ``synchroniser``: fails on the netlists of
       r34 and r35, passes on the new ones; whole sign-offs with ``--record``: mended SIGNOFF OPEN
       (cell area), release 4.0 SIGNOFF PASS
     - +36.1 (mended, func SS); +1.3 (4.0, func SS)
     - 0
     - +3.8 (mended, FF); +9.2 (4.0, FF)
     - 0
     - 0
     - 4,753.8 (mended); 5,339.2 (4.0)
   * - r38 acknowledged counter command carried out across a core reset, both layouts again
     - c648743
     - ``snapshot_core_reset``: fails on the RTL of r37, passes on the new one; whole sign-offs
       with ``--record``: mended SIGNOFF OPEN (cell area), release 4.0 SIGNOFF PASS
     - +33.5 (mended, func SS); +34.8 (4.0, func SS)
     - 0
     - +1.3 (mended, FF); +8.3 (4.0, FF)
     - 0
     - 0
     - 4,793.9 (mended); 5,250.5 (4.0)
