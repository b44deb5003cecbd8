r34: the reset repair and release 3.1's mended layout, SIGNOFF OPEN on the cell-area goal
=========================================================================================

Four faults around resets in release 2.2's RTL were mended in the patch layer
``eco/reset_repair``, tested with five new runs, and release 3.1 was laid out again from the
mended copy by ``make mended`` in ``build/mended``. ``signoff run
signoff/chipkill_slice_8800_compact_area_mended.toml --record`` on commit 30d1378 gave SIGNOFF
OPEN, with every check passed but the cell-area goal, which ``signoff/pending`` lists.

The mend
--------

The first version of the RTL patch closed ``sch_ready_*``, ``lnk_in_ready`` and
``lnk_out_valid`` in the cycle in which their domain's synchronized reset is low. The testbench
rejected it: ``reset_core`` checks that every ready bit is still high at the first ``clk_core``
edge after ``rst_core_n`` falls, and ``reset_link`` the same of ``lnk_in_ready``, since the
interface has the registers act as usual at that edge. With the port gated, ``reset_core`` on
release 4.0's copy also caught the egress output register loading at that edge with
``lnk_out_valid`` low. The patch therefore keeps the ports' timing:

* A slot that transfers at the core's reset edge gets its write cycles, since ``wr_slot`` and
  ``rmw_slot``, which feed the DFI write schedule, have no reset.
* The fabric-reset cases of ``registers`` and ``test_mode`` check the interface's rule that a
  command runs only if the core side takes its request no later than the fabric reset edge. A
  first version without a reset on ``snapshot_cmd`` carried such a command out in every case and
  failed both runs (``a fabric reset falling in cycle a - 1 of a write refused right behind a
  clear command: counter at 0x040 reads 0, expected 3008``). The kept version decides in one
  flip-flop (``carry``) as the request is taken, from ``snapshot_live``, which the fabric reset
  clears, and carries the command out at the next edge. The acknowledge keeps its edge, so the
  counter registers load and BUSY falls at the same fabric edges.

Every run of the locked testbench then passed in the sign-off's bench (18 of 18 items).

Runs on the faulty RTL
----------------------

``make test_reset_repair_bench`` runs four of the new runs on release 2.2's RTL with the mended
testbench, in the simulator. Each fails:

::

   reset_slot_edge  BENCH ERROR at 151.484 ns: write slot on subchannel 0 transferred at core edge 162,
                    at which the core registers take the reset, and got no poisoned write cycle in cycle 167
   close_mid_line   BENCH ERROR at 174.469 ns: link edge 192 (where the link side closes on a core reset and
                    lnk_out_flush rises) loads a line's own second flit (lnk_out_poison 0, data not zero)
   close_poisoned   BENCH ERROR at 238.753 ns: link edge 261 (...) loads the first flit of a new line
   flush_sweep      BENCH ERROR at 1915.204 ns: lnk_out_flush rose at link edge 2107 with no reset of either
                    domain, having fallen at edge 2106

A first version of ``reset_flit_edge`` forbade a transfer on either link port at the link
reset edge. It failed on the mended RTL as on release 2.2's, since the ports keep their timing
(design review row 78). The kept version has a write flit and a read flit transfer there and
passes with the bench's checks of the queues, the flush and ``LOST_LINES``.

Crossings
---------

With the entries of ``snapshot_cmd`` and ``link_lost_lines`` taken out of release 3.1's
configuration, the crossing check fails on release 3.1's routed netlist:

::

   FAIL  crossings    10 of 11 items passed
         fail unlisted/func: 197 crossings with no [[crossing]] entry: u_ahb_registers.snapshot_cmd[0]
         (clk_fab) to u_error_counters.u_snapshot_gate.u_icg.ENA (clk_core), u_link_ingress.link_lost_lines[7]
         (clk_lnk) to u_slice_control.lost_lines[7] (clk_core)

The mended configuration lists both with reasons that hold across a reset of their domain, adds
``snapshot_live`` and passes (14 of 14 items).

Layouts
-------

Three layouts of the mended copy were routed with release 3.1's scripts and settings. Each is
synthesized afresh, and the netlist changes with any change of the RTL. The figures are the
synthesis report's area (with the memories), the HB delay cells and the standard cells of the
routed netlist, and the flow's setup slack at SS after the recovery stage.

============================================ ========== ======== ======== ========
Layout                                       Synthesis  HB cells Routed   Setup SS
                                             (um2)      (um2)    (um2)    (ps)
============================================ ========== ======== ======== ========
release 3.1 (run r28)                        7,647.6    144.5    4,705.4  +13.2
first RTL patch, ports gated                 7,668.5    154.7    4,735.0  +42.6
final RTL patch, synthesis following release 7,662.1    151.2    4,754.4  +21.1
3.1's operators
final RTL patch (signed off)                 7,665.9    180.5    4,739.9  +52.0
============================================ ========== ======== ======== ========

Synthesis after a small change of the text can follow an earlier run's operators, which it did
for all 26 of them. On the final RTL the netlist came out 3.8 um2 smaller than plain synthesis,
and the routed layout 14.5 um2 larger, so the option was taken out again. Each routed result
lies 30 to 49 um2 above release 3.1, against a goal 10.6 um2 above it, while the mend itself adds
three flip-flops. Only an ECO on release 3.1's routed database would keep its netlist, and the
project's ECO scripts copy the cones of new registers only.

Sign-off and checks
-------------------

::

   PASS  slack        69 of 69 items passed
   PASS  frozen       3 of 3 items passed
   PASS  crossings    14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        9 of 10 items passed
         fail cell_area_um2: 4739.9 (at most 4716)
   figures: ... cell_area_um2=4739.9 wire_length_um=2.4345e+05 power_mw=40.632 period_ns=0.909
     setup_slack_ns=0.059917 hold_slack_ns=0.004185
   SIGNOFF OPEN chipkill_slice_8800_compact_area-mended (not signed off): 30 passed; open: goals

``make -k mended_checks`` on the same routed database passed the scan shift, four-state,
equivalence, hold (+3.5 ps at TT), hold-cell (3.86%), SLVT (2.03%), clock-tree and keep-out
checks, and failed the utilization window in ``check_utilization`` and ``check_floorplan_routed``
(65.65% against 63.5 to 65.5%). The gate bench with its unit rules passed on the mended copy
(``make mended_bench_power_gates``, 6 of 6 runs).

=========================================== ============== ============== ==============
Figure                                      release 3.1    3.1 mended     Limit
=========================================== ============== ============== ==============
setup, func SS                              +23.7 ps       +59.9 ps       >= 0
hold, worst                                 +3.4 ps        +4.2 ps        >= 0
standard-cell area                          4,705.4 um2    4,739.9 um2    <= 4,716 um2
utilization (own script)                    65.38%         65.65%         63.5 to 65.5%
power on the workload                       40.663 mW      40.632 mW      <= 41.284 mW
insertion delay core, link, fabric          275.4, 274.3,  279.4, 267.9,  within 10 ps of
                                            271.3 ps       264.0 ps       277.9, 274.8,
                                                                          272.6 ps
port registers against the mean             15.7 ps        22.3 ps        <= 30 ps
coverage, lines and branches                99.70, 99.02%  99.71, 99.07%  >= 90%
official draw                               30, 20         30, 20         >= 26, 14
=========================================== ============== ============== ==============

The same build rebuilt release 3.1's routed DEF byte for byte
(462c52d09787a6f70ba5249e861641fa). The six extra mutant draws were not run on the mended copy.

``make mended_handoff`` then wrote the hand-off views and timed them in a fresh session. Its
table first compared nothing, since the configuration's frozen comparison names release 3.1's
``7_recover.def``, the mended DEF's own file name, and the check matched the DEF by its name
alone. Matched by its whole path, the table has a reason for every difference, the largest on
hold 8.5 ps, from the flow's parasitics against the sign-off's extraction:

::

   shift    FF     hold        -0.6       4.6    -5.2 *   15043   15043  u_link_egress.skid_second[252]$_DFF_P_/SI
   capture  FF     hold        -0.6       4.2    -4.8 *   15043   15043  u_link_egress.skid_second[252]$_DFF_P_/SI

The sign-off times that endpoint at +7.0 ps (capture FF), and the recovery stage had reported no
delay cell to enlarge toward it.
