source flow/read_corners.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# notch edges
# the pins of both spectral-block interfaces end on the notch's edges, where its obstructions begin, and
# the router counts the touch as a short; on the two pin layers the obstruction steps back by twice the
# layer's spacing, since the wide obstruction takes the wide-metal spacing, and no track fits in that strip
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni {met2 met3}} {
    continue
  }
  set spacing [expr {2 * [$layer getSpacing]}]
  set x0 [$box xMin]
  set y1 [$box yMax]
  if {[$layer getName] eq "met2"} {
    set y1 [expr {$y1 - $spacing}]
  } else {
    set x0 [expr {$x0 + $spacing}]
  }
  set coordinates [list $x0 [$box yMin] [$box xMax] $y1]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer {*}$coordinates
}

# capacity
# the lower layers give up most, since pin access and the rails crowd them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock trunks to their layers and length, before routing
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}

global_route -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt

# antennas
# the repair also puts repeaters on long nets, so it goes ahead of the repairs for slew and timing
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# timing on the global routes
if {[info exists ::env(ESTIMATE_TCL)]} {
  source $::env(ESTIMATE_TCL)
}
estimate_parasitics -global_routing
# the port delays' reference register, chosen again on the routed estimates
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/groute_repair_congestion.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/groute_antennas.txt
global_connect

write_db $::env(OUTPUT_ODB)

estimate_parasitics -global_routing
set stage groute
source flow/report_stage.tcl
