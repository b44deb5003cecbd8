source flow/settings.tcl
source flow/checks.tcl

# A failing check raises an error here, so that every case runs in one session.
proc flow_fail {message} {
  error "FLOW CHECK FAILED: $message"
}

set passed 0
set failed 0
proc expect_failure {name pattern script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "pass: $name ($message)"
      incr ::passed
      return
    }
    puts "FAIL: $name stopped for another reason: $message"
  } else {
    puts "FAIL: $name was not caught"
  }
  incr ::failed
}

foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_db $pnr_dir/1_floorplan.odb
set block [ord::get_db_block]

# CONSTRAINTS
read_checked_sdc tests/cases/unconstrained.sdc
expect_failure "unconstrained endpoint" "*unconstrained endpoints*" {
  check_constrained $pnr_dir/test_check_setup.txt
}
expect_failure "constraint that matches nothing" "*match nothing*" {
  read_checked_sdc tests/cases/unmatched.sdc
}

# MACROS
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set first [lindex $macros 0]
set second [lindex $macros 1]
lassign [$first getLocation] x y
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

move_macro $first $x [expr {$y + 1}]
expect_failure "macro off the rows" "*not on a row boundary*" {
  check_macros
}
move_macro $first {*}[$second getLocation]
expect_failure "overlapping macros" "*overlap*" {
  check_macros
}
move_macro $first 0 $y
expect_failure "macro outside the core" "*outside the core*" {
  check_macros
}
move_macro $first $x $y
check_macros

# SUPPLIES
set supply [$first findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "unconnected supply pin" "*not on a supply net*" {
  check_supplies
}
$supply connect $supply_net

# THERMAL KEEP-OUT
check_keepout
set keepout_box ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == [dbu $keepout_size]} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout_box keep_x1 keep_y1 keep_x2 keep_y2
set centre_x [expr {($keep_x1 + $keep_x2) / 2}]
set centre_y [expr {($keep_y1 + $keep_y2) / 2}]

# A memory one site off the M5 pitch, and one whose halo reaches the keep-out
check_macro_places $keepout_box
move_macro $first [expr {$x + [dbu 0.054]}] $y
expect_failure "macro off the M5 pitch" "*off the M5 pitch*" {
  check_macro_places $keepout_box
}
set step [dbu 0.432]
set width [[$first getBBox] getDX]
move_macro $first [expr {$step * int(ceil(double($keep_x1 - $width) / $step))}] [expr {$keep_y2 + [dbu 0.54]}]
expect_failure "macro halo over the keep-out" "*overlaps the thermal keep-out*" {
  check_macro_places $keepout_box
}
move_macro $first $x $y

set tap [lindex [lmap inst [$block getInsts] {
  expr {[string match TAPCELL* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
set tap_location [$tap getLocation]
set tap_status [$tap getPlacementStatus]
$tap setPlacementStatus PLACED
$tap setLocation $centre_x $centre_y
expect_failure "cell in the keep-out" "*lies in the keep-out*" {
  check_keepout
}
$tap setLocation {*}$tap_location
$tap setPlacementStatus $tap_status

set tech [ord::get_db_tech]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M3" && [$box xMin] == $keep_x1 && [$box yMin] == $keep_y1} {
    odb::dbObstruction_destroy $obstruction
  }
}
expect_failure "keep-out without its M3 blockage" "*no routing blockage on M3*" {
  check_keepout
}
odb::dbObstruction_create $block [$tech findLayer M3] {*}$keepout_box

set net [odb::dbNet_create $block test_keepout_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {$keep_x1 - [dbu 1.0]}] $centre_y
$encoder addPoint [expr {$keep_x2 + [dbu 1.0]}] $centre_y
$encoder end
expect_failure "M4 wire across the keep-out" "*lie in the keep-out*" {
  check_keepout
}
odb::dbNet_destroy $net
check_keepout

# DESIGN RULE REPORTS
set report [open $pnr_dir/test_drc.rpt w]
puts $report "markers: none found"
close $report
expect_failure "unreadable design rule report" "*unreadable report*" {
  count_markers $pnr_dir/test_drc.rpt
}
set report [open $pnr_dir/test_drc.rpt w]
puts $report "violation type: Short\n  srcs: net1 net2\nviolation type: Metal Spacing\n  srcs: net3"
close $report
if {[count_markers $pnr_dir/test_drc.rpt] == 2} {
  puts "pass: two markers counted"
  incr passed
} else {
  puts "FAIL: two markers not counted"
  incr failed
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
