source flow/read_corners.tcl
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# cut resistances of the kit's nominal technology LEF, as sign-off extracts with; the platform's setRC.tcl
# leaves via3 and via4 at 0.38 and 0.006 ohm
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock trunks to their layers and length, before routing
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
  source $::env(TRUNK_ROUTING_TCL)
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# port delays refer to the register nearest the mean clock arrival, which is read again on the routed wires;
# the choice made before routing was 0.09 ns early at ss against sign-off's own (run sf7)
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES) -for_timing
read_sdc $::env(SDC_FILE)

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.txt

# li1 vias inside a pin's met1 shape
# the router reaches some pins through li1 where their met1 is at hand, and beside the cell's own contact the
# two contacts merge into one longer than ct.1_b allows (ten markers on five set pins, run r23); their nets are
# routed again, and the stage stops if any such via is left
proc pin_via_nets {def} {
  write_def $def
  return [exec python3 scripts/pin_vias.py --def $def --lef $::env(SC_LEF) 2> $def.log]
}
set pin_via_def $::env(REPORT_DIR)/route_pin_vias.def
set nets [pin_via_nets $pin_via_def]
if {[llength $nets]} {
  global_route -start_incremental
  foreach name $nets {
    # a net of the reset tree is kept from the repairs, and the router routes no kept net
    set net [[ord::get_db_block] findNet $name]
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set left [pin_via_nets $pin_via_def]
  if {[llength $left]} {
    error "li1 vias inside met1 pins are left on [join $left {, }]"
  }
}
puts "pin vias: [llength $nets] nets routed again"
file delete $pin_via_def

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
# the DEF is extracted as sign-off does it, by OpenROAD's extractor with the same rules and cuts, because the
# router's own extraction reads long met4 nets lighter and read port paths up to 0.10 ns early (run sf7)
set spef [file rootname $::env(OUTPUT_DEF)].spef
file delete $spef
set extraction [list "read_lef $::env(TECH_LEF)" "read_lef $::env(SC_LEF)"]
foreach lef $::env(MACRO_LEFS) {
  lappend extraction "read_lef $lef"
}
lappend extraction "read_def $::env(OUTPUT_DEF)"
foreach {layer ohms} $cut_resistances {
  lappend extraction "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
lappend extraction "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)" "write_spef $spef"
puts [exec openroad -no_splash -threads $::env(THREADS) << [join $extraction \n] 2>@1]
read_spef $spef

# the reference pins once more, on these wires
read_sdc $::env(SDC_FILE)
set stage route
source flow/report_stage.tcl
