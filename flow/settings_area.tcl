# AREA RECOVERY
# Release 3.0's netlist, placement and tree, with its standard-cell area cut after the tree.

# FLOORPLAN
# The placement check's band follows core_utilization, which stays release 3.0's while the
# placed netlist is release 3.0's. The routed window's top is the cell-area goal of 4,716 um2
# with release 3.0's taps and memories (8,569.0 of 13,090.0 um2), and its bottom leaves room
# for a smaller netlist than the cells that stay before any hold cell (about 64.3%).
set routed_utilization {63.5 65.5}

# REPAIR
# The DFI read and link inputs need about 43 and 47 ps at FF in the test modes, most of which
# the largest delay cell gives as their port buffer, once for every load. The data outputs
# take the smallest delay cell, as repair had made most of their buffers in release 3.0.
set port_buffer_cells {
  dfi_rddata[*]   HB4xp67_ASAP7_75t_R
  lnk_in_data[*]  HB4xp67_ASAP7_75t_R
  lnk_in_be[*]    HB4xp67_ASAP7_75t_R
  lnk_out_data[*] HB1xp67_ASAP7_75t_R
  ahb_hrdata[*]   HB1xp67_ASAP7_75t_R
  dfi_wrdata[*]   HB1xp67_ASAP7_75t_R
}
# Release 3.0 kept 31 ps of setup slack at SS. Setup repair gives 10 ps of it up, which saves
# buffers, and hold repair keeps 6 ps in hand, not 10, since the recovery stage times the
# routed layout and mends what routing leaves under its margin.
set setup_margin -10
set hold_margin 6

# RECOVERY
# An edit is judged before its nets are routed again, and routed wires can come out shorter
# (one scan input path lost 15 ps that way), so every edit is timed again once routed and
# extracted, against the final margin. The flow's constraints are 5 to 7 ps more pessimistic
# than the test modes on the port paths, which covers the final margin of 1 ps.
set recovery_corners {SS TT FF}
set recovery_hold_margin 0
set recovery_final_margin 1
set recovery_setup_margin 20
set recovery_rounds 4
# Repair's buffers for slew (load_slew) stay. A joined net of a removed repair buffer of more
# loads or a longer span than these broke the slew limit at SS in a trial.
set recovery_buffer_prefixes {rebuffer}
set recovery_span_limit 20                  ;# um, half the perimeter of a joined net
set recovery_load_limit 4
