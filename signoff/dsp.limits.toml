# Filter bank limits, from its specification (Clocks and modes, Port timing, Crossings)
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
period_ns = 10.0

[[timing.clock]]
name = "clk_half"
period_ns = 20.0
modes = ["func"]

[[timing.port]]
name = ["in_*", "out_*", "reg_*"]
input_pct = [5.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["clk", "rst_n", "rst_reg_n", "test_mode", "start"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "each reset is asserted asynchronously and released through a two-flop chain in every domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["start"]
reason = "an outside pin with no timing to clk"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "the mode strap is set before reset ends and held for the whole run"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
