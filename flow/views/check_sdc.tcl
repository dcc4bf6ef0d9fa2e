source flow/views/read_corner.tcl
read_def $::env(VIEW_DEF)
read_sdc $::env(VIEW_SDC)
puts "sdc [file tail $::env(VIEW_SDC)] read: [llength [all_clocks]] clocks"
