create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_load 5 [all_outputs]
