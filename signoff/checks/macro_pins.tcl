set corner $::env(SIGNOFF_CORNER)
set mode $::env(CHECK_MODE)

# layout and views of the corner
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

# constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# address, mask and select inputs of each sram, with the cell that drives them
set report [open $::env(CHECK_OUT) w]
puts $report "# corner $corner mode $mode parasitics extracted"
set macros {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
  set cell [get_cells $macro]
  puts $report [format "macro %s %s" $macro [get_property $cell ref_name]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(addr0|addr1|wmask0|csb0|csb1|web0)(\[[0-9]+\])?$} $port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver none
    set driver_master none
    if {[llength $net]} {
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_full_name $source]
        set driver_master [get_property [get_cells -of_objects $source] ref_name]
      }
      foreach source [get_ports -quiet -of_objects $net -filter "direction == input"] {
        set driver [get_full_name $source]
        set driver_master port
      }
    }
    puts $report [format "pin %s %s %.4f %.4f %s %s" $macro $port [get_property $pin slew_max_rise] \
      [get_property $pin slew_max_fall] $driver $driver_master]
  }
}
puts $report "# end"
close $report
