source flow/settings.tcl
source flow/checks.tcl

read_db $pnr_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "no net scan_en"
}

# SCAN SWAP
# Each DFFHQNx* becomes the SDFHx* of the same drive and Vt, under the same name. The
# reset synchronizers' flops have asynchronous pins and no scan twin, so they stay.
# SI takes the flop's own QN until the chains are stitched after global placement:
# a shared tie net would pull every flop toward one place.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![regexp {^(DFFHQNx[0-9]+)(_.*)$} $old_name -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    flow_fail "$old_name has no scan twin"
  }
  set new_master [$db findMaster [dict get $scan_flop_map $flop]$suffix]
  if {$new_master eq "NULL"} {
    flow_fail "no master [dict get $scan_flop_map $flop]$suffix"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block scan_open_$swapped]
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  flow_fail "$left flops were not swapped"
}
check_supplies

write_db $pnr_dir/2_scan.odb
