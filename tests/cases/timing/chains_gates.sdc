# gates constraints: one clock through a clock gate, an AND gate and a mux fed twice by it
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 10 [get_ports clk_a]

# Mode
set_case_analysis 0 [get_ports sel]

# Ports at the mean arrival
set_input_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports in_a]
set_input_delay {*}[at_mean_arrival clk_a] -min 0.5 [get_ports in_a]
set_output_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports out_s]
set_output_delay {*}[at_mean_arrival clk_a] -min 0.0 [get_ports out_s]

# Ports on clock pins of their own: r_g1 behind the clock gate, the output
# of the buffer after the mux, and r_n0 and r_g0 together. at_mean_arrival
# picks a register on a_free, so none of these is its pick.
set_input_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_ports in_o]
set_input_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -min 0.5 [get_ports in_o]
set_input_delay -clock clk_a -reference_pin [get_pins u_a3/X] -max 2.0 [get_ports in_k]
set_input_delay -clock clk_a -reference_pin [get_pins u_a3/X] -min 0.5 [get_ports in_k]
set_input_delay -clock clk_a -reference_pin [get_pins r_n0/CLK] -max 2.0 [get_ports in_t]
set_input_delay -clock clk_a -reference_pin [get_pins r_n0/CLK] -min 0.5 [get_ports in_t]
set_input_delay -clock clk_a -reference_pin [get_pins r_g0/CLK] -max 2.5 -add_delay [get_ports in_t]
set_input_delay -clock clk_a -reference_pin [get_pins r_g0/CLK] -min 0.4 -add_delay [get_ports in_t]
set_output_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -max 2.0 [get_ports out_g]
set_output_delay -clock clk_a -reference_pin [get_pins r_g1/CLK] -min 0.0 [get_ports out_g]

# Plain ports
set_output_delay -clock clk_a -max 2.0 [get_ports {out_o out_k out_t}]
set_output_delay -clock clk_a -min 0.0 [get_ports {out_o out_k out_t}]

# in_z has no delay on any clock and is bounded on its own
set_max_delay 5.0 -from [get_ports in_z] -to [get_ports out_z]
