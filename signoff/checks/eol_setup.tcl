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

# constraints of the mode on the built tree, timed as sign-off times them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the port budgets ask for arrivals, after which the timer keeps reduced nets that the SDC's loads miss, so the
# parasitics are read again, as sign-off reads them
read_spef $::env(CHECK_SPEF)

set report [open $::env(CHECK_OUT) w]
puts $report "mode $mode, corner $corner, layout $::env(CHECK_DEF), parasitics $::env(CHECK_SPEF)"

# derates and limits as the timer holds them
write_sdc -digits 4 $::env(CHECK_OUT).sdc
puts $report "\nderates, uncertainty and transition limits as read:"
foreach line [split [read [open $::env(CHECK_OUT).sdc]] \n] {
  if {[regexp {^(set_timing_derate|set_max_transition|set_clock_uncertainty)\s} $line]} {
    puts $report "  $line"
  }
}
file delete $::env(CHECK_OUT).sdc

# slack
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set failing [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
puts $report "\nsetup: WNS [format %.4f [expr {min($worst, 0) * 1e9}]] ns, worst slack [format %.4f [expr {$worst * 1e9}]] ns,\
  TNS [format %.4f [expr {$total * 1e9}]] ns, $failing endpoints with negative slack"
close $report

# worst paths with derated delays
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 4 >> $::env(CHECK_OUT)

# the worst path again with every derate at 1, arc by arc against the derated one
set end [lindex [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
set start [get_property $end startpoint]
set finish [get_property $end endpoint]
set same [list -path_delay max -from $start -to $finish -format full_clock_expanded -fields {input_pins} -digits 4]
with_output_to_variable derated [list report_checks {*}$same]
unset_timing_derate
with_output_to_variable plain [list report_checks {*}$same]

proc arcs {text} {
  set found {}
  set part launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set part capture
    }
    if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s*(\(.*\))?\s*$} $line -> delay time edge pin cell]} {
      lappend found [list $part $pin $edge $cell $delay]
    }
  }
  return $found
}
set derated_arcs [arcs $derated]
set plain_arcs [arcs $plain]
if {[llength $derated_arcs] == 0 || [llength $derated_arcs] != [llength $plain_arcs]} {
  error "the worst path reads [llength $derated_arcs] arcs with derates and [llength $plain_arcs] without"
}
proc slack {text} {
  if {![regexp {(-?\d+\.\d+)\s+slack} $text -> value]} {
    error "no slack in the report of the worst path"
  }
  return $value
}
set report [open $::env(CHECK_OUT) a]
puts $report "\nworst path, from [get_full_name $start] to [get_full_name $finish], arc by arc with every derate at 1 and as\
  derated: slack [slack $plain] ns plain, [slack $derated] ns derated"
puts $report [format "%-8s %-60s %-28s %9s %9s %7s" part pin cell "plain ns" "derated" factor]
foreach arc $derated_arcs other $plain_arcs {
  lassign $arc part pin edge cell delay
  lassign $other - other_pin - - plain_delay
  if {$pin ne $other_pin} {
    error "without derates the worst path from its startpoint to its endpoint runs through $other_pin, not $pin"
  }
  set factor [expr {abs($plain_delay) >= 0.005 ? [format %.3f [expr {$delay / $plain_delay}]] : "-"}]
  puts $report [format "%-8s %-60s %-28s %9.4f %9.4f %7s" $part "$pin $edge" [string trim $cell ()] $plain_delay $delay $factor]
}
close $report
