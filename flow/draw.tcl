source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and the keep-out; the supply straps would hide them.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
