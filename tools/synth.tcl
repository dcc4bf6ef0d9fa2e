set_thread_count $::env(THREADS)

# libraries
# the slow corner first, since the first Liberty sets the units; macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# design rules
# registers keep their names and values so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# unit borders stay in the names, for counts and placement by unit, while logic is still optimised across them
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# constraints
# the flow's SDC, with scan_en and test_mode free, so that no case analysis folds the test logic
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_STAT)
report_checks -path_count 20 > $::env(SYNTH_TIMING)
write_netlist -flat -paths $::env(SYNTH_NETLIST)
