source scripts/check_common.tcl

set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set domains {clk_core clk_lnk clk_fab}

read_corner_liberty SS
read_database
read_sdc $sdc_func

# TREE
# Without a tree the clocks have no insertion delay to speak of, so the figures are N/A and
# the check fails.
set missing {}
foreach clock $domains {
  set largest [largest_clock_net $clock]
  if {$largest > $tree_leaf_limit} {
    figure clock_skew_${clock}_ps N/A
    figure clock_insertion_${clock}_ps N/A
    lappend missing "$clock ($largest register clock pins on one net)"
  }
}
if {[llength $missing] > 0} {
  check_fail "no clock tree yet: [join $missing {, }]"
}

# LATENCY AT SS
# Latency is the rising clock's arrival at each sink from the clock port, derates off.
# Insertion delay counts every register and memory clock pin. Skew counts the flip-flops
# only, because the flow sets the memories' clock pins early on purpose.
unset_timing_derate
set_propagated_clock [all_clocks]
set parasitics [load_parasitics [from_env SPEF $build_dir/checks/extracted.spef]]
puts "clocks propagated at SS, parasitics $parasitics"

set memory_pins [memory_clock_pins]

set failed 0
foreach clock $domains {
  set earliest inf
  set latest -inf
  set flops 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr flops
  }
  set insertion $latest
  set memories 0
  if {[dict exists $memory_pins $clock]} {
    foreach pin [dict get $memory_pins $clock] {
      set insertion [expr {max($insertion, [clock_arrival $pin])}]
      incr memories
    }
  }
  if {$flops == 0} {
    check_fail "no flip-flop on $clock"
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-9s %5d flops %2d memory pins, latency %.1f to %.1f ps, insertion %.1f ps" \
    $clock $flops $memories $earliest $latest $insertion]
  figure clock_skew_${clock}_ps [format %.1f $skew]
  figure clock_insertion_${clock}_ps [format %.1f $insertion]
  if {$skew > $skew_limit_ps} {
    puts [format "FAIL: %s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit_ps]
    set failed 1
  }
  if {$insertion > $insertion_limit_ps} {
    puts [format "FAIL: %s insertion delay %.1f ps is over %.0f ps" $clock $insertion $insertion_limit_ps]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
check_pass "clock skew and insertion delay within limits in every domain"
