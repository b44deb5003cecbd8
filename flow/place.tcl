source flow/settings.tcl
source flow/checks.tcl

foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_db $pnr_dir/2_scan.odb
read_checked_sdc $sdc_func
check_constrained $pnr_dir/3_gpl_check_setup.txt
check_macros
check_supplies

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $pnr_dir/3_gpl.odb
