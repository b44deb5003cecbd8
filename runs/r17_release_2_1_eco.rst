r17: release 2.1's metal-only ECO, mapped by hand onto group 4
===============================================================

After the review (design review rows 30 to 41), release 2.1's patch was mapped by hand onto
the free cells of spare group 4 (``eco/release_2_1/patch.v``) and joined to release 2.0's
routed database by ``make grade_eco`` on commit 36b255f. The stage takes about 10 s for its
three sessions and the splice, and 50 s with the timing of every mode and corner.

Patch and spare cells
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 38 32

   * - Gate
     - Cell
     - Function
     - Pin that its output takes over
   * - ``id_bit0``
     - XOR2x1
     - D of ``ahb_hrdata[0]`` XOR the ID load term
     - D of ``ahb_hrdata[0]``
   * - ``id_bit1``
     - OR2x2
     - D of ``ahb_hrdata[1]`` OR the ID load term
     - D of ``ahb_hrdata[1]``
   * - ``start_gate``
     - AND2x2
     - data-phase term AND ``ahb_hresp`` low
     - A of the start gate's AND5
   * - ``busy_gate``
     - NAND2x1
     - BUSY, from the QN of the request and of the acknowledge synchronizer
     - none (internal)
   * - ``busy_inverter``
     - INVx2
     - not BUSY
     - none (internal)
   * - ``quiet_gate``
     - NOR2x1
     - neither ``ahb_haddr[3]`` nor the start of a command
     - none (internal)
   * - ``refuse_gate``
     - NAND2x1
     - ``ahb_haddr[3]`` or the start of a command or BUSY
     - A2 of the OA21 that refuses writes below 0x010

::

   used 4   spare_4_xor2x1_0         XOR2x1_ASAP7_75t_R     id_bit0   23.7 um
   used 4   spare_4_or2x2_0          OR2x2_ASAP7_75t_R      id_bit1   18.0 um
   used 4   spare_4_and2x2_0         AND2x2_ASAP7_75t_R     start_gate   24.6 um
   used 4   spare_4_nand2x1_0        NAND2x1_ASAP7_75t_R    busy_gate   22.7 um
   used 4   spare_4_invx2_0          INVx2_ASAP7_75t_R      busy_inverter    0.8 um
   used 4   spare_4_nor2x1_0         NOR2x1_ASAP7_75t_R     quiet_gate   21.3 um
   used 4   spare_4_nand2x1_1        NAND2x1_ASAP7_75t_R    refuse_gate    8.0 um
   eco: 7 gates on spare cells, 17 changed nets (7 new, 10 with wires destroyed)

The distances run from the group's centre to the mean of the cells that each gate joins (for
the inverter and the last NAND, the other patch gates). Group 4 keeps 8 free cells (an INVx2,
two BUFx2, a NOR2x1, the AOI22x1, the OAI22x1 and both SDFHx1), and the nine other groups all
15 of theirs.

Nets and layers
---------------

The 17 rerouted nets are the seven that the gates drive (``eco21_*``), the nine tapped nets
(``_02068_``, ``_02093_``, ``_03219_``, ``_03220_``, ``_03657_``, ``_03751_``, ``_03755_``,
``_03757_`` and ``net2128``) and ``spare_4_low``. The scratch session held the other 35,969
nets with 632,527 shapes as special wiring and routed the 17 in 1.5 s, 350 um in all (5 um on
M2, 98 on M3, 246 on M4), with no marker. ``scripts/layer_changes.py`` compares the routed
DEFs of release 2.0 and 2.1:

::

   nets whose wiring differs: 17
   layer       added  removed
   V1             35       28
   M2             67       52
   V2             67       45
   M3            106       38
   V3            122        8
   M4             64        4

M1 and every layer from V4 up are the same as in release 2.0, and so are the components,
fill included (the COMPONENTS sections of the two DEFs are equal).

Paths through the changed logic
-------------------------------

The worst paths through the outputs of the seven cells, from ``7_eco_paths_eco.txt`` (the
flow's extraction, the sign-off's mode constraints):

======= ====== ======= ========= ====================================================
Mode    Corner Check   Slack ps  Path
======= ====== ======= ========= ====================================================
func    SS     setup   +537.6    ``ahb_hwdata[0]`` to ``ahb_hresp``
func    SS     hold    +171.5    ``ahb_haddr[3]`` to ``ahb_hresp``
func    FF     setup   +739.6    ``ahb_hwdata[0]`` to ``ahb_hresp``
func    FF     hold    +71.7     ``ahb_haddr[3]`` to ``ahb_hresp``
shift   FF     hold    +56.7     ``ahb_haddr[3]`` to ``ahb_hresp``
capture FF     hold    +56.7     ``ahb_haddr[3]`` to ``ahb_hresp``
======= ====== ======= ========= ====================================================

Before and after
----------------

Worst slack at the endpoints of the changed logic and at the three scan inputs on the tapped
register outputs (``make grade_eco_compare``), in ps:

=============================== ========= ========= ========= =========
Endpoint                        func SS   func SS   func FF   shift FF
                                setup     hold      hold      hold
=============================== ========= ========= ========= =========
``ahb_hresp`` D, 2.0            +565.5    +84.6     +32.6     +17.5
``ahb_hresp`` D, 2.1            +537.6    +84.8     +32.6     +17.6
``snapshot_req`` D, 2.0         +703.3    +74.8     +26.1     +11.1
``snapshot_req`` D, 2.1         +680.8    +93.8     +35.1     +20.1
``ahb_hrdata[0]`` D, 2.0        +1156.1   +111.8    +47.0     +47.0
``ahb_hrdata[0]`` D, 2.1        +1045.1   +196.6    +80.6     +80.6
``word_q[7]`` SI, 2.0           +1795.7   +68.9     +23.8     +23.8
``word_q[7]`` SI, 2.1           +1756.3   +96.6     +38.0     +38.0
``snapshot_req`` SI, 2.0        +1799.7   +75.7     +27.8     +27.8
``snapshot_req`` SI, 2.1        +1751.5   +108.3    +44.1     +44.1
``ahb_hrdata[4]`` SI, 2.0       +1797.3   +60.1     +18.2     +18.2
``ahb_hrdata[4]`` SI, 2.1       +1745.0   +97.0     +37.2     +37.2
=============================== ========= ========= ========= =========

Hold slack rose at every endpoint fed by a new gate or a rerouted scan hop, and fell by at most
0.3 ps elsewhere (``snapshot_cmd[1]``). Setup fell by up to 111 ps, on ``ahb_hrdata[0]``, with
over 1 ns left. The flow's table of every mode and corner is release 2.0's within 0.2 ps
(func SS setup +34.8 ps, FF hold +8.4 ps, shift and capture FF hold +5.3 ps against +5.4).

Sign-off and own checks
-----------------------

``make grade_eco_signoff_run SIGNOFF_FLAGS=--record`` on commit d257706 ran the whole sign-off
of ``signoff/chipkill_slice_8800_eco.toml`` against this layout and release 2.1's testbench:

::

   PASS  frozen       17 of 17 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  rtl          7 of 7 items passed, 334 s
   PASS  bench        18 of 18 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  slack        69 of 69 items passed, 116 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chipkill_slice_8800-eco: 31 passed; not applicable: antenna, levels, record

The frozen table held the base layers, V4 to M9, the ports, pins, pin order, outline,
placement and clock trees, and the goals gave 0 cells added, removed, moved and resized and 17
nets rerouted. The official mutant draw caught 29 of 30 over all modules by the design's own
bench (96.7%) and 20 of 20 in control logic, and all 50 with the extra benches. ``make
grade_eco_checks`` passed every project check on the ECO database: scan shift through all 16
chains, every control output known 400 core cycles after reset at three seeds, the layout
netlist equivalent to the patched RTL, TT hold +11.6 ps in func, shift and capture, hold and
delay cells 4.04%, SLVT 3.37%, utilization 53.17%, skew at most 28.9 ps and insertion at most
316.4 ps, and the routed floorplan check with the keep-out.

================================ ===================== =====================
Figure                           Release 2.0 (r14)     Release 2.1 (r17)
================================ ===================== =====================
setup slack, func SS             +42.9 ps              +42.9 ps
hold slack, FF                   +6.3 ps               +6.3 ps
hold slack, TT, own check        +11.6 ps              +11.6 ps
cells synthesized                26,631                26,624
cells placed                     33,158                33,158
standard-cell area               4,858.5 um2           4,858.5 um2
wire length                      256,429 um            256,724 um
power on the workload            46.071 mW             46.072 mW
IR drop                          0.82% (5.7 mV)        0.82% (5.7 mV)
free spare cells                 150                   143
================================ ===================== =====================

The synthesized netlist is the patched RTL's, which the equivalence check compares with the
layout; the layout keeps release 2.0's 33,158 cells. Two runs of the testbench got longer:
``registers +errors`` to about 62 us of bench time (11 us before) and the clock-gate bench's
``registers`` run to 56 us (5 us before), from the rounds that wait for ``clk_core`` to return
to the same phase against ``clk_fab``. The lock, design and bench checks alone take about two
minutes (``make grade_eco_signoff_function``).
