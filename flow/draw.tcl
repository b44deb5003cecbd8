source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros, pins and the keep-out; the supply straps would hide them.
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
