source flow/settings.tcl

set patch_source [lindex $argv 0]
set patch_netlist [lindex $argv 1]

# SPARE TYPES ONLY
# The RVT Liberty gives the spare cells' timing. Every cell but the spare types is barred.
set rvt_files [lmap file $liberty_files {expr {[string match *_RVT_* $file] ? $file : [continue]}}]
read_liberty {*}$rvt_files
if {[llength $spare_cells] == 0} {
  error "no spare cells in the settings of speed grade $speed_grade"
}
set_dont_use *
unset_dont_use [dict keys $spare_cells]

read_rtl -top chipkill_slice_patch $patch_source
synthesize -goal area

write_netlist -flat $patch_netlist
report_cell_usage
