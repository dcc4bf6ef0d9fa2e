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

# parasitics
# an unrouted database can only be estimated, and the report says so
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics estimated
}

# constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# clock network from each clock port, through every cell that passes the clock on
set block [ord::get_db_block]
set report [open $::env(CHECK_OUT) w]
puts $report "# corner $corner mode $mode parasitics $parasitics"
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        puts $report [format "tree %s %s %s %.4f" $clock_name [get_full_name $pin] $master [get_property $pin slew_max]]
        foreach output $outputs {
          puts $report [format "tree %s %s %s %.4f" $clock_name [get_full_name $output] $master [get_property $output slew_max]]
          lappend queue [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        dict set sinks [list $clock_name [get_full_name $pin]] $pin
        puts $report [format "sink %s %s %s %.4f %.4f %.4f" $clock_name [get_full_name $pin] $master \
          [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      } else {
        puts $report [format "load %s %s %s %.4f" $clock_name [get_full_name $pin] $master [get_property $pin slew_max]]
      }
    }
  }
}

# latency without the derates, beside the derated figures above
unset_timing_derate
dict for {key pin} $sinks {
  puts $report [format "plain %s %s %.4f" {*}$key [get_property $pin arrival_max_rise]]
}
puts $report "# end"
close $report
