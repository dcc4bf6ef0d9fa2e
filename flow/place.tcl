source flow/read_kit.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set routability {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  set routability -routability_driven
}
global_placement -timing_driven -virtual_cts {*}$routability -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT_ODB)
