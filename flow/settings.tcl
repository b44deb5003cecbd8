# DESIGN AND KIT
proc from_env {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design chipkill_slice
set build_dir [from_env BUILD build]
set synth_dir $build_dir/synth
set pnr_dir $build_dir/pnr
set netlist $synth_dir/$design.v
set macro_dir [from_env MACRO_DIR macros]
set platform_dir [from_env PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set threads [from_env THREADS 8]

set vt_flavours {RVT LVT SLVT}              ;# RVT first: it sets the library units
set lib_corner SS
set liberty_files {}
foreach vt $vt_flavours {
  set lib_dir $platform_dir/lib/NLDM
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
}
set macro_liberty_files [list $macro_dir/ram_1w1r_128x64_ss.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $macro_dir/ram_1w1r_128x64.lef]
set rc_script $platform_dir/setRC.tcl

# Flops without a scan twin, falling-edge flops, latches and the larger clock gates stay
# out of synthesis, so that every ordinary flop maps to DFFHQNx* and swaps to SDFHx*.
# The small x1p and xp cells stay out as in the kit's own flow, to ease pin access.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# SYNTHESIS
set macro_cells {ram_1w1r_128x64}
set sdc_func [from_env SDC_FUNC constraints/func.sdc]
set sdc_dir /opt/signoff

# FLOORPLAN
set site_name asap7sc7p5t
set core_utilization 0.53
set core_aspect 1.6                         ;# width over height, long edges north and south
set scan_swap_area 0.073                    ;# um2 per flop, SDFHx1 over DFFHQNx1
set hold_allowance 0.08
set repair_allowance 0.05                   ;# repair buffers and clock tree
set core_margin_x 2.16                      ;# die edge to core, room for pin shapes
set core_margin_y 1.35                      ;# 2.16 / 1.6, so die and core share the aspect

# The nine macros span 153.6 um of a core about 162 um wide, so the macros of a group
# stand side by side. Their sides hold no pins, only the macro grid's straps.
set macro_halo 1.08                         ;# rows cut around each macro
set macro_spacing 0.216                     ;# between neighbours of one group
set macro_group_gap 4.32                    ;# least channel for pointer and control wires
set link_band 10.8                          ;# core north edge to macro top

set keepout_size 12.0
set keepout_center_y_share [expr {1.0 / 3.0}]   ;# of the die height, from the south edge
set keepout_route_layers {M1 M2 M3 M4 M5}

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0                       ;# every cell then lies within 30 um of a tap

set pin_layer_ns M5
set pin_layer_we M4

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.24 pitch 15.36 offset 0.6}
set m6_m7_cut_pitch 0.078                   ;# V6 cut spacing of 45 nm
set macro_power_mw 2.5
set supply_voltage 0.63                     ;# SS corner
set ir_drop_limit_pct 2.0

# ROUTING LAYERS
set route_bottom_layer M1
set route_top_layer M7
set signal_layers M2-M7                     ;# M1 carries the cell pins and rails
set clock_layers M4-M7

# SCAN
set scan_chain_count 16
set scan_chain_max 800
set scan_domains {core clk_core lnk clk_lnk fab clk_fab}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_R
set sync_first_stage meta_q

# PLACEMENT
set place_density 0.62
set place_seed 1
