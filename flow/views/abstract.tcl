source flow/views/read_corner.tcl
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

# notch
# the routing obstructions that hold a corner of the die mark the notch; the abstract's own obstructions cover
# the whole die and are reshaped to the L afterwards
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges x0 y0 x1 y1
  set whole [expr {$x0 <= [$die xMin] && $y0 <= [$die yMin] && $x1 >= [$die xMax] && $y1 >= [$die yMax]}]
  set on_x [expr {$x0 == [$die xMin] || $x1 == [$die xMax]}]
  set on_y [expr {$y0 == [$die yMin] || $y1 == [$die yMax]}]
  if {$whole || !$on_x || !$on_y} {
    continue
  }
  puts "notch obstruction on [$layer getName]: [lmap value $edges {ord::dbu_to_microns $value}]"
  if {$notch eq ""} {
    set notch $edges
  } else {
    set notch [list [expr {min([lindex $notch 0], $x0)}] [expr {min([lindex $notch 1], $y0)}] \
      [expr {max([lindex $notch 2], $x1)}] [expr {max([lindex $notch 3], $y1)}]]
  }
}
if {$notch eq ""} {
  error "no routing obstruction holds a corner of the die, so the notch cannot be found"
}
set file [open $::env(VIEW_NOTCH) w]
puts $file [lmap value $notch {ord::dbu_to_microns $value}]
close $file
