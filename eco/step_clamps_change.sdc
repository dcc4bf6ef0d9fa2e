# the change is synthesized for a third of the period, since its cells go into the gaps of a finished layout with longer
# wires than synthesis assumes
create_clock -name clk -period 4.0 [get_ports clk]
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock clk [all_outputs]
set_load 0.01 [all_outputs]
