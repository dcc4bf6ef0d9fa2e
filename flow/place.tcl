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

# regions off
# they have placed their units; from here on the repairs and the tree add cells that belong to no region,
# and a region is closed to those, so legalising would push them out of it
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUTPUT_ODB)
