read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CLOCK_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(INPUT_ODB)
set ::env(SIGNOFF_ROLE) $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source flow/clock_nets.tcl
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES) -for_timing
} else {
  if {$::env(CLOCK_PARASITICS) eq "global_routing" && [info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
  }
  estimate_parasitics -$::env(CLOCK_PARASITICS)
}

# latency, skew and slew of each tree, sinks being register and macro clock pins
set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-8s %6s %10s %10s %8s %14s %14s  %s" clock corner sinks "latest ns" "earliest" "skew ns" "sink slew ns" "tree slew ns" "worst sink, worst tree pin"]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set latest 0.0
  set earliest 1e9
  set sink_slew 0.0
  set tree_slew 0.0
  set sinks 0
  set worst_pin ""
  set worst_tree_pin ""
  foreach net [clock_nets [[$block findBTerm $source] getNet] 1] {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $tree_slew} {
        set tree_slew $slew
        set worst_tree_pin [get_full_name $pin]
      }
      if {![$iterm isInputSignal] || ![drives_sinks $net]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {!([$master isBlock] || ([$master isSequential] && ![string match $::env(CTS_CLOCK_GATE_CELL) [$master getName]]))} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      incr sinks
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      if {$slew > $sink_slew} {
        set sink_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "%-8s %-8s %6d %10.3f %10.3f %8.3f %14.3f %14.3f  %s, %s" [get_name $clock] $::env(CLOCK_CORNER) \
    $sinks $latest $earliest [expr {$latest - $earliest}] $sink_slew $tree_slew $worst_pin $worst_tree_pin]
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
