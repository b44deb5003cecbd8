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
set macro_name [from_env MACRO ram_1w1r_128x64]     ;# the queue memory
set macro_liberty_files [list $macro_dir/${macro_name}_ss.lib]

# Cells and memories at each corner, for repair and the reports after the tree
set corner_liberty {}
foreach corner {SS TT FF} {
  set files {}
  foreach file [concat $liberty_files $macro_liberty_files] {
    lappend files [string map [list _${lib_corner}_ _${corner}_ _[string tolower $lib_corner].lib \
                                 _[string tolower $corner].lib] $file]
  }
  dict set corner_liberty $corner $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $macro_dir/$macro_name.lef]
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
set macro_cells [list $macro_name]
set sdc_func [from_env SDC_FUNC constraints/func.sdc]
set sdc_flow [from_env SDC_FLOW constraints/flow_repair.sdc]
set sdc_dir /opt/signoff

# FLOORPLAN
set site_name asap7sc7p5t
set core_utilization 0.53
set routed_utilization {52.0 54.0}          ;# percent, cells, taps and macros after routing
set core_aspect 1.6                         ;# width over height, long edges north and south
set scan_swap_area 0.073                    ;# um2 per flop, SDFHx1 over DFFHQNx1
set hold_allowance 0.08
set repair_allowance 0.05                   ;# repair buffers and clock tree
# Frozen at RTL freeze from the first routed pass, which used 52.8% of this core.
set frozen_core_size {162.000 101.250}
set core_margin_x 2.16                      ;# die edge to core, room for pin shapes
set core_margin_y 1.35                      ;# 2.16 / 1.6, so die and core share the aspect

# The nine macros span 153.6 um of a core about 162 um wide, so the macros of a group
# stand side by side. Their sides hold no pins, only the macro grid's straps.
set macro_halo 1.08                         ;# rows cut around each macro
set macro_spacing 0.216                     ;# between neighbours of one group
set macro_group_gap 4.32                    ;# least channel for pointer and control wires
set link_band 10.8                          ;# core north edge to macro top
# An outline of its own lists each memory's place instead: queue, index, lower left corner on
# the die in um, and orientation.
set macro_places {}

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

# CLOCK TREE
set functional_clocks {clk_core clk_lnk clk_fab}
# Times are in ps, the unit of the Liberty files. The tree is built at SS, where a clock pin's
# slew is about 1.3 times its slew at TT, so 65 ps here stays under the 60 ps limit there.
set clock_buffers {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 65
set clock_wire_layer M5
set clock_trunk_layers M6-M7
# The kit's width table on M6 and M7 allows 0.032 um and then 0.16 um, so the trunk rule
# keeps the width and doubles the spacing.
set clock_trunk_rule {width *1 spacing *2}
set memory_clock_buffer BUFx16f_ASAP7_75t_L
set memory_clock_advance 40                 ;# memory clock pins ahead of their domain's registers
set memory_tap_buffer BUFx12_ASAP7_75t_L
set tree_delay_buffer BUFx4_ASAP7_75t_L

# REPAIR
set repair_corners {SS FF}                  ;# setup at the first, hold at both
set setup_margin 0
set hold_margin 10
set hold_prefix hold                        ;# hold repair's names for its cells
# Hold repair may use the kit's delay cells, which give about twice a buffer's delay for
# their area. They are barred elsewhere with the other small cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Port buffer cell by port name pattern, the first match taken; the tool's choice for the rest
set port_buffer_cells {}

# RECOVERY
# A level that recovers area after routing names the corners of its recovery stage.
set recovery_corners {}
set recovery_buffer_prefixes {}            ;# repair's buffers that the stage may take out too

# ROUTE AND FILL
set extraction_rules $platform_dir/rcx_patterns.rules
# Decaps fill the free sites before detailed routing, so that the router sees their first
# metal; fillers take the gaps of under four sites that are left, after routing. Only the
# R flavour, the one of lowest leakage.
# The kit's Liberty has no figure for them. Capacitance in fF, VDD to VSS, at TT is from
# make decap_capacitance: a small-signal run at 1 GHz of the kit's transistor netlist of each
# cell with its device models, wiring left out (0.324 fF a pair of 3-fin devices at SS,
# 0.396 at TT, 0.498 at FF).
set decap_cells {
  DECAPx10_ASAP7_75t_R 3.96
  DECAPx6_ASAP7_75t_R  2.37
  DECAPx4_ASAP7_75t_R  1.58
  DECAPx2_ASAP7_75t_R  0.79
  DECAPx1_ASAP7_75t_R  0.40
}
# Target in fF: nine times the cells' switched capacitance per cycle, for a droop of 10% from
# local charge alone (18.8 mW of the 41.8 mW at 0.7 V and 1 GHz: 38 pF). The free sites hold
# about a quarter of it, so every gap of four sites or more takes decaps, the rows of worst
# IR drop first.
set decap_target_cap 350000
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# SPEED GRADE
# The DDR5-8800 grade adds its own settings to those above.
set speed_grade [from_env SPEED_GRADE 8000]
set spare_cells {}
set spare_prefix spare_
set spare_points {}
if {$speed_grade != 8000} {
  source flow/settings_$speed_grade.tcl
}

# OUTLINE
# A derivative in another outline sets its own outline, memories, spares and windows last.
set outline [from_env OUTLINE ""]
if {$outline ne ""} {
  source flow/settings_$outline.tcl
}

# LEVEL
# A level built on a derivative adds its settings after the derivative's.
set level [from_env LEVEL ""]
if {$level ne ""} {
  source flow/settings_$level.tcl
}
