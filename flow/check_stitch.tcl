source flow/read_kit.tcl
read_db $::env(OUTPUT_ODB)
read_sdc $::env(SDC_FILE)

# every endpoint constrained, scan inputs included
check_setup -unconstrained_endpoints > $::env(REPORT_DIR)/unconstrained.txt
set report [read [open $::env(REPORT_DIR)/unconstrained.txt]]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] && $count > 0} {
  error "$count unconstrained endpoints; see $::env(REPORT_DIR)/unconstrained.txt"
}

# every supply pin on its net, and each net joined to the grid
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "constraints and supplies checked"
