source flow/read_kit.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ports and limits
# the scan ports take part from here on, so their buffers come after stitching
# the port buffers are sized here and then stay, since later repairs removed nine of them in run r2;
# inputs drive long wires to the logic, outputs only the pin's load
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_6
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match "*buf*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement

# core reset and scan enable trees
source flow/fanout_trees.tcl

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# setup before the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# reports at the slow corner, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORT_DIR)/placed_summary.txt
report_tns -digits 3 >> $::env(REPORT_DIR)/placed_summary.txt
report_worst_slack -min -digits 3 >> $::env(REPORT_DIR)/placed_summary.txt
report_design_area >> $::env(REPORT_DIR)/placed_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/placed_summary.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout} > $::env(REPORT_DIR)/placed_setup.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 3 > $::env(REPORT_DIR)/placed_hold.txt
check_setup -verbose > $::env(REPORT_DIR)/placed_check_setup.txt

# congestion, with the routing adjustments of the later stages
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/placed_congestion.rpt
