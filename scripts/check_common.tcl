source flow/settings.tcl

# RESULTS
# A check prints each measured figure on a line of its own and stops with a non-zero exit
# at the first miss, or when it cannot measure.
proc figure {name value} {
  puts "FIGURE $name $value"
}

proc check_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc check_pass {message} {
  puts "pass: $message"
}

# LIBRARIES
proc read_corner_liberty {corner} {
  foreach lib $::liberty_files {
    set path [string map [list _${::lib_corner}_ _${corner}_] $lib]
    if {![file exists $path]} {
      check_fail "no $corner library $path"
    }
    read_liberty $path
  }
  set macro_lib $::macro_dir/${::macro_name}_[string tolower $corner].lib
  if {![file exists $macro_lib]} {
    check_fail "no $corner library $macro_lib"
  }
  read_liberty $macro_lib
}

# DATABASE
# An .odb comes from the place-and-route tool, a DEF from any tool that reads the LEFs.
proc read_database {} {
  if {![info exists ::env(DB)]} {
    check_fail "no database given (DB)"
  }
  set path $::env(DB)
  if {![file exists $path]} {
    check_fail "no database $path"
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  puts "database: $path"
  return [ord::get_db_block]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A clock counts as having a tree once no net carries more than this many register clock
# pins. Before the tree the root and gate nets carry hundreds to thousands of them.
set tree_leaf_limit 64

proc largest_clock_net {clock} {
  set largest 0
  array set loads {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      set count [incr loads([$net getName])]
      set largest [expr {max($largest, $count)}]
    }
  }
  return $largest
}

# The same rule on the database alone, for use before the constraints are read: the
# constraints time the ports from the tree's mean arrival once ::clock_tree_built is set.
proc tree_in_database {} {
  set largest 0
  array set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set count [incr loads([[$clock_pin getNet] getName])]
    set largest [expr {max($largest, $count)}]
  }
  return [expr {$largest > 0 && $largest <= $::tree_leaf_limit}]
}

# PARASITICS
# A routed layout is extracted with the kit's rules, which hold one model, once per
# database: the SPEF is kept with the check's files and read again while it is newer
# than the database.
proc load_parasitics {spef} {
  if {[is_routed]} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DB)]} {
      set rules $::platform_dir/rcx_patterns.rules
      if {![file exists $rules]} {
        check_fail "no extraction rules $rules"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      # Written aside and renamed, so that two checks at once never read half a file.
      file mkdir [file dirname $spef]
      write_spef $spef.[pid]
      file rename -force $spef.[pid] $spef
    }
    read_spef $spef
    return "extracted from the routing ($spef)"
  }
  source $::rc_script
  estimate_parasitics -placement
  return "estimated from the placement (set_wire_rc)"
}

# CLOCK PINS
# Memory clock pins are found through the clocks that reach them, because the register
# query misses a memory pin that launches nothing, such as a write clock.
proc memory_clock_pins {} {
  set memory_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [sta::db_to_sta_pin $iterm]
        foreach clock [get_property $pin clocks] {
          dict lappend memory_pins [get_name $clock] $pin
        }
      }
    }
  }
  return $memory_pins
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    check_fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}
