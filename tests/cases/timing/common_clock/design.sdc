create_clock -name clk -period 10 [get_ports clk]
set_input_delay -clock clk -max 2.0 [get_ports din]
set_input_delay -clock clk -min 0.5 [get_ports din]
set_output_delay -clock clk -max 2.0 [get_ports dout]
set_output_delay -clock clk -min 0.0 [get_ports dout]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
