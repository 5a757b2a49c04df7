# dsp constraints, test mode (test_mode high)
source /opt/signoff/sdc.tcl

# clk, which also runs the bus side through u_reg_clk_mux. The divider
# still toggles but reaches no register, so clk_half is not declared.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode is a static strap. Held high, u_reg_clk_mux passes clk to the bus side.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sample bus on clk
set sample_in [get_ports -filter "direction == input" in_*]
set sample_out [concat [get_ports in_ready] [get_ports out_*]]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $sample_in
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $sample_in
set_output_delay {*}[at_mean_arrival clk] -max 4.0 $sample_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $sample_out

# Register bus on clk
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports {reg_ready reg_rdata*}]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $reg_in
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $reg_in
set_output_delay {*}[at_mean_arrival clk] -max 4.0 $reg_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $reg_out

# Register bus phase, from a flop on clk, held high in this mode
set_output_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports reg_phase]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports reg_phase]

# Asynchronous inputs
# The resets are asserted at once and released through two-flop chains, and
# start passes a two-flop synchroniser, so they are bounded but not timed.
set asynchronous [get_ports {rst_n rst_reg_n start}]
set_max_delay 8.0 -from $asynchronous
set_false_path -hold -from $asynchronous
