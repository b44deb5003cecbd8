source flow/settings.tcl
source flow/checks.tcl

# Power of a stage's database at TT on the workload, from a VCD of the RTL run: ports and
# registers take the dumped activity and the rest is propagated, so the figure serves to
# compare layouts and stages, not as the sign-off's.
set stage $::env(STAGE)
set vcd $::env(VCD)

foreach lib [dict get $corner_liberty TT] {
  read_liberty $lib
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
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

read_vcd -scope chipkill_slice_tb/dut $vcd
report_power
