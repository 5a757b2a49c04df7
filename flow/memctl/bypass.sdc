# memctl constraints, bypass mode (bypass high)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_ctl -period 10.0 [get_ports clk_ctl]
create_clock -name clk_mem -period 8.0 [get_ports clk_mem]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# bypass is a static strap. Held high, u_clk_mux runs the memory side from clk_ctl.
set_case_analysis 1 [get_ports bypass]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Host port, on clk_ctl
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}[at_mean_arrival clk_ctl] -max 4.0 $host_in
set_input_delay {*}[at_mean_arrival clk_ctl] -min 0.5 $host_in
set_output_delay {*}[at_mean_arrival clk_ctl] -max 4.0 $host_out
set_output_delay {*}[at_mean_arrival clk_ctl] -min 0.0 $host_out

# Memory port, on clk_ctl through the mux
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}[at_mean_arrival clk_ctl] -max 4.0 $mem_in
set_input_delay {*}[at_mean_arrival clk_ctl] -min 0.5 $mem_in
set_output_delay {*}[at_mean_arrival clk_ctl] -max 4.0 $mem_out
set_output_delay {*}[at_mean_arrival clk_ctl] -min 0.0 $mem_out

# Register bus, on clk_reg
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}[at_mean_arrival clk_reg] -max 8.0 $reg_in
set_input_delay {*}[at_mean_arrival clk_reg] -min 1.0 $reg_in
set_output_delay {*}[at_mean_arrival clk_reg] -max 8.0 $reg_out
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_out

# Crossings
# With the memory side on clk_ctl the FIFOs are synchronous, and their
# paths are timed as ordinary clk_ctl paths.
# The register request and acknowledge pass two-flop synchronisers each way,
# and the words that they qualify are held stable meanwhile.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_ctl]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_reg]

# Resets
# Each reset is asserted asynchronously and released through two-flop
# chains, so only a bound applies up to them.
set resets [get_ports {rst_ctl_n rst_mem_n rst_reg_n}]
set_max_delay 8.0 -from $resets
set_false_path -hold -from $resets
