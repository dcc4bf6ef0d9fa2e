# timing, area and limits of a stage, with setup at the slow corner and hold at the fast one
set prefix $::env(REPORT_DIR)/$stage
set summary [open ${prefix}_summary.txt w]

# cells without fill, decap and taps
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap|tapvpwrvgnd|diode)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary "standard cells $cells, area [format %.0f $area] um2"
close $summary

report_worst_slack -max -digits 3 >> ${prefix}_summary.txt
report_tns -max -digits 3 >> ${prefix}_summary.txt
report_worst_slack -min -digits 3 >> ${prefix}_summary.txt
report_tns -min -digits 3 >> ${prefix}_summary.txt
report_design_area >> ${prefix}_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_summary.txt
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout} > ${prefix}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -digits 3 \
  -fields {slew cap fanout} > ${prefix}_hold.txt
puts [read [open ${prefix}_summary.txt]]
