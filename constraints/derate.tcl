source constraints/corner_ratio.tcl

# corner
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set derate_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [string match ss_* $::env(SIGNOFF_CORNER)]} {
  set derate_role slow
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [string match ff_* $::env(SIGNOFF_CORNER)]} {
  set derate_role fast
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [string match tt_* $::env(SIGNOFF_CORNER)]} {
  set derate_role typical
} else {
  error "derate.tcl: set SIGNOFF_ROLE or SIGNOFF_CORNER to pick the corner"
}

# cells and nets
# 5% on-chip variation and 6% end-of-life aging on every late cell delay
set cell_late_derate 1.113
set cell_early_derate 0.95
set_timing_derate -late $cell_late_derate -cell_delay
set_timing_derate -early $cell_early_derate -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# sram macros
# the macros have a typical view only: 1.166 is the 6% aging over a 10% margin for that view, and at the
# slow and fast corners their delays and setup checks also take the ratio that kit cells show to typical
set sram_masters [get_lib_cells */sky130_sram_*]
set sram_late 1.166
set sram_early 0.90
set sram_setup 1.0
if {$derate_role eq "slow"} {
  set sram_late [expr {$sram_late * $typical_to_slow}]
  set sram_setup $typical_to_slow
} elseif {$derate_role eq "fast"} {
  set sram_early [expr {$sram_early * $typical_to_fast}]
}
set_timing_derate -late $sram_late -cell_delay $sram_masters
set_timing_derate -early $sram_early -cell_delay $sram_masters
set_timing_derate -late $sram_setup -cell_check $sram_masters
