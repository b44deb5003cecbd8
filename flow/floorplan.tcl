source flow/settings.tcl
source flow/checks.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

read_checked_sdc $sdc_func
check_constrained $pnr_dir/1_floorplan_check_setup.txt

# CORE SIZE
# Cell area from the netlist, plus the scan swap, hold buffers and repair, over the
# target utilization, with the macros counted in full.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set budget [expr {($cell_area + $scan_swap_area * $flops) * (1 + $hold_allowance + $repair_allowance)}]
set core_target [expr {($budget + $macro_area) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_height [expr {$row_height * round(sqrt($core_target / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_aspect * $core_height / $site_width)}]

# Once frozen, the outline no longer follows the netlist's area.
if {[llength $frozen_core_size] == 2} {
  puts [format "formula core %.3f x %.3f um, frozen outline used" $core_width $core_height]
  lassign $frozen_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "cells %.1f um2, %d flops, macros %.1f um2, budget %.1f um2" \
  $cell_area $flops $macro_area $budget]
puts [format "core %.3f x %.3f um (%.1f um2 for %.1f), die %.3f x %.3f um, aspect %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_target \
  $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tracks.tcl

# MACROS
# One row below the link band: the write queue in the west half with its write pins
# north, the read queue in the east half mirrored, so that its read pins face north.
set write_macros {}
set read_macros {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]] {
  switch -glob $name {
    u_write_queue* { lappend write_macros [$block findInst $name] }
    u_read_queue* { lappend read_macros [$block findInst $name] }
    default { flow_fail "macro $name belongs to no queue" }
  }
}

set master [[lindex $write_macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

if {[llength $macro_places] == 0} {
  # The write queue starts at the west core edge and the read queue ends at the east one,
  # so the channel between the groups takes the width that is left. Each macro x is a
  # multiple of the site and of the M5 pitch, so that its pins meet M5 tracks.
  set x_step 0.432
  set pitch [expr {$x_step * ceil(($macro_width + $macro_spacing) / $x_step)}]
  set core_box [$block getCoreArea]
  set core_x [microns [$core_box xMin]]
  set core_y [microns [$core_box yMin]]
  set west_x [expr {$x_step * ceil($core_x / $x_step)}]
  set east_x [expr {$x_step * floor(([microns [$core_box xMax]] - $macro_width) / $x_step)}]
  set read_x [expr {$east_x - ([llength $read_macros] - 1) * $pitch}]
  set gap [expr {$read_x - ($west_x + ([llength $write_macros] - 1) * $pitch + $macro_width)}]
  if {$gap < $macro_group_gap} {
    flow_fail [format "the macro row leaves a channel of %.2f um, under %.2f um" $gap $macro_group_gap]
  }
  set y [expr {$core_y + $row_height * floor(($core_height - $link_band - $macro_height) / $row_height)}]

  set x $west_x
  foreach inst $write_macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $pitch}]
  }
  set x $read_x
  foreach inst $read_macros {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    set x [expr {$x + $pitch}]
  }
  puts [format "macro row at y %.3f um, channel %.2f um between the queues" $y $gap]
} else {
  # Each memory at its place from the settings
  set placed {}
  foreach {queue index x y orient} $macro_places {
    switch $queue {
      write { set inst [lindex $write_macros $index] }
      read { set inst [lindex $read_macros $index] }
      default { flow_fail "memory place for an unknown queue $queue" }
    }
    if {$inst eq "" || $inst in $placed} {
      flow_fail "no $queue-queue memory $index to place, or placed twice"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend placed $inst
    puts [format "%s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
  }
  if {[llength $placed] != [llength $write_macros] + [llength $read_macros]} {
    flow_fail "[llength $placed] memories placed of [expr {[llength $write_macros] + [llength $read_macros]}]"
  }
}
foreach inst [concat $write_macros $read_macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# THERMAL KEEP-OUT
# No cell, and no wire or strap below M6, in a square centred across the die, a third of
# the die height up from the south edge.
set keepout_x [expr {$die_width / 2 - $keepout_size / 2}]
set keepout_y [expr {$die_height * $keepout_center_y_share - $keepout_size / 2}]
set keepout [list [dbu $keepout_x] [dbu $keepout_y] \
                  [dbu [expr {$keepout_x + $keepout_size}]] [dbu [expr {$keepout_y + $keepout_size}]]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer $keepout_route_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
check_macro_places $keepout

# Rows are cut at the keep-out, so that no rail and no tap lands inside it.
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2
      || [$box xMax] <= $keep_x1 || [$box xMin] >= $keep_x2} {
    continue
  }
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set last_x [expr {$origin_x + [$row getSiteCount] * $pitch}]
  odb::dbRow_destroy $row
  set left_sites [expr {($keep_x1 - $origin_x) / $pitch}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL \
      $left_sites $pitch
  }
  set right_x [expr {$origin_x + $pitch * int(ceil(double($keep_x2 - $origin_x) / $pitch))}]
  set right_sites [expr {($last_x - $right_x) / $pitch}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orient HORIZONTAL \
      $right_sites $pitch
  }
}

# PINS
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pdn.tcl
check_supplies

write_db $pnr_dir/1_floorplan.odb
