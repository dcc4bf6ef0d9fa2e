source flow/views/read_corner.tcl
read_db $::env(VIEW_ODB)
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)

# physical-only cells
# fill, decap and tap cells carry supply pins alone; antenna diodes stay unless they are on no signal net
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set signal 1
    if {[$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  } elseif {!$connected && [$master getType] eq "CORE_ANTENNACELL"} {
    odb::dbInst_destroy $inst
  }
}
puts "physical-only masters: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $::env(VIEW_NETLIST)
