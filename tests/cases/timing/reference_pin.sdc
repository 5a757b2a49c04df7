# meanpath constraints, with port delays on reference pins of their own
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 10 [get_ports clk_a]
create_clock -name clk_b -period 10 [get_ports clk_b]
create_clock -name clk_c -period 10 [get_ports clk_c]

# Ports at the mean arrival. at_mean_arrival picks r_a0/CLK for clk_a.
set_input_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports {in_a in_x}]
set_input_delay {*}[at_mean_arrival clk_a] -min 0.5 [get_ports {in_a in_x}]
set_output_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports {out_a out_b}]
set_output_delay {*}[at_mean_arrival clk_a] -min 0.0 [get_ports {out_a out_b}]
set_output_delay {*}[at_mean_arrival clk_b] -max 2.0 [get_ports out_y]
set_output_delay {*}[at_mean_arrival clk_b] -min 0.0 [get_ports out_y]

# The same pin, written by hand
set_input_delay -clock clk_a -reference_pin [get_pins r_a0/CLK] -max 2.0 [get_ports in_b]
set_input_delay -clock clk_a -reference_pin [get_pins r_a0/CLK] -min 0.5 [get_ports in_b]

# Ports on the clock pin of r_a3, which ends ca_right
set_input_delay -clock clk_a -reference_pin [get_pins r_a3/CLK] -max 2.0 [get_ports in_c]
set_input_delay -clock clk_a -reference_pin [get_pins r_a3/CLK] -min 0.5 [get_ports in_c]
set_output_delay -clock clk_a -reference_pin [get_pins r_a3/CLK] -max 2.0 [get_ports out_c]
set_output_delay -clock clk_a -reference_pin [get_pins r_a3/CLK] -min 0.0 [get_ports out_c]
