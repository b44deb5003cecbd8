source flow/settings.tcl

# One corner a session, since a view written with several corners loaded takes the slow
# corner's delays.
set corner $::env(CORNER)
set handoff_dir [from_env HANDOFF_DIR $build_dir/handoff]
set layout [from_env LAYOUT $pnr_dir/6_final]
file mkdir $handoff_dir

foreach lib [dict get $corner_liberty $corner] {
  read_liberty $lib
}
read_db $layout.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $sdc_func
read_spef $layout.spef

write_timing_model -library_name ${design}_[string tolower $corner] \
  $handoff_dir/${design}_[string tolower $corner].lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
