# Memory controller limits, from its specification (Timing targets, Port budgets, Clock crossings)
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "*"
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ctl"
period_ns = 10.0

[[timing.clock]]
name = "clk_mem"
period_ns = 8.0

[[timing.clock]]
name = "clk_reg"
period_ns = 20.0

[[timing.port]]
name = ["host_*", "reg_*", "mem_*"]
input_pct = [5.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["clk_ctl", "clk_mem", "clk_reg", "rst_ctl_n", "rst_mem_n", "rst_reg_n", "bypass"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n", "rst_mem_n", "rst_reg_n"]
reason = "each reset is asserted asynchronously and released through a two-flop chain in every domain it resets"

[[crossing]]
scheme = "static"
from = ["bypass"]
reason = "the mode strap is set before reset ends and held for the whole run"

# The top Gray bit equals the binary pointer's top bit, so synthesis merges
# the two flip-flops and keeps either name (wbin or wgray, rbin or rgray).
# The read FIFO's read pointer is never synchronised, because its free count
# is unused.
[[crossing]]
scheme = "synchroniser"
from = ["*u_cmd_fifo.w*", "*u_cmd_fifo.r*", "*u_read_fifo.w*"]
reason = "Gray-coded FIFO pointers, whose top bit may keep the binary pointer's name"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["*u_cmd_fifo.store", "*u_read_fifo.store"]
reason = "FIFO words, read only behind the synchronised write pointer"
modes = ["func"]

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs.request", "*u_regs.acknowledge"]
reason = "four-phase handshake of the register bus"

[[crossing]]
scheme = "qualified"
from = ["*u_regs.access_write", "*u_regs.access_addr", "*u_regs.access_wdata", "*u_regs.read_hold"]
reason = "held stable from request to acknowledge"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
