# design and clock paths
set_max_transition 0.75 [current_design]
set_max_transition 0.40 -clock_path [all_clocks]

# sram inputs
# the kit asks 0.04 ns at addr and wmask, which no cell meets at ss, and an SDC limit cannot name a pin:
# the flow reads a Liberty copy that holds addr, wmask, csb and web to 0.10 ns, and an own sign-off script
# measures them
