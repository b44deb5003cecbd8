source scripts/check_common.tcl

# FAILING ENDPOINTS OF ONE MODE AT ONE CORNER
# Every setup and hold endpoint of a routed database with a slack under SLACK_PS (0 unless
# given), sorted into classes by the unit or port of its start and end, with the worst path of
# each class in full. For the run records.
set mode [from_env MODE func]
set slack_limit [from_env SLACK_PS 0]
set corner [from_env CORNER SS]
set output [from_env OUTPUT failing_paths.txt]
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  check_fail "no constraints $sdc for mode $mode"
}

read_corner_liberty $corner
read_database
set clock_tree_built [tree_in_database]
read_sdc $sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set parasitics [load_parasitics [from_env SPEF $build_dir/checks/extracted.spef]]

# A class is the start's and the end's unit and register (or port) name, indices dropped.
proc point_name {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_full_name $cell] eq ""} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set cell [get_full_name $cell]
  regsub -all {\[\d+\]} $cell {} cell
  regsub -all {_\d+_$} $cell {} cell
  regsub {\$_.*$} $cell {} cell
  regsub {\.g_[a-z]+\.} $cell {.} cell
  return $cell
}

# Delay of the hold cells on a path, as hold repair names them
proc hold_delay {path} {
  set total 0.0
  set count 0
  set previous ""
  foreach point [$path points] {
    set pin [$point pin]
    set arrival [$point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match "${::hold_prefix}*" [get_full_name $cell]]
        && [get_property $pin direction] eq "output" && $previous ne ""} {
      set total [expr {$total + $arrival - $previous}]
      incr count
    }
    set previous $arrival
  }
  return [list $count [expr {$total * 1e12}]]
}

set channel [open $output w]
puts $channel "mode $mode at $corner, parasitics $parasitics"
foreach side {max min} {
  set title [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $slack_limit]
  set classes {}
  foreach path $ends {
    set key "[point_name [$path startpoint]] -> [point_name [$path endpoint]]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 $slack 0.0 $path]
    }
    lassign [dict get $classes $key] count worst total worst_path
    if {$slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    dict set classes $key [list [incr count] $worst [expr {$total + $slack}] $worst_path]
  }
  puts $channel ""
  puts $channel "$title: [llength $ends] endpoints under $slack_limit ps in [dict size $classes] classes"
  puts $channel [format "%8s %10s %10s %5s %8s  %s" endpoints worst_ps total_ps holds hold_ps class]
  set sorted [lsort -real -index 2 [lmap {key item} $classes {list $key {*}$item}]]
  foreach row $sorted {
    lassign $row key count worst total path
    lassign [hold_delay $path] holds held
    puts $channel [format "%8d %10.1f %10.1f %5d %8.1f  %s" $count $worst $total $holds $held $key]
  }
  foreach row $sorted {
    lassign $row key count worst total path
    puts $channel ""
    puts $channel "worst $title path of $key"
    with_output_to_variable text {
      report_checks -path_delay $side -from [$path startpoint] -to [$path endpoint] \
        -format full_clock_expanded -fields {slew capacitance fanout}
    }
    puts $channel $text
  }
}
close $channel
puts "pass: endpoints under $slack_limit ps of $mode at $corner in $output"
