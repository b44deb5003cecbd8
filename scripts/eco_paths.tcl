source scripts/check_common.tcl

set mode [from_env MODE func]
set corner [from_env CORNER SS]
read_corner_liberty $corner
read_database
set clock_tree_built [tree_in_database]
if {!$clock_tree_built} {
  check_fail "no clock tree in $::env(DB)"
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $::env(SPEF)]

# SLACK AT NAMED ENDPOINTS
# With ENDPOINTS given, only the worst setup and hold slack at each of those pins, for the run
# records' before-and-after tables.
if {[from_env ENDPOINTS ""] ne ""} {
  puts "mode $mode at $corner, parasitics $parasitics"
  foreach name $::env(ENDPOINTS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      check_fail "no pin $name in $::env(DB)"
    }
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -to $pin]
      set slack [expr {[llength $paths] == 0 ? "untimed" : [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]}]
      puts [format "%-7s %-2s %-5s %9s  %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $name]
    }
  }
  exit
}

# PATHS OF THE ECO
# Every path through an output of an ECO cell (eco_cell_* unless CELLS names them), and every
# path into a new register, if REGISTERS names any.
set register_names [from_env REGISTERS ""]
set registers [expr {$register_names eq "" ? {} : [get_cells $register_names]}]
set cells [concat [get_cells -quiet [from_env CELLS eco_cell_*]] $registers]
if {[llength $cells] == [llength $registers]} {
  check_fail "no ECO cells in $::env(DB)"
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set inputs [get_pins -quiet -of_objects $registers -filter "direction == input"]
puts "mode $mode at $corner, parasitics $parasitics"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through $outputs -group_path_count 5 -endpoint_path_count 1]
  if {[llength $inputs] > 0} {
    lappend paths {*}[find_timing_paths -path_delay $side -to $inputs -group_path_count 5 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    check_fail "no $side path of the ECO in mode $mode"
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_full_name [$path startpoint]] [get_full_name [$path pin]] \
                    [expr {[$path slack] * 1e12}]]
  }
  foreach row [lrange [lsort -unique -real -index 2 $rows] 0 4] {
    lassign $row start end slack
    puts [format "%-7s %-2s %-5s %9.1f  %s -> %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $slack $start $end]
  }
}
