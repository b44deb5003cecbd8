source flow/settings.tcl

# The port budgets count from one register for the three corners, the one whose largest
# distance from its clock's mean arrival at SS, TT or FF is least, named by its flat clock
# pin so that the top's timer takes its latency at each corner.

set step $::env(STEP)
set mode $::env(MODE)
set handoff_dir [from_env HANDOFF_DIR $build_dir/handoff]
set work_dir [from_env HANDOFF_WORK $build_dir/handoff_work]
set mode_sdc [from_env MODE_SDC constraints/$mode.sdc]
set corners {SS TT FF}
set database [from_env DB $pnr_dir/6_final.odb]
set parasitics [from_env SPEF $pnr_dir/6_final.spef]
set repository [file normalize [pwd]]
file mkdir $handoff_dir $work_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_layout {corner} {
  foreach lib [dict get $::corner_liberty $corner] {
    read_liberty $lib
  }
  read_db $::database
}

proc relative {path} {
  set full [file normalize $path]
  if {[string first $::repository/ $full] == 0} {
    return [string range $full [string length $::repository/] end]
  }
  return $full
}

# READING THE SOURCES
# The mode SDC is sourced, not read with read_sdc, so that each command knows its file and
# line. Files of the repository are read as they are; the sign-off's helper is not read, and
# at_mean_arrival is the proc of the step instead. Any other file outside the repository
# cannot go into a standalone SDC.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_propagated_clock set_case_analysis set_logic_zero set_logic_one
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_timing_derate
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_fanout set_max_capacitance set_min_capacitance
  set_clock_gating_check set_sense set_data_check set_max_time_borrow set_min_pulse_width
  set_operating_conditions set_wire_load_model set_wire_load_mode group_path set_ideal_network
}
set sdc_queries {
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

set calls {}
set queries {}

# The caller's place in a constraint file, or "" for a call from a proc or from this script.
proc caller_site {level} {
  set frame [info frame $level]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return ""
  }
  set file [file normalize [dict get $frame file]]
  if {$file ni $::constraint_files} {
    return ""
  }
  return [list $file [dict get $frame line]]
}

proc recorded_command {command args} {
  set site [caller_site -2]
  set result [handoff_real_$command {*}$args]
  if {$site ne ""} {
    lappend ::calls [list {*}$site $command $args]
  }
  return $result
}

proc recorded_query {command args} {
  set site [caller_site -2]
  set result [handoff_real_$command {*}$args]
  if {$site ne "" && $result ne "" && ![dict exists $::queries $result]} {
    dict set ::queries $result [list $command $args]
  }
  return $result
}

proc handoff_source {args} {
  set path [lindex $args end]
  set full [file normalize $path]
  if {$full eq [file normalize $::sdc_dir/sdc.tcl]} {
    return
  }
  if {[string first $::repository/ $full] != 0} {
    fail "[relative [info script]] sources $path, outside the repository"
  }
  if {$full ni $::constraint_files} {
    lappend ::constraint_files $full
  }
  uplevel 1 [list handoff_real_source {*}$args]
}

proc mean_clock_arrival {args} {
  fail "the mode constraints ask mean_clock_arrival, which this script does not resolve"
}

# Sources the mode SDC with every SDC command and query watched, then puts the commands back.
proc read_sources {path} {
  set ::constraint_files [list [file normalize $path]]
  set wrapped {}
  foreach command [concat $::sdc_commands $::sdc_queries source] {
    if {[info commands ::$command] eq ""} {
      continue
    }
    rename ::$command ::handoff_real_$command
    lappend wrapped $command
    if {$command eq "source"} {
      interp alias {} ::source {} ::handoff_source
    } elseif {$command in $::sdc_queries} {
      interp alias {} ::$command {} ::recorded_query $command
    } else {
      interp alias {} ::$command {} ::recorded_command $command
    }
  }
  set status [catch {uplevel #0 [list source $path]} message]
  foreach command $wrapped {
    interp alias {} ::$command {}
    rename ::handoff_real_$command ::$command
  }
  if {$status} {
    fail "reading $path: $message"
  }
}

# LATENCIES
# The rising-edge registers of a clock, memories and cells that drive a clock (clock gates)
# left out, as the sign-off's helper counts them, and the latency of each, midway between
# early and late.
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $found
}

proc latency_file {mode corner} {
  return $::work_dir/latency_${mode}_$corner.tsv
}

# The register nearest the mean at every corner: {clock {pin name means {corner ps} offsets {corner ps}}}
proc reference_pins {mode} {
  set latencies {}
  foreach corner $::corners {
    set path [latency_file $mode $corner]
    if {![file exists $path]} {
      fail "no latencies of mode $mode at $corner ($path); run STEP=measure first"
    }
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] clock pin time
      dict set latencies $clock $corner $pin $time
    }
    close $channel
  }
  set chosen {}
  dict for {clock by_corner} $latencies {
    set means {}
    foreach corner $::corners {
      if {![dict exists $by_corner $corner]} {
        fail "clock $clock has no registers at $corner"
      }
      set times [dict values [dict get $by_corner $corner]]
      dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set ranked {}
    foreach pin [lsort [dict keys [dict get $by_corner [lindex $::corners 0]]]] {
      set offsets {}
      set worst 0.0
      foreach corner $::corners {
        if {![dict exists $by_corner $corner $pin]} {
          set worst inf
          break
        }
        set offset [expr {[dict get $by_corner $corner $pin] - [dict get $means $corner]}]
        dict set offsets $corner $offset
        set worst [expr {max($worst, abs($offset))}]
      }
      if {$worst ne "inf"} {
        lappend ranked [list $worst $pin $offsets]
      }
    }
    if {![llength $ranked]} {
      fail "clock $clock has no register at all three corners"
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] worst pin offsets
    dict set chosen $clock [dict create name $pin means $means offsets $offsets \
                              registers [llength $ranked]]
  }
  return $chosen
}

# WRITING
# Each argument of a recorded command goes out as the query that made it, as the source
# wrote it, or else by the names of its objects.
proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc query_of_objects {objects} {
  set types [lsort -unique [lmap object $objects {object_type $object}]]
  set commands {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
                LibertyCell get_lib_cells}
  if {[llength $types] != 1 || ![dict exists $commands [lindex $types 0]]} {
    fail "cannot name objects of kind [join $types {, }] in a standalone SDC"
  }
  set names [lmap object $objects {get_full_name $object}]
  return "\[[list [dict get $commands [lindex $types 0]] [join $names { }]]\]"
}

proc sdc_word {word} {
  if {$word ne "" && [dict exists $::queries $word]} {
    lassign [dict get $::queries $word] command arguments
    return "\[[join [concat [list $command] [lmap argument $arguments {sdc_word $argument}]] { }]\]"
  }
  if {[llength $word] > 0 && [string is list $word]} {
    set objects 1
    foreach item $word {
      if {[object_type $item] eq ""} {
        set objects 0
        break
      }
    }
    if {$objects} {
      return [query_of_objects $word]
    }
  }
  return [list $word]
}

proc file_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# The comments and blank lines of a file between two lines, code left out.
proc comments_between {path from to} {
  set text {}
  set blank 0
  foreach line [lrange [file_lines $path] $from [expr {$to - 2}]] {
    if {[string trim $line] eq ""} {
      set blank 1
    } elseif {[regexp {^\s*#} $line]} {
      if {$blank && $from > 0} {
        lappend text ""
      }
      set blank 0
      lappend text [string trim $line]
    }
  }
  return $text
}

proc write_standalone {path mode sources chosen} {
  set channel [open $path w]
  set design $::design
  puts $channel "# $design, mode $mode: standalone constraints of the hand-off"
  puts $channel "#"
  puts $channel "# Written by flow/handoff_sdc.tcl from [join [lmap file $::constraint_files {relative $file}] {, }]"
  puts $channel "# as they run on the routed database, for $design.v and $design.spef of this folder."
  puts $channel "# Every command below is one that the sources ran, with the variables and queries of the"
  puts $channel "# sources resolved and their comments kept; nothing here needs the project or the sign-off."
  puts $channel "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
  if {[dict size $chosen] > 0} {
    puts $channel "#"
    puts $channel "# REFERENCE PINS"
    puts $channel "# The port budgets count from each clock's mean arrival at its registers (the rising-edge"
    puts $channel "# flops; memories and clock gates left out). Here that is the clock pin of the register nearest"
    puts $channel "# the mean at SS, TT and FF together, by its flat name in the netlist, so that the timer takes"
    puts $channel "# the pin's latency at each corner. Mean latency and the pin's distance from it, in ps:"
    dict for {clock item} $chosen {
      set means [dict get $item means]
      set offsets [dict get $item offsets]
      puts $channel [format "#   %-9s %s" $clock [dict get $item name]]
      puts $channel [format "#   %-9s mean %s; pin off by %s (of %d registers)" "" \
        [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $means $corner]}] ", "] \
        [join [lmap corner $::corners {format "%s %+.1f" $corner [dict get $offsets $corner]}] ", "] \
        [dict get $item registers]]
    }
  }
  puts $channel ""
  puts $channel "current_design $design"
  puts $channel "set_units -time ps -capacitance fF"

  set done {}
  set current ""
  foreach call $::calls {
    lassign $call file line command arguments
    if {$file ne $current} {
      puts $channel ""
      puts $channel "# ---- [relative $file]"
      set current $file
    }
    set from [expr {[dict exists $done $file] ? [dict get $done $file] : 0}]
    if {$line > $from} {
      foreach text [comments_between $file $from $line] {
        puts $channel $text
      }
      dict set done $file $line
    }
    puts $channel [join [concat [list $command] [lmap argument $arguments {sdc_word $argument}]] { }]
    if {$command eq "set_driving_cell"} {
      puts $channel "# (The sign-off timed the block with this driver; a timing view of the block is written without it.)"
    }
  }

  puts $channel ""
  puts $channel "# ---- written for the hand-off"
  puts $channel "# The block is routed with its clock trees, so every clock is propagated. The derates above"
  puts $channel "# are early and late ones, for on-chip-variation analysis. The sign-off also times recovery"
  puts $channel "# and removal at asynchronous pins and the clock-gating checks."
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel "set_operating_conditions -analysis_type on_chip_variation"
  close $channel
}

# Constraints as the timer holds them, without the writer's header lines.
proc held_constraints {path} {
  write_sdc -no_timestamp -digits 6 $path
  return [lsearch -all -inline -not -regexp [file_lines $path] {^# (generated-by|libraries):}]
}

# STEPS
switch $step {
  measure {
    set corner $::env(CORNER)
    read_layout $corner
    set ::clock_tree_built 1
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    read_sources $mode_sdc
    read_spef $parasitics
    set_propagated_clock [all_clocks]
    set channel [open [latency_file $mode $corner].tmp w]
    foreach clock [all_clocks] {
      set found [register_latencies $clock]
      dict for {pin time} $found {
        puts $channel "[get_name $clock]\t$pin\t$time"
      }
      puts "mode $mode, $corner: [get_name $clock] at [dict size $found] registers"
    }
    close $channel
    file rename -force [latency_file $mode $corner].tmp [latency_file $mode $corner]
  }
  write {
    set chosen [reference_pins $mode]
    read_layout TT
    set ::clock_tree_built 1
    set used {}
    proc at_mean_arrival {clock} {
      if {![dict exists $::chosen $clock]} {
        fail "no reference pin measured for clock $clock"
      }
      dict set ::used $clock 1
      set pin [get_pins [dict get $::chosen $clock name]]
      if {[llength $pin] != 1} {
        fail "reference pin [dict get $::chosen $clock name] not found"
      }
      return [list -clock $clock -reference_pin $pin]
    }
    read_sources $mode_sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set chosen [dict filter $chosen script {clock item} {dict exists $used $clock}]
    held_constraints $work_dir/${mode}_sources.sdc
    write_standalone $handoff_dir/$mode.sdc.tmp $mode $mode_sdc $chosen
    file rename -force $handoff_dir/$mode.sdc.tmp $handoff_dir/$mode.sdc
    puts "mode $mode: [llength $calls] commands from [llength $constraint_files] files,\
      reference pins for [join [dict keys $chosen] {, }] -> $handoff_dir/$mode.sdc"
    dict for {clock item} $chosen {
      puts "  $clock [dict get $item name]"
    }
  }
  readback {
    read_layout TT
    read_sdc $handoff_dir/$mode.sdc
    set before [file_lines $work_dir/${mode}_sources.sdc]
    set before [lsearch -all -inline -not -regexp $before {^# (generated-by|libraries):}]
    set after [held_constraints $work_dir/${mode}_readback.sdc]
    if {$before ne $after} {
      set shown 0
      foreach a $before b $after {
        if {$a ne $b && $shown < 5} {
          puts "sources:    $a"
          puts "standalone: $b"
          incr shown
        }
      }
      fail "the standalone $mode.sdc does not give the constraints of its sources\
        (compare $work_dir/${mode}_sources.sdc and ${mode}_readback.sdc)"
    }
    puts "pass: $mode.sdc read back gives the same [llength $after] lines of constraints as its sources"
  }
  default {
    fail "unknown STEP $step"
  }
}
