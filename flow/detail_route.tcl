source flow/read_corners.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock trunks to their layers and length, before routing
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.txt

# fill
# decap goes only where the rows are empty after routing, and carries metal on the rails alone
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router's own count after fill, which must be zero
detailed_route -check_only -output_drc $::env(REPORT_DIR)/route_check.rpt
set violations [regexp -all {violation type} [read [open $::env(REPORT_DIR)/route_check.rpt]]]
puts "router violations after fill: $violations"
if {$violations} {
  error "$violations router violations are left; see $::env(REPORT_DIR)/route_check.rpt"
}

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# timing on the extracted wires, after the DEF is written
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
set stage route
source flow/report_stage.tcl
