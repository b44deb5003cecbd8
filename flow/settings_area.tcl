# AREA RECOVERY
# Release 3.0's netlist, placement and tree, with its standard-cell area cut after the tree.

# FLOORPLAN
# The placement check's band follows core_utilization, which stays release 3.0's while the
# placed netlist is release 3.0's. The routed window's top is the cell-area goal of 4,716 um2
# with release 3.0's taps and memories (8,569.0 of 13,090.0 um2), and its bottom leaves room
# for a smaller netlist than the cells that stay before any hold cell (about 64.3%).
set routed_utilization {63.5 65.5}

# REPAIR
# The DFI read and link inputs need about 43 and 47 ps at FF in the test modes, of which a
# delay cell as their port buffer gives most, once for every load. The data outputs take the
# smallest delay cell, as repair had made most of their buffers in release 3.0.
set port_buffer_cells {
  dfi_rddata[*]   HB3xp67_ASAP7_75t_R
  lnk_in_data[*]  HB3xp67_ASAP7_75t_R
  lnk_in_be[*]    HB3xp67_ASAP7_75t_R
  lnk_out_data[*] HB1xp67_ASAP7_75t_R
  ahb_hrdata[*]   HB1xp67_ASAP7_75t_R
  dfi_wrdata[*]   HB1xp67_ASAP7_75t_R
}

# RECOVERY
# Its edits are timed before their nets are routed again. On one scan input path that came
# out 11 ps under the estimate, so the stage keeps 12 ps in hand.
set recovery_corners {SS TT FF}
set recovery_hold_margin 12
set recovery_setup_margin 20
# Repair's buffers for slew (load_slew) stay. A joined net of a removed repair buffer of more
# loads or a longer span than these broke the slew limit at SS in a trial.
set recovery_buffer_prefixes {rebuffer}
set recovery_span_limit 20                  ;# um, half the perimeter of a joined net
set recovery_load_limit 4
