# The file runs in a safe interpreter where only SDC commands exist, as stubs, so that a
# source command, a Tcl variable or a proc shows up as an error. No path of this machine may
# stand in it, in a comment either.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_clock_sense set_propagated_clock
  set_case_analysis set_logic_zero set_logic_one set_driving_cell set_drive set_input_transition
  set_load set_fanout_load set_timing_derate set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_fanout set_max_capacitance set_min_capacitance set_clock_gating_check set_sense
  set_data_check set_max_time_borrow set_min_pulse_width set_operating_conditions
  set_wire_load_model set_wire_load_mode group_path set_ideal_network
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

proc scan_stub {command args} {
  return "<$command>"
}

proc scan_unknown {args} {
  error "[lindex $args 0] is no SDC command"
}

proc standalone_sdc_problems {path} {
  if {![file exists $path]} {
    return [list "no file $path"]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set problems {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {(^|[;\[\{]\s*)source\s} [string trimleft $line]] && ![regexp {^\s*#} $line]} {
      lappend problems "line $number: source command"
    }
    if {[regexp {(^|[\s"'=(\[\{])(~?/[A-Za-z0-9_.+-]+/[^\s]*)} $line -> before machine_path]} {
      lappend problems "line $number: machine path $machine_path"
    }
  }
  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $::sdc_commands {
    $reader alias $command scan_stub $command
  }
  $reader alias unknown scan_unknown
  if {[catch {$reader invokehidden eval $text} message]} {
    lappend problems "does not run as plain SDC: $message"
  }
  interp delete $reader
  return $problems
}

if {[info exists ::env(SDC_FILES)]} {
  set failed 0
  foreach path $::env(SDC_FILES) {
    set problems [standalone_sdc_problems $path]
    if {[llength $problems]} {
      foreach problem [lrange $problems 0 9] {
        puts "  [file tail $path] $problem"
      }
      puts "FAIL: [file tail $path] does not stand alone ([llength $problems] problems)"
      set failed 1
    } else {
      puts "pass: [file tail $path] stands alone"
    }
  }
  exit $failed
}
