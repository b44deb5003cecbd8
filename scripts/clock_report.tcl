source scripts/check_common.tcl

# Clock latencies for the top level, one corner a session: the mean and range over each
# domain's flip-flops, its memory clock pins, and the flip-flops that take an input port
# or drive an output port. Derates are off, as for the top's own tree.
set corner [from_env CORNER SS]
set domains {clk_core clk_lnk clk_fab}

read_corner_liberty $corner
read_database
read_sdc $sdc_func
unset_timing_derate
set_propagated_clock [all_clocks]
puts "corner $corner, parasitics [load_parasitics [from_env SPEF $build_dir/checks/extracted.spef]]"

proc spread {values} {
  if {[llength $values] == 0} {
    check_fail "no clock pins to measure"
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS
# Flip-flops within reach of a data port. Resets and test ports are left out, since they
# reach synchronizers and scan flops rather than the interface registers.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    if {![regexp {^(rst_|scan_|test_)} [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
set port_cells {}
foreach pin [get_fanout -from [data_ports [all_inputs -no_clocks]] -endpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}

set memory_pins [memory_clock_pins]

# LATENCY BY DOMAIN
puts [format "%-8s %-9s %-10s %6s %9s %9s %9s" corner clock sinks count mean_ps min_ps max_ps]
foreach clock $domains {
  set flops {}
  set ports {}
  set memories {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin]
    lappend flops $arrival
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      lappend ports $arrival
    }
  }
  if {[dict exists $memory_pins $clock]} {
    foreach pin [dict get $memory_pins $clock] {
      lappend memories [clock_arrival $pin]
    }
  }
  foreach {sinks values} [list registers $flops port_regs $ports memories $memories] {
    if {$sinks eq "memories" && [llength $values] == 0} {
      continue
    }
    lassign [spread $values] count mean low high
    puts [format "%-8s %-9s %-10s %6d %9.1f %9.1f %9.1f" $corner $clock $sinks $count \
      $mean $low $high]
  }
}
