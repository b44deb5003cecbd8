source flow/settings.tcl
source flow/checks.tcl

# Worst setup slack of each class of functional path at one corner, on a stage's database
set stage $::env(STAGE)
set corner [from_env CORNER SS]
foreach lib [dict get $corner_liberty $corner] {
  read_liberty $lib
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $pnr_dir/$stage.spef]} {
  read_spef $pnr_dir/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc registers {pattern} {
  return [get_cells -quiet $pattern]
}
set decoder [registers u_chipkill_decoder.*]
set merge [registers u_merge_encoder.*]
set ingress [registers u_link_ingress.*]
set egress [registers u_link_egress.*]
set write_memories [registers u_write_queue.g_ram*]
set read_memories [registers u_read_queue.g_ram*]

# CLASSES
set classes [list \
  "DFI read to decoder"          [list -from [get_ports dfi_rddata*] -to $decoder] \
  "decoder stages"               [list -from $decoder -to $decoder] \
  "decoder to merge"             [list -from $decoder -to $merge] \
  "write queue to merge"         [list -from $write_memories -to $merge] \
  "merge and encoder stages"     [list -from $merge -to $merge] \
  "merge to DFI write"           [list -from $merge -to [get_ports dfi_wrdata*]] \
  "decoder to read queue"        [list -from $decoder -to $read_memories] \
  "link ingress inputs"          [list -from [get_ports lnk_in_*]] \
  "ingress to write queue"       [list -from $ingress -to $write_memories] \
  "read queue to egress"         [list -from $read_memories -to $egress] \
  "link egress outputs"          [list -to [get_ports lnk_out_*]] \
  "scheduler ports"              [list -from [get_ports sch_*]] \
  "to scheduler ports"           [list -to [get_ports sch_*]] \
]

puts [format "%-28s %10s  %s" class slack_ps "worst path"]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-28s %10s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-28s %10.1f  %s -> %s" $name [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
