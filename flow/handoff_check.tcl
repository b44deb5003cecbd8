source flow/settings.tcl

set step $::env(STEP)
set handoff_dir [from_env HANDOFF_DIR $build_dir/handoff]
set work_dir [from_env HANDOFF_WORK $build_dir/handoff_work]
set modes {func shift capture}
set corners {SS TT FF}
# The hand-off and the sign-off time the same netlist with parasitics of two extractions and
# different reference pins, so a few ps apart is expected; more needs a reason.
set agree_ps [from_env AGREE_PS 3.0]
# Endpoint by endpoint the two extractions move slacks by about 1 to 3 ps (median); a constraint
# that differs moves many endpoints by more.
set median_ps [from_env MEDIAN_PS 5.0]
file mkdir $work_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst path of one side: slack, startpoint, endpoint.
proc worst_path {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    fail "no $side path"
  }
  return [list [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [$worst pin]]]
}

# Drivers without parasitics, those that drive nothing left out (unused outputs of full
# adders, a dangling clock leaf buffer).
proc unannotated_loads {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {Found \d+ partially} $line]} {
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set others 1
    } else {
      set net [get_nets -quiet $name]
      set others 0
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $others} {
      lappend missing $name
    }
  }
  return $missing
}

# Clock gates whose rising clock does not pass: no enabled CLK->GCLK arc set with a rise.
proc blocked_clock_gates {} {
  set gates 0
  set blocked {}
  foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    incr gates
    set name [get_full_name $cell]
    sta::redirect_string_begin
    report_edges -from [get_pins $name/CLK] -to [get_pins $name/GCLK]
    set text [sta::redirect_string_end]
    set rising 0
    foreach arcs [regexp -all -inline {CLK -> GCLK combinational\n(?:  [^\n]*\n?)*} $text] {
      if {![regexp {Disabled} $arcs] && [regexp {\^ -> \^} $arcs]} {
        set rising 1
      }
    }
    if {!$rising} {
      lappend blocked $name
    }
  }
  return [list $gates [llength $blocked]]
}

# The slack of every timed endpoint of one side, into a file; returns their number.
proc write_endpoints {channel side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $channel "$side\t[get_full_name [$end pin]]\t[ps [$end slack]]"
  }
  return [llength $ends]
}

switch $step {
  time {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [from_env HANDOFF_SDC $handoff_dir/$mode.sdc]
    suppress_msg 1212
    foreach lib [dict get $corner_liberty $corner] {
      read_liberty $lib
    }
    read_verilog $handoff_dir/$design.v
    link_design $design
    read_spef $handoff_dir/$design.spef

    # Every query of the constraints must find something, or its command constrains nothing.
    set misses {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      rename $query unchecked_$query
      proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY -quiet {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          lappend ::misses "QUERY $args"
        }
        return $found
      }]
    }
    set read_error [catch {read_sdc $sdc} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      rename $query {}
      rename unchecked_$query $query
    }
    if {[llength $misses]} {
      foreach miss [lrange $misses 0 9] {
        puts "no match: $miss"
      }
      fail "[llength $misses] queries of $sdc match nothing in the hand-off netlist"
    }
    if {$read_error} {
      fail "$sdc: $message"
    }
    set missing [unannotated_loads]
    if {[llength $missing]} {
      fail "[llength $missing] driven nets have no parasitics in the hand-off SPEF, such as [lindex $missing 0]"
    }

    # As the sign-off times a mode: recovery and removal, the clock-gating checks, and the
    # common clock path credited between a rising and a falling edge (the lockup latches).
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set ::sta_crpr_mode same_pin
    lassign [worst_path max] setup setup_from setup_to
    lassign [worst_path min] hold hold_from hold_to
    set channel [open $work_dir/ends_${mode}_$corner.tsv w]
    set setup_ends [write_endpoints $channel max]
    set hold_ends [write_endpoints $channel min]
    close $channel
    lassign [blocked_clock_gates] gates blocked
    report_checks -path_delay max -format full_clock_expanded -digits 2 > $work_dir/paths_${mode}_$corner.txt
    report_checks -path_delay min -format full_clock_expanded -digits 2 >> $work_dir/paths_${mode}_$corner.txt
    set channel [open $work_dir/time_${mode}_$corner.txt w]
    puts $channel [join [list $mode $corner $setup $hold $setup_from $setup_to $hold_from $hold_to \
                           $setup_ends $hold_ends $gates $blocked] \t]
    close $channel
    puts "mode $mode at $corner: setup $setup ps ($setup_to), hold $hold ps ($hold_to),\
      $setup_ends and $hold_ends endpoints, $blocked of $gates clock gates pass no rising clock"
  }

  table {
    set report [from_env SIGNOFF_REPORT $build_dir/signoff/$design/report.json]
    set def [from_env DEF $pnr_dir/6_final.def]
    set digest [lindex [exec sha256sum $def] 0]
    # The sign-off's figures by name, and whether its run had this layout.
    set figures {}
    set same_layout 0
    set source "no sign-off report ($report)"
    if {[file exists $report]} {
      set channel [open $report]
      set text [read $channel]
      close $channel
      foreach {- name value} [regexp -all -inline {"((?:setup|hold)_slack_\w+_(?:SS|TT|FF)_ns)":\s*(-?[0-9.eE+-]+)} $text] {
        dict set figures $name $value
      }
      # The whole path, since a frozen comparison can list another layout's DEF of the same name.
      set def_pattern [string map [list NAME [string map {. \\.} $def]] {"(?:[^"]*/)?NAME":\s*"([0-9a-f]+)"}]
      if {[regexp $def_pattern $text -> signed]} {
        set same_layout [expr {$signed eq $digest}]
      }
      set source [expr {$same_layout ? "the sign-off's report.json of this layout"
                        : "the sign-off's report.json of another layout, so not compared"}]
    }
    # The sign-off's own reports of a mode and corner: its endpoints and its worst one, per side.
    proc signoff_ends {report mode corner side} {
      set path [file dirname $report]/timing/$mode/$corner/sta.tsv
      if {![file exists $path]} {
        return {0 {}}
      }
      set channel [open $path]
      set count 0
      set slacks {}
      set worst {}
      while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
          continue
        }
        incr count
        lassign [lrange $fields 4 5] slack pin
        set slack [expr {$slack * 1000}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
          dict set slacks $pin $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $pin]
        }
      }
      close $channel
      return [list $count [lindex $worst 1] $slacks]
    }

    # Slack of each endpoint of one side in a fresh session.
    proc own_ends {path side} {
      set slacks {}
      set channel [open $path]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] kind pin slack
        if {$kind eq $side && (![dict exists $slacks $pin] || $slack < [dict get $slacks $pin])} {
          dict set slacks $pin $slack
        }
      }
      close $channel
      return $slacks
    }

    set rows {}
    set blocked_in {}
    set compared 0
    set endpoint_rows {}
    set notes {}
    set unexplained {}
    set largest 0.0
    foreach mode $modes {
      foreach corner $corners {
        set path $work_dir/time_${mode}_$corner.txt
        if {![file exists $path]} {
          fail "no timing of mode $mode at $corner ($path)"
        }
        set channel [open $path]
        lassign [split [string trim [read $channel]] \t] - - setup hold setup_from setup_to hold_from hold_to \
          setup_ends hold_ends gates blocked
        close $channel
        if {$blocked > 0} {
          dict set blocked_in "$mode $corner" "$blocked of $gates"
        }
        foreach side {setup hold} sta_side {max min} {
          set mine [set $side]
          set ends [set ${side}_ends]
          set end [set ${side}_to]
          set name ${side}_slack_${mode}_${corner}_ns
          lassign [signoff_ends $report $mode $corner $sta_side] their_ends their_end their_slacks
          # Endpoint by endpoint, where both time it: the median and the largest difference.
          set own [own_ends $work_dir/ends_${mode}_$corner.tsv $sta_side]
          set gaps {}
          set median ""
          set at_theirs -
          dict for {pin slack} $their_slacks {
            if {[dict exists $own $pin]} {
              lappend gaps [list [expr {[dict get $own $pin] - $slack}] $pin]
            }
          }
          if {$same_layout && [llength $gaps]} {
            set sorted [lsort -real -index 0 [lmap gap $gaps {list [expr {abs([lindex $gap 0])}] {*}$gap}]]
            set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
            lassign [lindex $sorted end] - largest_gap largest_at
            set at_theirs [expr {[dict exists $own $their_end] ? [dict get $own $their_end] : "-"}]
            lappend endpoint_rows [format "%-8s %-6s %-6s %7d %8.1f %+8.1f  %-9s %s" $mode $corner $side \
              [llength $gaps] $median $largest_gap $at_theirs $largest_at]
          }
          set theirs -
          set diff -
          if {[dict exists $figures $name]} {
            set theirs [format %.1f [expr {[dict get $figures $name] * 1000}]]
            set diff [format %+.1f [expr {$mine - $theirs}]]
          }
          set asked [expr {($side eq "setup" && $corner eq "SS") || ($side eq "hold" && $corner in {FF TT}) ? "*" : ""}]
          lappend rows [format "%-8s %-6s %-6s %9s %9s %7s %1s %7s %7s  %s" $mode $corner $side $mine $theirs $diff \
                          $asked $ends [expr {$their_ends ? $their_ends : "-"}] $end]
          if {!$same_layout || $diff eq "-"} {
            continue
          }
          incr compared
          set largest [expr {max($largest, abs($diff))}]
          set apart [expr {abs($diff) > $agree_ps}]
          set fewer [expr {$their_ends && $ends != $their_ends}]
          set spread [expr {$median ne "" && $median > $median_ps}]
          if {!$apart && !$fewer && !$spread} {
            continue
          }
          set label "$mode $corner $side"
          if {$blocked > 0} {
            lappend notes "$label ($diff ps, $ends endpoints against $their_ends): $blocked of $gates clock gates\
              pass no rising clock in this session, so the registers behind them go untimed (see THE KIT'S CLOCK GATE)."
          } elseif {!$fewer && !$spread && ([string match scan_lockup_* [set ${side}_from]]
                                            || [string match scan_lockup_* [lindex [split $end /] 0]])} {
            lappend notes "$label ($diff ps): the worst path here starts or ends at a lockup latch, whose\
              common clock path between a rising and a falling edge the sign-off credits and this timer\
              does not (see LOCKUP LATCHES); endpoint by endpoint the median difference is\
              [format %.1f $median] ps."
          } elseif {!$fewer && !$spread && $end ne $their_end && [dict exists $their_slacks $end]} {
            set theirs_here [format %.1f [expr {[dict get $their_slacks $end]}]]
            lappend notes "$label ($diff ps): the worst endpoint here ($end) is another than the sign-off's,\
              which times it at $theirs_here ps against [set $side] here; the delays differ by the parasitics\
              (see PARASITICS), and endpoint by endpoint the median difference is [format %.1f $median] ps."
          } elseif {!$fewer && !$spread && $end eq $their_end} {
            lappend notes "$label ($diff ps): the same worst path as the sign-off's (to $end), with other delays,\
              which come from the parasitics (see PARASITICS); endpoint by endpoint the median difference is\
              [format %.1f $median] ps."
          } else {
            lappend unexplained "$label ($diff ps, $ends endpoints against $their_ends, worst at $end against\
              $their_end, median difference by endpoint [expr {$median eq "" ? "-" : [format %.1f $median]}] ps)"
          }
        }
      }
    }

    set channel [open $handoff_dir/timing_check.txt w]
    puts $channel "TIMING OF THE HAND-OFF IN A FRESH SESSION"
    puts $channel ""
    puts $channel "Each standalone SDC of this folder read once per corner in a timing session that has only"
    puts $channel "$design.v, $design.spef, the kit's Liberty of the corner and the memory views"
    puts $channel "of the corner, with the recovery, removal and clock-gating checks on, as the sign-off times a"
    puts $channel "mode. Worst slack in ps beside the sign-off's, from $source"
    puts $channel "([file tail $def] $digest)."
    puts $channel "Rows marked * are the figures of the integration notes: setup at SS, hold at FF and TT."
    puts $channel "Endpoints are those timed, here and in the sign-off's reports."
    puts $channel ""
    puts $channel [format "%-8s %-6s %-6s %9s %9s %7s %1s %7s %7s  %s" mode corner check handoff signoff diff "" \
                    ends signoff worst_endpoint_here]
    foreach row $rows {
      puts $channel $row
    }
    puts $channel ""
    puts $channel [format "Largest difference %.1f ps. A difference over %.1f ps, another count of endpoints, or a median\
      difference by endpoint over %.1f ps needs a reason:" $largest $agree_ps $median_ps]
    foreach note $notes {
      puts $channel "  $note"
    }
    foreach item $unexplained {
      puts $channel "  $item: NO REASON FOUND"
    }
    puts $channel ""
    puts $channel "ENDPOINT BY ENDPOINT"
    puts $channel "The slack of each endpoint timed both here and in the sign-off's reports: how many, the median"
    puts $channel "and the largest difference (here minus sign-off, ps), and the slack here at the sign-off's"
    puts $channel "worst endpoint of the row."
    puts $channel ""
    puts $channel [format "%-8s %-6s %-6s %7s %8s %8s  %-9s %s" mode corner check common median largest \
                    at_worst largest_at]
    foreach row $endpoint_rows {
      puts $channel $row
    }
    puts $channel ""
    puts $channel "REFERENCE PINS"
    puts $channel "The sign-off picks the register nearest the mean clock arrival at each corner, so at each corner"
    puts $channel "another pin; the standalone SDC names one pin for all three, whose distance from the mean at"
    puts $channel "each corner its header gives. Port paths move by that much."
    puts $channel ""
    puts $channel "PARASITICS"
    puts $channel "The hand-off SPEF is the flow's extraction of the routed layout. The sign-off extracts the layout"
    puts $channel "again with its own extractor and settings, so the wire delays of a path differ, by a few ps on"
    puts $channel "most and more on long wires (see ENDPOINT BY ENDPOINT)."
    puts $channel ""
    puts $channel "LOCKUP LATCHES"
    puts $channel "A lockup latch opens on the falling edge of the clock whose rising edge launches or captures"
    puts $channel "its neighbours. The sign-off takes the pessimism of their common clock path off, and this"
    puts $channel "timer does not, so a path through a latch has up to the derate of that path less slack here"
    puts $channel "(25 to 65 ps, see ENDPOINT BY ENDPOINT)."
    puts $channel ""
    puts $channel "THE KIT'S CLOCK GATE"
    puts $channel "The kit's ICG Liberty has an unconditional CLK->GCLK arc set and a conditional one, a fall arc"
    puts $channel "only, when \"(ENA) + (!ENA * SE)\". With scan_en held at 1 (shift) the condition is true, and"
    puts $channel "the standalone OpenSTA then disables the unconditional arcs: no rising clock passes any clock"
    puts $channel "gate, and every register and memory behind one goes untimed in shift. The timer of this check"
    puts $channel "and the sign-off keep them. A top level that times shift mode must check that its timer does"
    puts $channel "too; capture and func are not affected."
    if {[dict size $blocked_in]} {
      puts $channel "In this check: [join [lmap {key value} $blocked_in {string cat "$key $value gates"}] {, }]."
    } else {
      puts $channel "In this check no clock gate blocks the rising clock."
    }
    close $channel
    puts [format "largest difference from the sign-off %.1f ps, %d explained" $largest [llength $notes]]
    if {[llength $unexplained]} {
      fail "the hand-off timing differs from the sign-off's with no reason found in [join $unexplained {; }]"
    }
    if {!$compared} {
      puts "pass: the standalone SDCs time in a fresh session; nothing compared ($source)"
    } else {
      puts "pass: the hand-off timing agrees with the sign-off, or differs for a reason given in timing_check.txt"
    }
  }

  default {
    fail "unknown STEP $step"
  }
}
