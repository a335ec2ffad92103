create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 500 -clock clk [get_ports din]
set_output_delay 450 -clock clk [get_ports dout]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
