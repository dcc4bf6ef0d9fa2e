# the router's own repair on the change's paths, sourced by the ECO stage after routing
# every start cell is held in place and every start net kept but those that the change reads or drives, so that the
# repair sizes only the change's cells and buffers only the nets of its paths; the tree nets stay kept
set held_cells {}
foreach {inst status point orient} $start_cells {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set free_nets [dict create]
foreach net $touched_nets {
  if {$net ni $tree_nets_touched} {
    dict set free_nets $net 1
  }
}
set held_nets {}
foreach net [dict keys $start_nets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 -skip_layers -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach {inst status point orient} $start_cells {
  $inst setPlacementStatus $status
}
