kind = "block"
kit = "sky130hd"
cells = 74000                  # twice the planned 37,000 placed cells

[limits]
ir_drop_pct = 2.0              # per rail, with 5 mW for each SRAM macro

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[timing]
max_slew_ns = 0.75             # data nets; clock nets 0.40 ns, measured by the project
max_delay_ns = 12.0            # register crossing and resets, one core period

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# port budgets by interface, the same in both modes
[[timing.port]]
name = "sample_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "metrology_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["ghost_in_*", "sample_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["func", "shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# throughput, one corrected sample per lane and cycle
[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 990

# outline at RTL freeze: the L's bounding box when standard cells take 46% of the core that the macros
# leave free, from the 0.527 mm2 that the frozen RTL synthesizes to
[[goal]]
figure = "die_area_um2"
max = 4557000
