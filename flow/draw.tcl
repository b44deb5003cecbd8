source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The floorplan as it lies: cells, macros, pins and the thermal keep-out. The wiring is
# hidden, signal and supply alike, since it would cover them all, and so are the fill
# cells, so that the logic shows where it sits.
set resolution [from_env RESOLUTION 0.1]    ;# um per pixel
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]
set options {}
foreach option {
  {Nets/Power false} {Nets/Ground false}
  {{Shape Types/Routing/Segments} false} {{Shape Types/Routing/Vias} false}
  {{Instances/Physical/Fill cell} false} {Misc/Instances/Names false}
} {
  lappend options -display_option $option
}

# In the GUI (openroad -gui, offscreen with QT_QPA_PLATFORM=offscreen) the logic cells are
# highlighted, which draws them even where a row is under a pixel high, and the keep-out's
# placement blockage is outlined and named. Without it the blockage is drawn filled.
if {[gui::enabled]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      gui::highlight_inst [$inst getName] 2
    }
  }
  select -type Blockage -highlight 1
  set below [expr {$die_height * $keepout_center_y_share - $keepout_size / 2 - 2.5}]
  gui::add_label [expr {$die_width / 2}] $below "thermal keep-out"
}

# The die and the pin markers just outside it.
set margin 3.0
set area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
save_image -area $area -resolution $resolution {*}$options $::env(IMAGE)

# Where asked, the placement density too, for the run record.
if {[info exists ::env(DENSITY_IMAGE)]} {
  if {[gui::enabled]} {
    gui::clear_highlights 2
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement GridX 5.4
    gui::set_heatmap Placement GridY 5.4
  }
  save_image -area $area -resolution $resolution {*}$options \
    -display_option {{Heat Maps/Placement Density} true} $::env(DENSITY_IMAGE)
}
exit
