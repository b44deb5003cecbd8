r08: ECO of the AHB-Lite ERROR response
=======================================

Release 1.1 adds the AHB-Lite ERROR response to release 1.0 as a functional ECO on its
routed database. The patched RTL was synthesized on its own (26,509 cells), and
``scripts/eco_cone.py`` found one new register (``u_ahb_registers.ahb_hresp``) and one
output that a tie cell drove before (``ahb_hresp``). Its cone in the patched netlist is the
register and 19 gates, back to 16 input ports and 2 registers of the released design.
``flow/eco.tcl`` copied that cone into release 1.0's routed database, with every released
cell locked, and ran the incremental global route, detailed route, refill and extraction.
Then ``make eco_checks`` and ``make eco_signoff_run SIGNOFF_FLAGS=--record`` ran on the ECO
database, and ``make handoff`` wrote release 1.1's views from it.

::

   eco: target (3.43, 55.76) um from 3 cells
   eco: removed _29180_ (TIELOx1_ASAP7_75t_L), which drove nothing
   eco: 20 new cells of 1.925 um2 in 7.698 um2 freed from decaps
   eco: u_ahb_registers.ahb_hresp$_DFFE_PP_ joins chain 15 between
        u_ahb_registers.word_q[9]$_DFFE_PP_ and u_rst_fab_sync.reset_q$_DFF_P_ (2.4 um more wire)
   eco: 22 decaps and 14 fillers in the freed sites

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        69 of 69 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chipkill_slice-eco: 31 passed; not applicable: antenna, levels, record

Placement and routing
---------------------

The new cells went beside the AHB-Lite registers at the west edge, into the sites of the
24 decaps nearest the mean of the cells they connect to (four times the new cells' area).
Each input port is taken behind its port buffer, so the new paths start where the released
ones do. The new flop takes the clock leaf and the scan enable net of the nearest released
flop on its clock. Its first netlist connected the scan enable to the port net itself, which
the flow timed at -70 ps of hold in the test modes; the enable net of the neighbour flop
removed that.

The detailed router left 3 spacing markers on M2 after its first pass over the touched
nets and none after its second. The frozen check counts what changed against release 1.0's
routed DEF:

=================== ======= ===========
Figure              Value   Goal
=================== ======= ===========
cells_moved         0       at most 0
cells_added         20      at most 20
cells_removed       1       at most 1
cells_resized       0
nets_rerouted       42      at most 42
=================== ======= ===========

The goals follow from the patch: 20 cells in the cone, 20 new nets, 18 boundary nets, the
clock leaf, scan enable and chain net that the new flop joins, and the tie cell's net.
Decaps and fillers are not compared by the check. The ECO took 24 decaps out and put 22
decaps and 14 fillers back into the sites that the new cells left.

Paths of the ECO
----------------

From the sign-off's endpoint slacks in func mode (``timing/func/*/sta.tsv``):

================================================ =============== ======= ======= =======
Path                                             Check           SS      TT      FF
================================================ =============== ======= ======= =======
``ahb_hwrite`` to ``ahb_hresp`` register         setup           +535.5  +677.3  +749.6
``ahb_hresp`` register to the port               output setup    +718.7  +794.1  +837.2
``word_q[9]`` to ``ahb_hresp`` register (scan)   hold            +54.2   +29.7   +13.6
AHB-Lite inputs to ``ahb_hresp`` register        hold            +67.3   +38.6   +21.8
``ahb_hresp`` register to the port               output hold     +186.1  +120.8  +82.3
================================================ =============== ======= ======= =======

All figures are in ps. The worst setup paths of the fabric domain are release 1.0's own,
from ``ahb_hsel`` to ``word_q`` (+512.1 ps at SS, 6 stages), so the ECO did not set the
domain's worst slack. The flow's own report (``7_eco_paths_eco.txt``, every mode and
corner) finds the same worst paths, up to 22 ps more pessimistic in setup and 10 ps in
hold.

Before and after
----------------

================================ ================== ==================
Figure                           Release 1.0 (r06)  Release 1.1 (r08)
================================ ================== ==================
setup slack, func SS (ps)        +54.4              +54.2
hold slack, FF (ps)              +8.6               +8.6
hold slack, TT, sign-off (ps)    +18.8              +18.8
hold slack, TT, own check (ps)   +19.4              +19.4
IR drop                          0.74% (5.2 mV)     0.74% (5.2 mV)
power on the workload (mW)       41.853             41.856
standard-cell area (um2)         4,787.2            4,789.1
wire length (um)                 260,735            261,072
utilization                      52.73%             52.75%
decaps / fillers                 29,688 / 17,168    29,686 / 17,182
DRC violations / stock markers   0 / 19,592         0 / 19,592
scan flops                       6,600              6,601
================================ ================== ==================

A comparison of the two routed DEFs finds 21 nets with other wiring, 20 new nets and the tie
cell's net gone, and nothing else. Every worst path of the sign-off still moved by 0.2 to
0.3 ps, with its mean clock arrivals (clk_core 271.6 to 271.8 ps at SS). One of the rerouted
nets is ``test_mode``, which selects the three clock muxes at the west edge; we did not trace
the shift further.

Own checks
----------

``make eco_checks`` passed every check on the ECO database with the patched RTL and
testbenches: scan shift through all 16 chains; every control output known 400 core cycles
after reset at three seeds; the ECO netlist equivalent to the patched RTL; TT hold +19.4 ps
in func, shift and capture; hold and delay cells 3.98%; SLVT 1.40%; utilization 52.75% at
1.6000:1; the clock trees; and the routed floorplan check with the keep-out (0 cells, 0
supply shapes, 0 signal shapes, nothing above M7).

Time
----

``make eco`` from the two netlists took 57 s on 8 threads: the ECO stage itself 6 s, the
timing of nine modes and corners 20 s, the GDS 16 s and the path report 11 s. A full
rebuild of release 1.0 to GDS (``make route gds`` in an empty build folder) took 97 s, of
which about 50 s were the layout stages from the floorplan to the routed database, and gave
the same routed DEF byte for byte. The ECO's DEF is the same on every run.

Not checked
-----------

* The DRC deck ran on the same windows as in r06 and r07; the 19,592 stock markers are not
  judged.
* Decaps and fillers are outside the frozen check, so the 24 decaps removed and the 36 fill
  cells added are counted here only.
* The new logic duplicates the reset and address-phase gates that the released design
  already had, since gate names do not match between the two synthesis runs. The
  equivalence checks prove the result. The cost is the 20 cells, and the rerouting of
  ``test_mode`` and ``rst_fab_n``, which the copied reset gates read.
