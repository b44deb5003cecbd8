r20: power breakdown of release 2.1
===================================

Release 2.1's sign-off power on the workload (46.072 mW), from run r19's clean ``make signoff``
of the release commit d22a787 (``power/instances.tsv`` and the activity of every pin), split by
``make power_breakdown`` (``scripts/power_breakdown.py``) on commit 3ed89e8. Run r17's sign-off
of the same routed DEF gives the same tables, line for line. The script groups cells by instance name and master, puts an
unnamed cell in the unit of the registers that it drives, traces each flip-flop's clock pin
through the tree to its gate or clock root, and takes each bank's share of edges at which it
keeps its value from a run of the workload on release 2.1's RTL with every register dumped.
The sign-off's total is 46.07 mW, of which the nine memories' fixed share is 24.75 mW, and the
table below holds the other 21.32 mW. Leakage is 0.018 mW.

By group
--------

===================== ====== =====
group                 mW     cells
===================== ====== =====
scan flip-flops       10.302 6621 
logic                 5.004  19837
clock tree buffers    2.895  308  
port buffers          1.158  1941 
repair buffers        0.898  2031 
memories              0.620  9    
hold cells            0.380  2218 
lockup latches        0.034  46   
clock gates           0.032  16   
fill, taps and spares 0.000  46920
===================== ====== =====

By unit
-------

Clock gates and clock buffers count under "clock", and logic, repair, hold and port buffers
under "other". Cells that drive no unit's register (the clock muxes and the port buffers of
outputs) fall under "top level".

=================== ============= ========== ======== ======== ========
unit                flip-flops mW flip-flops clock mW other mW total mW
=================== ============= ========== ======== ======== ========
u_chipkill_decoder  5.164         2556       1.203    3.235    9.602   
u_merge_encoder     2.306         1306       0.471    1.967    4.745   
u_slice_control     0.973         842        0.392    0.321    1.686   
top level           0.000         20         0.002    1.322    1.324   
u_link_ingress      0.701         389        0.220    0.389    1.310   
u_link_egress       0.730         839        0.254    0.192    1.175   
u_read_queue        0.171         129        0.159    0.024    0.354   
u_error_counters    0.217         323        0.103    0.003    0.323   
u_ahb_registers     0.033         212        0.037    0.009    0.079   
u_write_queue       0.000         0          0.070    0.001    0.071   
u_rst_fab_sync      0.001         1          0.010    0.001    0.012   
u_rst_lnk_sync      0.001         1          0.004    0.003    0.008   
u_rst_core_sync     0.002         1          0.000    0.003    0.004   
u_rst_core_lnk_sync 0.001         1          0.000    0.003    0.004   
u_rst_lnk_core_sync 0.001         1          0.000    0.003    0.004   
=================== ============= ========== ======== ======== ========

Clock gates
-----------

The enable duty is the share of time that the gate's enable is high, and "edges passed" the
share of its clock's edges that reach its output. The buffers are the clock-tree buffers below
each gate.

==================================================== =========== ============ ========== ============= ======= ==========
gate                                                 enable duty edges passed flip-flops flip-flops mW buffers buffers mW
==================================================== =========== ============ ========== ============= ======= ==========
u_ahb_registers.u_counter_gate                       0.018       0.018        160        0.002         7       0.001     
u_chipkill_decoder.u_pipeline_gate                   0.939       0.939        2512       5.092         75      1.146     
u_error_counters.u_snapshot_gate                     0.000       0.000        160        0.000         8       0.000     
u_link_egress.u_out_gate                             0.887       0.887        258        0.501         8       0.145     
u_link_egress.u_skid0_gate                           0.000       0.000        258        0.064         9       0.000     
u_link_egress.u_skid1_gate                           0.000       0.000        258        0.064         10      0.000     
u_link_ingress.u_flit_gate                           0.849       0.850        327        0.608         9       0.164     
u_merge_encoder.g_output[0].u_output_gate            0.416       0.416        320        0.347         9       0.077     
u_merge_encoder.g_output[1].u_output_gate            0.434       0.434        320        0.355         10      0.077     
u_merge_encoder.u_merge_gate                         0.899       0.899        612        1.518         20      0.289     
u_read_queue.u_rd_gate                               0.887       0.887        1          0.001         2       0.026     
u_read_queue.u_wr_gate                               0.887       0.887        0          0.000         1       0.015     
u_slice_control.g_tags[0].u_tag_queue.u_storage_gate 0.252       0.252        128        0.043         5       0.018     
u_slice_control.g_tags[1].u_tag_queue.u_storage_gate 0.251       0.251        128        0.043         7       0.020     
u_write_queue.u_rd_gate                              0.850       0.850        0          0.000         1       0.017     
u_write_queue.u_wr_gate                              0.850       0.850        0          0.000         1       0.016     
==================================================== =========== ============ ========== ============= ======= ==========

Of the 6,601 flip-flops in use, 5,442 (82.4%) are behind a gate, and the gates stop 24.7% of
the flip-flops' clock edges on the workload. The workload has 4,792 core edges, 4,791 link
edges and 2,178 fabric edges.

Largest register banks
----------------------

======================================== ======== =============== ========== ===== ============ ===============
bank                                     clock    gate            flip-flops mW    edges passed keeps its value
======================================== ======== =============== ========== ===== ============ ===============
u_chipkill_decoder.s0_data_q             clk_core u_pipeline_gate 640        1.459 0.939        0.060          
u_chipkill_decoder.s2_data_q             clk_core u_pipeline_gate 512        1.067 0.939        0.061          
u_chipkill_decoder.s3_data_q             clk_core u_pipeline_gate 512        0.993 0.939        0.061          
u_chipkill_decoder.s1_data_q             clk_core u_pipeline_gate 512        0.962 0.939        0.061          
u_merge_encoder.s5_beats_q               clk_core u_merge_gate    320        0.882 0.899        0.141          
u_link_ingress.wq_wr_row                 clk_lnk  u_flit_gate     320        0.596 0.850        0.150          
u_merge_encoder.s4_data_q                clk_core u_merge_gate    256        0.592 0.899        0.141          
u_link_egress.lnk_out_data               clk_lnk  u_out_gate      256        0.497 0.887        0.113          
u_merge_encoder.g_output[1].dfi_wrdata_q clk_core u_output_gate   320        0.355 0.434        0.565          
u_merge_encoder.g_output[0].dfi_wrdata_q clk_core u_output_gate   320        0.347 0.416        0.584          
u_read_queue.poison                      clk_core none            128        0.170 1.000        1.000          
u_chipkill_decoder.s1_syndrome1_q        clk_core u_pipeline_gate 64         0.119 0.939        0.119          
u_chipkill_decoder.s1_syndrome0_q        clk_core u_pipeline_gate 64         0.111 0.939        0.120          
u_slice_control.rq_done                  clk_core none            64         0.087 1.000        0.113          
u_slice_control.wq_done                  clk_core none            64         0.086 1.000        0.209          
u_slice_control.wq_claim                 clk_core none            64         0.086 1.000        0.483          
u_slice_control.rq_claim                 clk_core none            64         0.083 1.000        0.253          
u_merge_encoder.schedule_q               clk_core none            44         0.068 1.000        0.047          
u_link_egress.skid_first                 clk_lnk  u_skid0_gate    258        0.064 0.000        1.000          
u_link_egress.skid_second                clk_lnk  u_skid1_gate    258        0.064 0.000        1.000          
======================================== ======== =============== ========== ===== ============ ===============

Banks behind no gate
--------------------

The 1,159 flip-flops behind no gate take about 1.1 mW. The largest banks:

====================================================== ======== ==== ========== ===== ============ ===============
bank                                                   clock    gate flip-flops mW    edges passed keeps its value
====================================================== ======== ==== ========== ===== ============ ===============
u_read_queue.poison                                    clk_core none 128        0.170 1.000        1.000          
u_slice_control.rq_done                                clk_core none 64         0.087 1.000        0.113          
u_slice_control.wq_done                                clk_core none 64         0.086 1.000        0.209          
u_slice_control.wq_claim                               clk_core none 64         0.086 1.000        0.483          
u_slice_control.rq_claim                               clk_core none 64         0.083 1.000        0.253          
u_merge_encoder.schedule_q                             clk_core none 44         0.068 1.000        0.047          
u_slice_control.u_reservation_table.read_input_busy[1] clk_core none 21         0.041 1.000        0.055          
u_slice_control.u_reservation_table.read_input_busy[0] clk_core none 21         0.041 1.000        0.053          
u_slice_control.u_reservation_table.wq_port_busy       clk_core none 21         0.032 1.000        0.051          
u_slice_control.u_reservation_table.rq_port_busy       clk_core none 21         0.031 1.000        0.077          
u_error_counters.count[6]                              clk_core none 16         0.021 1.000        1.000          
u_error_counters.count[9]                              clk_core none 16         0.021 1.000        1.000          
u_error_counters.count[5]                              clk_core none 16         0.021 1.000        1.000          

Only the read queue's poison bits and the ten error counters keep their value on every edge and
are large enough to gate. The claim and done maps of the slice control change at half of the
edges or more, and the pointers and synchronizers are small.

Findings
--------

* The decoder's one gate opens while read data is in any of its four stages of either
  subchannel, which is 94% of core edges. Each stage of one subchannel holds a half-line at
  50% of the edges (``dfi_rddata_valid[0]`` 0.503, ``[1]`` 0.502).
* The decoder's input register loads ``dfi_rddata`` at every open edge, and keeps its value
  at only 6% of the edges, so the syndrome and lane logic behind it toggles nearly every cycle.
* A flip-flop behind a closed gate with steady data takes about 0.25 uW (the skid entries,
  0.064 mW for 258), against 2.1 uW for a decoder flip-flop clocked at every edge.
* The merge and encoder stages are valid at 85% of edges (``m_valid_q``), against 90% for
  their shared gate, so splitting that gate gains little.
* Every gate stands far from its bank after placement: the decoder's at the core's south-west
  corner, about 90 um from the centre of its flip-flops, and the merge gate 37 um from its own.

Consumers aimed at
------------------

A flip-flop that its new gate clocks at a share d of the edges instead of f is estimated at
d/f of its present power, plus 0.25 uW for the rest of the time. The logic figure assumes that
the decoder's logic follows its input register's loads.

=== ============================================== ========= ================================= =========
No. Consumer                                       Now, mW   Change                            Saving
=== ============================================== ========= ================================= =========
1   decoder input register (640)                   1.459     gate per subchannel               0.61
2   decoder stage 2 data (512)                     1.067     gate per subchannel               0.45
3   decoder stage 3 data (512)                     0.993     gate per subchannel               0.41
4   decoder stage 1 data (512)                     0.962     gate per subchannel               0.40
5   decoder syndrome and lane registers (336)      0.60      gate per subchannel               0.21
6   decoder logic, repair and hold cells           3.235     data held while not valid         1.0
7   decoder leaf buffers (75)                      1.146     subtrees below the new gates      0.54
8   error counters (160)                           0.21      one gate                          0.17
9   read-queue poison bits (128)                   0.170     four gates of 32 rows             0.11
10  merge and encoder stages (612)                 1.518     one gate a stage                  0.07
=== ============================================== ========= ================================= =========

The ten add up to about 4.0 mW against the 2.57 mW asked for, before what the new layout
gives back in hold and repair buffers. Moving the gates to their banks should shorten the
gated branches further, which is not estimated. The port buffers (1.16 mW) are needed at every
port, and the link flit registers and the DFI output registers already follow their traffic.

Not covered
-----------

The breakdown is that of a single workload run at the grade's clocks, on the kit's Liberty and
the project's estimated memory views. Glitches are not counted, as in the sign-off.
