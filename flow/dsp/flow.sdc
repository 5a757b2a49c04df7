# dsp constraints for the flow, with both modes in one set
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10.0 [get_ports clk]

# clk_half, the register bus clock of the functional mode. It is declared on
# the inverter after the divider flop.
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 [get_pins u_half_drive/Y]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Register clock mux
# The flow repairs both modes at once, so clk_half and clk both pass
# u_reg_clk_mux to the bus side. test_mode is a static strap and carries
# no edge to the clock.
set_disable_timing -from S -to X [get_cells u_reg_clk_mux]

# Once the tree is built, a path launched through one input of the mux and
# caught through the other joins the two modes, and clk_half comes 1.4 ns
# later than clk at the bus side. The first tree's repair chased such paths
# (hold -2.2 ns at u_reg_reset.rst_out_n), so each input gets its own clock
# on the mux output and the two exclude each other. The tree builder stops
# at two generated clocks on one pin, so they are made after it.
set bus_clocks {clk_half clk}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name bus_half -source [get_pins u_reg_clk_mux/A0] -master_clock clk_half \
    -combinational [get_pins u_reg_clk_mux/X]
  create_generated_clock -name bus_core -source [get_pins u_reg_clk_mux/A1] -master_clock clk \
    -combinational -add [get_pins u_reg_clk_mux/X]
  set_clock_groups -physically_exclusive -group bus_half -group bus_core
  set bus_clocks {bus_half bus_core}
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sample bus on clk
set sample_in [get_ports -filter "direction == input" {in_* }]
set sample_out [concat [get_ports in_ready] [get_ports out_*]]
set_input_delay {*}[at_mean_arrival clk] -max 4.0 $sample_in
set_input_delay {*}[at_mean_arrival clk] -min 0.5 $sample_in
set_output_delay {*}[at_mean_arrival clk] -max 4.0 $sample_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $sample_out

# Register bus, on clk_half and, in test mode, on clk
lassign $bus_clocks half core
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports {reg_ready reg_rdata*}]
set_input_delay {*}[at_mean_arrival $half] -max 8.0 $reg_in
set_input_delay {*}[at_mean_arrival $half] -min 1.0 $reg_in
set_output_delay {*}[at_mean_arrival $half] -max 8.0 $reg_out
set_output_delay {*}[at_mean_arrival $half] -min 0.0 $reg_out
set_input_delay {*}[at_mean_arrival $core] -max 4.0 -add_delay $reg_in
set_input_delay {*}[at_mean_arrival $core] -min 0.5 -add_delay $reg_in
set_output_delay {*}[at_mean_arrival $core] -max 4.0 -add_delay $reg_out
set_output_delay {*}[at_mean_arrival $core] -min 0.0 -add_delay $reg_out

# Register bus phase, from a flop on clk in both modes
set_output_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports reg_phase]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports reg_phase]

# Asynchronous inputs
# The resets are asserted at once and released through two-flop chains, and
# start passes a two-flop synchroniser, so they are bounded but not timed.
set asynchronous [get_ports {rst_n rst_reg_n start}]
set_max_delay 8.0 -from $asynchronous
set_false_path -hold -from $asynchronous
