source flow/views/read_corner.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# constraints of the mode on the built tree
set ::clock_tree_built 1
source constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
set written $::env(VIEW_SDC).written
write_sdc -digits 4 $written

# driving cells, derates and transition limits are left to the top, which applies the scripts to itself
set kept {}
set dropped 0
set command ""
foreach line [split [read [open $written]] \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[regexp {^(set_driving_cell|set_timing_derate|set_max_transition)\s} $command]} {
    incr dropped
  } elseif {![regexp {^#} $command]} {
    append kept $command
  }
  set command ""
}
set file [open $::env(VIEW_SDC) w]
puts $file "# jsc, mode $::env(VIEW_MODE), written from the routed layout at $::env(SIGNOFF_CORNER)"
puts $file "# input and output delays count from the mean clock arrival at the block's registers (-reference_pin)"
puts $file [string trimright $kept]
close $file
file delete $written
puts "sdc $::env(VIEW_MODE): $dropped driving cell, derate and transition lines left to the top"
