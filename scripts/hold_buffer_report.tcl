source scripts/check_common.tcl

# A hold cell is classed by the worst hold path through it over the three modes, the path it
# is there for. One that no mode times is traced through the netlist to the ports that feed it.

set limit_pct 8.0
set modes {func capture shift}
set step $::env(STEP)
set work_dir [from_env HANDOFF_WORK $build_dir/handoff_work]
set output [from_env OUTPUT $build_dir/handoff/hold_buffers.txt]
set parasitics [from_env SPEF $pnr_dir/6_final.spef]
file mkdir $work_dir [file dirname $output]

proc is_hold_cell {inst} {
  return [expr {[string match ${::hold_prefix}* [$inst getName]] || [regexp {^(HB|DLY)} [[$inst getMaster] getName]]}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return ""
}

proc mode_file {mode} {
  return $::work_dir/hold_cells_$mode.tsv
}

switch $step {
  mode {
    set mode $::env(MODE)
    read_corner_liberty TT
    set block [read_database]
    set clock_tree_built [tree_in_database]
    read_sdc constraints/$mode.sdc
    if {$clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    if {$parasitics ne ""} {
      read_spef $parasitics
    }
    set worst [sta::worst_slack_cmd min]
    if {$worst eq "" || $worst > 1e20} {
      check_fail "no hold check in mode $mode"
    }
    set violations [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
                               -endpoint_path_count 1 -slack_max 0]]
    set channel [open [mode_file $mode].tmp w]
    puts $channel "worst\t[format %.1f [expr {$worst * 1e12}]]\t$violations"
    foreach inst [$block getInsts] {
      if {![is_hold_cell $inst]} {
        continue
      }
      set pin [output_pin $inst]
      set best ""
      if {$pin ne ""} {
        foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
          if {$best eq "" || [$end slack] < [$best slack]} {
            set best $end
          }
        }
      }
      if {$best eq ""} {
        puts $channel "cell\t[$inst getName]\t-"
      } else {
        puts $channel [join [list cell [$inst getName] [format %.1f [expr {[$best slack] * 1e12}]] \
          [get_full_name [get_property $best startpoint]] [get_full_name [$best pin]]] \t]
      }
    }
    close $channel
    file rename -force [mode_file $mode].tmp [mode_file $mode]
    figure hold_slack_${mode}_TT_ps [format %.1f [expr {$worst * 1e12}]]
    puts "mode $mode: worst TT hold [format %.1f [expr {$worst * 1e12}]] ps, $violations violations"
  }

  report {
    read_corner_liberty TT
    set block [read_database]
    set dbu [$block getDbUnitsPerMicron]
    # The functional clocks give each register its domain.
    read_sdc constraints/func.sdc
    set domain_of {}
    foreach pin [all_registers -clock_pins] {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks] == 1} {
        dict set domain_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] [lindex $clocks 0]
      }
    }

    # The worst path through each cell over the modes; on equal slack the earlier mode.
    set worst_of {}
    set mode_hold {}
    foreach mode $::modes {
      if {![file exists [mode_file $mode]]} {
        check_fail "no hold paths of mode $mode ([mode_file $mode]); run STEP=mode MODE=$mode first"
      }
      set channel [open [mode_file $mode]]
      while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "worst"} {
          dict set mode_hold $mode [lrange $fields 1 2]
          continue
        }
        lassign $fields - name slack start end
        if {$slack eq "-"} {
          continue
        }
        if {![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 0]} {
          dict set worst_of $name [list $slack $mode $start $end]
        }
      }
      close $channel
    }

    proc interface {port} {
      foreach {pattern name} {
        {^lnk_} link {^dfi_} DFI {^sch_} scheduler {^ahb_} AHB {^rst_} resets
        {^(scan_in|scan_out|scan_en|test_mode|test_clk)} {test ports}
      } {
        if {[regexp $pattern $port]} {
          return $name
        }
      }
      return ""
    }

    # The domain of a register or memory pin: the one functional clock of the register, or of
    # the memory port the pin belongs to (rd_* or wr_*).
    proc domain {pin} {
      lassign [split_pin $pin] cell port
      if {![dict exists $::domain_of $cell]} {
        return ""
      }
      set clocks [dict get $::domain_of $cell]
      if {[dict size $clocks] == 1} {
        return [lindex [dict values $clocks] 0]
      }
      dict for {clock_pin clock} $clocks {
        if {[regexp {^(rd|wr)_} $port -> side] && [string match */${side}_clk $clock_pin]} {
          return $clock
        }
      }
      return ""
    }

    proc split_pin {pin} {
      set at [string last / $pin]
      if {$at < 0} {
        return [list "" $pin]
      }
      return [list [string range $pin 0 [expr {$at - 1}]] [string range $pin [expr {$at + 1}] end]]
    }

    proc is_macro {cell} {
      set inst [[ord::get_db_block] findInst $cell]
      return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
    }

    # {class reason} of one cell; class "" when no rule decides.
    proc classify {inst} {
      set name [$inst getName]
      if {![dict exists $::worst_of $name]} {
        # No mode times a path through it: the ports that feed it, through the netlist.
        set pin [input_pin $inst]
        set ports {}
        set registers 0
        foreach start [get_fanin -to $pin -startpoints_only -trace_arcs all] {
          if {[regexp / [get_full_name $start]]} {
            incr registers
          } else {
            dict set ports [interface [get_full_name $start]] [get_full_name $start]
          }
        }
        if {$registers == 0 && [dict size $ports] == 1 && [lindex [dict keys $ports] 0] ne ""} {
          return [list "port inputs: [lindex [dict keys $ports] 0]" \
                    "no mode times it; fed by [join [lsort -unique [dict values $ports]] {, }] alone, which every mode holds constant"]
        }
        return [list "" "no mode times a path through it, and it is fed by [dict size $ports] interfaces and $registers registers"]
      }
      lassign [dict get $::worst_of $name] slack mode start end
      lassign [split_pin $start] start_cell start_port
      lassign [split_pin $end] end_cell end_port
      set start_is_port [expr {$start_cell eq ""}]
      set end_is_port [expr {$end_cell eq ""}]
      if {!$end_is_port && [is_macro $end_cell]} {
        return [list "memory inputs" ""]
      }
      if {!$start_is_port && !$end_is_port && ($end_port eq "SI" || [string match scan_lockup* $end_cell])} {
        return [list "scan hops" ""]
      }
      if {$start_is_port} {
        set kind [interface $start]
        if {$kind eq ""} {
          return [list "" "worst path from port $start, of no known interface"]
        }
        return [list "port inputs: $kind" ""]
      }
      if {$end_is_port} {
        set kind [interface $end]
        if {$kind eq ""} {
          return [list "" "worst path to port $end, of no known interface"]
        }
        return [list "port outputs: $kind" ""]
      }
      set from [domain $start]
      set to [domain $end]
      if {$from eq "" || $to eq ""} {
        return [list "" "no domain for [expr {$from eq "" ? $start : $end}]"]
      }
      if {$from ne $to} {
        return [list "crossings timed in capture" ""]
      }
      return [list "other" "register to register within $from, timed in $mode"]
    }

    # AREAS AND CLASSES
    set cell_area 0.0
    set kinds {}
    set classes {}
    set masters {}
    set undecided {}
    set reasons {}
    set listing [open $work_dir/hold_cells.txt w]
    puts $listing [format "%-18s %-20s %8s %-28s %8s %-8s %s" cell master area_um2 class slack_ps mode "startpoint -> endpoint"]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set cell_area [expr {$cell_area + $area}]
      if {![is_hold_cell $inst]} {
        continue
      }
      set kind [expr {[string match ${hold_prefix}* [$inst getName]] ? "hold buffers" : "delay cells"}]
      dict update kinds $kind item {
        lassign [expr {[info exists item] ? $item : {0 0.0}}] count sum
        set item [list [incr count] [expr {$sum + $area}]]
      }
      dict update masters [$master getName] item {
        lassign [expr {[info exists item] ? $item : {0 0.0}}] count sum
        set item [list [incr count] [expr {$sum + $area}]]
      }
      lassign [classify $inst] class reason
      if {$class eq ""} {
        lappend undecided "[$inst getName]: $reason"
        set class undecided
      }
      if {$reason ne ""} {
        dict incr reasons "$class: $reason"
      }
      dict update classes $class item {
        lassign [expr {[info exists item] ? $item : {0 0.0}}] count sum
        set item [list [incr count] [expr {$sum + $area}]]
      }
      set path [expr {[dict exists $worst_of [$inst getName]] ? [dict get $worst_of [$inst getName]] : {- - - -}}]
      lassign $path slack mode start end
      puts $listing [format "%-18s %-20s %8.3f %-28s %8s %-8s %s -> %s" [$inst getName] [$master getName] $area \
                       $class $slack $mode $start $end]
    }
    close $listing
    if {$cell_area == 0} {
      check_fail "no standard cells in the database"
    }
    set hold_count 0
    set hold_area 0.0
    dict for {kind item} $kinds {
      incr hold_count [lindex $item 0]
      set hold_area [expr {$hold_area + [lindex $item 1]}]
    }
    set share [expr {100.0 * $hold_area / $cell_area}]

    # THE REPORT
    set shown {}
    set order {"port inputs: link" "port inputs: DFI" "port inputs: scheduler" "port inputs: AHB"
               "port inputs: resets" "port inputs: test ports" "memory inputs" "crossings timed in capture"
               "scan hops" "port outputs: link" "port outputs: DFI" "port outputs: scheduler"
               "port outputs: AHB" "port outputs: test ports" "other" "undecided"}
    set channel [open $output w]
    puts $channel "HOLD BUFFERS AND DELAY CELLS"
    puts $channel ""
    puts $channel "Database [file tail $::env(DB)], the routed layout. Hold buffers are the cells hold repair"
    puts $channel "inserted (named $hold_prefix*), delay cells the kit's HB* and DLY* cells not so named. Area is"
    puts $channel "the cell's outline; the standard-cell area leaves out memories, taps, fill and decaps."
    puts $channel ""
    puts $channel [format "%-32s %6s %10s %8s" "" count area_um2 share]
    foreach kind {"hold buffers" "delay cells"} {
      lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0}}] count area
      puts $channel [format "%-32s %6d %10.2f %7.2f%%" $kind $count $area [expr {100.0 * $area / $cell_area}]]
    }
    puts $channel [format "%-32s %6d %10.2f %7.2f%%   limit under %.0f%%" "together" $hold_count $hold_area \
                    $share $limit_pct]
    puts $channel [format "%-32s %6s %10.2f" "standard cells" "" $cell_area]
    puts $channel ""
    puts $channel "By master:"
    foreach master [lsort [dict keys $masters]] {
      lassign [dict get $masters $master] count area
      puts $channel [format "  %-30s %6d %10.2f %7.2f%%" $master $count $area [expr {100.0 * $area / $cell_area}]]
    }
    puts $channel ""
    puts $channel "WHERE THEY SIT"
    puts $channel "By the worst hold path through each cell over the three modes at TT: its endpoint on a"
    puts $channel "memory; a scan input fed by a register (scan hop); its startpoint an input port, by"
    puts $channel "interface; its endpoint an output port; registers of two functional domains (a crossing,"
    puts $channel "timed in the test modes, where test_clk drives every tree); else other, with the reason."
    puts $channel ""
    puts $channel [format "%-32s %6s %10s %8s" "" count area_um2 share]
    foreach class [concat $order [lsort [dict keys $classes]]] {
      if {![dict exists $classes $class] || [dict exists $shown $class]} {
        continue
      }
      dict set shown $class 1
      lassign [dict get $classes $class] count area
      puts $channel [format "%-32s %6d %10.2f %7.2f%%" $class $count $area [expr {100.0 * $area / $cell_area}]]
    }
    if {[dict size $reasons]} {
      puts $channel ""
      puts $channel "Reasons:"
      dict for {reason count} $reasons {
        puts $channel [format "  %5d  %s" $count $reason]
      }
    }
    puts $channel ""
    puts $channel "TT HOLD SLACK OF EACH MODE"
    puts $channel "The mode constraints of the repository on the same database and its SPEF, clocks propagated."
    puts $channel ""
    puts $channel [format "%-8s %12s %10s" mode worst_ps violations]
    foreach mode {func shift capture} {
      lassign [dict get $mode_hold $mode] worst count
      puts $channel [format "%-8s %12s %10s" $mode $worst $count]
    }
    puts $channel ""
    puts $channel "Each cell with its class and path: hold_cells.txt of the hand-off work folder."
    close $channel

    figure hold_cell_area_pct [format %.2f $share]
    puts [format "hold buffers and delay cells: %d, %.2f um2, %.2f%% of %.2f um2" $hold_count $hold_area $share $cell_area]
    set failed 0
    if {[llength $undecided]} {
      foreach item [lrange $undecided 0 9] {
        puts "  undecided: $item"
      }
      puts "FAIL: [llength $undecided] hold cells fit no class"
      set failed 1
    }
    if {$share >= $limit_pct} {
      puts [format "FAIL: hold and delay cells take %.2f%% of the standard-cell area, the limit is under %.1f%%" \
              $share $limit_pct]
      set failed 1
    }
    if {$failed} {
      exit 1
    }
    check_pass [format "hold and delay cells %.2f%% of the standard-cell area, every one placed (%s)" $share $output]
  }

  default {
    check_fail "unknown STEP $step"
  }
}
