# ECC datapath limits, from its specification (Clock and port timing)
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
period_ns = 10.0

[[timing.port]]
name = ["host_*", "reg_*"]
input_pct = [5.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["clk", "rst_n"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset is asserted asynchronously and released through a two-flop chain"
