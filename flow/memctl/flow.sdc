# memctl constraints for the flow: both modes at once
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_ctl -period 10.0 [get_ports clk_ctl]
create_clock -name clk_mem -period 8.0 [get_ports clk_mem]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock mux
# The flow repairs both modes in one pass, so clk_ctl and clk_mem both pass
# u_clk_mux and the memory side sees the two clocks that bypass selects
# between. The select is a static strap and carries no clock edge.
set_disable_timing -from S -to X [get_cells *u_clk_mux]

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

# Memory port, on clk_mem, and on clk_ctl when bypassed
set mem_in [get_ports -filter "direction == input" mem_*]
set mem_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}[at_mean_arrival clk_mem] -max 3.2 $mem_in
set_input_delay {*}[at_mean_arrival clk_mem] -min 0.4 $mem_in
set_output_delay {*}[at_mean_arrival clk_mem] -max 3.2 $mem_out
set_output_delay {*}[at_mean_arrival clk_mem] -min 0.0 $mem_out
set_input_delay {*}[at_mean_arrival clk_ctl] -max 4.0 -add_delay $mem_in
set_input_delay {*}[at_mean_arrival clk_ctl] -min 0.5 -add_delay $mem_in
set_output_delay {*}[at_mean_arrival clk_ctl] -max 4.0 -add_delay $mem_out
set_output_delay {*}[at_mean_arrival clk_ctl] -min 0.0 -add_delay $mem_out

# Register bus, on clk_reg
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}[at_mean_arrival clk_reg] -max 8.0 $reg_in
set_input_delay {*}[at_mean_arrival clk_reg] -min 1.0 $reg_in
set_output_delay {*}[at_mean_arrival clk_reg] -max 8.0 $reg_out
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_out

# Crossings
# Commands and read data cross between clk_ctl and clk_mem in the two
# asynchronous FIFOs, whose Gray pointers pass two-flop synchronisers. Each
# crossing is bounded rather than timed, and has no hold check. In bypass
# mode the same paths are timed as clk_ctl paths.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_mem]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ctl]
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
