# cells only, with the change's cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach pattern $::env(PICTURE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}

# the area round the change's cells
set block [ord::get_db_block]
set x_min {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set match 0
  foreach pattern $::env(PICTURE_CELLS) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  set box [$inst getBBox]
  if {$x_min eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [ord::microns_to_dbu 60]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
gui::hide
