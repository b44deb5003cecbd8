source scripts/check_common.tcl

set block [read_database]

# Half-perimeter wire length of the signal nets, in all and on each memory port and data port
# group
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
}

array set length {}
array set count {}
proc add {group value} {
  if {![info exists ::length($group)]} {
    set ::length($group) 0.0
    set ::count($group) 0
  }
  set ::length($group) [expr {$::length($group) + $value}]
  incr ::count($group)
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set hpwl [net_hpwl $net]
  add total $hpwl
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^(u_[a-z_]+)} [$inst getName] -> queue
      regexp {^([a-z]+)_} [[$iterm getMTerm] getName] -> port
      add "memory $queue $port" $hpwl
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(dfi_rddata|dfi_wrdata|lnk_in_data|lnk_out_data)\[} [$bterm getName] -> bus]} {
      add "port $bus" $hpwl
    }
  }
}

puts [format "%-40s %8s %12s" group nets hpwl_um]
foreach group [lsort [array names length]] {
  puts [format "%-40s %8d %12.1f" $group $count($group) $length($group)]
}
