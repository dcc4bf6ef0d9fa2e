# clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/interfaces.sdc

# test controls
# scan_en and test_mode stay free here, so that placement and repair see the shift paths and their hold
# scan_en is held in both sign-off modes and changes in test only one 40 ns scan clock period ahead of the next
# edge, so its paths are bounded by that period, with the scan ports' budget of 40% of it outside the block
set scan_shift_period 40.0
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $scan_shift_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
set_max_delay $scan_shift_period -from [get_ports scan_en]
# test_mode is static in every mode; it gets the same bound as the resets it selects
set_max_delay 12.0 -ignore_clock_latency -from [get_ports test_mode]
# no hold check on a static input
set_false_path -hold -from [get_ports test_mode]

source constraints/transition.tcl
# the layout aims 0.05 ns under the limit, since estimates on placement read lighter than sign-off's
# extraction, and the routed repair then holds every net to the limit on sign-off's own rules
set_max_transition 0.70 [current_design]
source constraints/derate.tcl
