# clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# scan_en and test_mode are held low in function mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in function mode
set_case_analysis 0 [get_ports test_mode]

source constraints/interfaces.sdc
source constraints/transition.tcl
source constraints/derate.tcl
