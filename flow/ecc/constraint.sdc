# ecc constraints, for the flow and for sign-off
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load, assumed
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Host port, 40% of the period outside the block (assumed)
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $host_in
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $host_in
set_output_delay {*}[at_mean_arrival clk] -max 4.0 $host_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $host_out

# Register bus, the same budgets (assumed)
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $reg_in
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $reg_in
set_output_delay {*}[at_mean_arrival clk] -max 4.0 $reg_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $reg_out

# Reset
# rst_n is asserted asynchronously and released through a two-flop chain,
# so only a bound of one period applies up to the chain.
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
