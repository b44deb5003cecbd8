source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The ECO's corner of the layout: the nets that it routed again and the spare cells that it
# used are highlighted over the cells, with every other wire hidden.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set options {}
foreach option {
  {Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false}
  {{Instances/Physical/Fill cell} false} {Misc/Instances/Names false}
} {
  lappend options -display_option $option
}

set x_min {}
set channel [open $::env(NETS)]
foreach name [split [read $channel] \n] {
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DEF)"
  }
  gui::highlight_net $name 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    if {[string match ${spare_prefix}* [[$iterm getInst] getName]]} {
      gui::highlight_inst [[$iterm getInst] getName] 1
    }
  }
}
close $channel

set margin [expr {3.0 * $unit}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
                           [expr {$y_max + $margin}]] {expr {double($value) / $unit}}]
save_image -area $area -resolution [from_env RESOLUTION 0.03] {*}$options $::env(IMAGE)
exit
