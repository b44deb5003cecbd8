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

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
