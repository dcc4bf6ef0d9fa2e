# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# every scan flop selects its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# the reset pins follow rst_n and reg_rst_n directly in test
set_case_analysis 1 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/transition.tcl
source constraints/derate.tcl
