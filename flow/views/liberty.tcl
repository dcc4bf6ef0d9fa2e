source flow/views/read_corner.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# function mode with the end-of-life derates of the corner
read_sdc $::env(VIEW_SDC)
source constraints/derate.tcl
source constraints/transition.tcl
if {[info exists ::env(VIEW_TIMING_TCL)]} {
  source $::env(VIEW_TIMING_TCL)
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_timing_model -library_name jsc_$::env(SIGNOFF_CORNER) -cell_name jsc $::env(VIEW_LIBERTY)

# the model's own note on the derates
set file [open $::env(VIEW_LIBERTY)]
set text [read $file]
close $file
set note "function mode at $::env(SIGNOFF_CORNER) with the end-of-life derates on its setup and hold checks;\
  its delay arcs take the derates that the top sets on the instance"
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in $::env(VIEW_LIBERTY)"
}
set file [open $::env(VIEW_LIBERTY) w]
puts -nonewline $file $text
close $file
