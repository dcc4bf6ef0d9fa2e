# every macro fixed, inside the core, clear of the notch and of each other, on the manufacturing grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set notch_box [lmap value $notch {ord::microns_to_dbu $value}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMax] > [lindex $notch_box 0] && [$box yMin] < [lindex $notch_box 3]} {
    lappend faults "$name overlaps the notch"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macro found"
}
if {[llength $faults]} {
  error "illegal macros:\n[join $faults \n]"
}
puts "macros: [llength $macros] placed legally"
