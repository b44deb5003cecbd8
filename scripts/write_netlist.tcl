source flow/settings.tcl

set database $::env(DB)
set output $::env(NETLIST)
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database

# Taps, fillers and decaps hold no logic, and the netlist serves simulation and
# equivalence checking only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $output]
write_verilog -remove_cells $physical $output
