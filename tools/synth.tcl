source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
file mkdir $synth_dir

set_thread_count $threads

# LIBRARIES
# The macros' Liberty goes last, since the first file sets the units.
read_liberty -dont_use $dont_use_cells {*}$liberty_files
read_liberty {*}$macro_liberty_files

# REGISTERS
# Registers keep their names and polarity, and none is merged or dropped as constant,
# so that the scan chains and the equivalence check see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept as groups only, so that cells carry their unit's name.
set_keep_hierarchy -all -across

read_rtl -top $design {*}$rtl_files
read_sdc -read_dir $sdc_dir $sdc_func

synthesize

# NETLIST AND REPORTS
write_netlist -flat $netlist
report_results > $synth_dir/results.txt
report_cell_usage > $synth_dir/cell_usage.txt
report_checks -path_count 20 > $synth_dir/paths.txt

# Cells, flops and area of each top-level instance
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /.] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set flops($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if {[string match DFF* [get_property $cell ref_name]]} {
    incr flops($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property [get_lib_cells -of_objects $cell] area]}]
}

set report [open $synth_dir/units.txt w]
puts $report [format "%-28s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $report [format "%-28s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-28s %8d %8d %12.1f" total $total_cells $total_flops $total_area]

# Flops of each clock domain, as the func constraints clock them
puts $report ""
puts $report [format "%-12s %8s" clock flops]
foreach clock [get_clocks *] {
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[string match DFF* [get_property $cell ref_name]]} {
      incr count
    }
  }
  puts $report [format "%-12s %8d" [get_full_name $clock] $count]
}
close $report
