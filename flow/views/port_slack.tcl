# the routed block, or its timing model in a wrapper
if {$::env(VIEW_SIDE) eq "flat"} {
  source flow/views/read_corner.tcl
  read_def $::env(VIEW_DEF)
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  source constraints/derate.tcl
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design jsc_wrapper
  read_sdc $::env(VIEW_SDC)
  # the model's checks carry the derates, but its delay arcs come out without them, so the top's own derates
  # must reach the block's instance; the model is timed here as the top times it
  source constraints/derate.tcl
}

# outputs' flat run
# the top's cell derate falls on the wires inside the model's delay arcs, so the outputs are compared with a
# flat run whose nets take the cell derate too
if {[info exists ::env(VIEW_NET_DERATE)] && $::env(VIEW_NET_DERATE) eq "cell"} {
  if {$::env(VIEW_SIDE) ne "flat"} {
    error "port_slack.tcl: the cell derate on nets is for the flat side only"
  }
  set_timing_derate -late $cell_late_derate -net_delay
  set_timing_derate -early $cell_early_derate -net_delay
}

set_operating_conditions -analysis_type on_chip_variation

# worst setup and hold slack at each port
set out [open $::env(VIEW_REPORT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $out "[get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
