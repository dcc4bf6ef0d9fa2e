# clk tree at one corner on extracted parasitics, for scripts/clock_branches.py: each cell that passes the
# clock on ("cell" lines: name, master, driver, arrivals and slew at its input and output, place) and each
# register or macro clock pin ("sink" lines: name, master, driver, arrivals and slew), with the derates
set corner $::env(SIGNOFF_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(CHECK_MODE).sdc
set_propagated_clock [all_clocks]

proc timing {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  format "%.4f %.4f %.4f" [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin slew_max]
}
set block [ord::get_db_block]
set report [open $::env(CHECK_OUT) w]
puts $report "# corner $corner mode $::env(CHECK_MODE) clock clk"
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver port
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]
    set output [$inst getFirstOutput]
    lassign [$inst getLocation] x y
    set place [format "%.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$master isBlock] || ([$master isSequential] && !$gate)} {
      puts $report "sink [$inst getName] [$master getName] $driver [timing $iterm] $place"
    } elseif {($gate && [[$iterm getMTerm] getName] ne "CLK") || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    } else {
      puts $report "cell [$inst getName] [$master getName] $driver [timing $iterm] [timing $output] $place"
      lappend queue [$output getNet]
    }
  }
}
puts $report "# end"
close $report
