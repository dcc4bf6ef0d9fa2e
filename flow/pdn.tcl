source flow/read_kit.tcl
read_db $::env(INPUT_ODB)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET)

# turned macros
# their met4 supply stripes run parallel to met5, so each gets its own met5 pair over the two stripes at its bottom edge
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_height [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $core_bottom}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} {
    continue
  }
  set ground_centre [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] + $::env(PDN_TURNED_GROUND_CENTRE)}]
  add_pdn_stripe -grid core -layer met5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_TURNED_SPACING) \
    -pitch $core_height -number_of_straps 1 -starts_with GROUND \
    -offset [expr {$ground_centre - $core_bottom}]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $::env(MACRO_GRID_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT_ODB)
