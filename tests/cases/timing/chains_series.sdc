# series constraints: three clocks and two clock muxes in series
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 10 [get_ports clk_a]
create_clock -name clk_b -period 10 [get_ports clk_b]
create_clock -name clk_c -period 10 [get_ports clk_c]

# Mode: clk_b through both muxes
set_case_analysis 0 [get_ports sel1]
set_case_analysis 0 [get_ports sel2]

# Ports at the mean arrival. in_b is launched by clk_b and captured by r_c0
# on clk_c.
set_input_delay {*}[at_mean_arrival clk_a] -max 2.0 [get_ports in_a]
set_input_delay {*}[at_mean_arrival clk_a] -min 0.5 [get_ports in_a]
set_input_delay {*}[at_mean_arrival clk_b] -max 2.0 [get_ports in_b]
set_input_delay {*}[at_mean_arrival clk_b] -min 0.5 [get_ports in_b]
set_input_delay {*}[at_mean_arrival clk_c] -max 2.0 [get_ports in_c]
set_input_delay {*}[at_mean_arrival clk_c] -min 0.5 [get_ports in_c]
set_output_delay {*}[at_mean_arrival clk_b] -max 2.0 [get_ports out_m]
set_output_delay {*}[at_mean_arrival clk_b] -min 0.0 [get_ports out_m]

# in_w on two clocks: plain on clk_c, which sets its setup, and at the mean
# of clk_b, which sets its hold
set_input_delay -clock clk_c -max 3.0 [get_ports in_w]
set_input_delay -clock clk_c -min 1.5 [get_ports in_w]
set_input_delay {*}[at_mean_arrival clk_b] -max 2.0 -add_delay [get_ports in_w]
set_input_delay {*}[at_mean_arrival clk_b] -min 0.2 -add_delay [get_ports in_w]

# in_r on the clock pin of r_m1, behind both muxes, and runs straight to out_r
set_input_delay -clock clk_b -reference_pin [get_pins r_m1/CLK] -max 2.0 [get_ports in_r]
set_input_delay -clock clk_b -reference_pin [get_pins r_m1/CLK] -min 0.5 [get_ports in_r]
set_output_delay -clock clk_b -max 2.0 [get_ports out_r]
set_output_delay -clock clk_b -min 0.0 [get_ports out_r]
