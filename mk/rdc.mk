# Reset crossings of the blocks' RTL (checks/reset_crossings.py)

# Storage without a reset counts as kept through every reset. Each --discard
# names storage that the reset table of the block's specification says the
# reset loses, so that the check does not hold it.
RDC = $(PYTHON) checks/reset_crossings.py

# Memory controller: either flush drops the queues, with the write data store,
# and the ROB. The epoch is stepped by the flush itself, and the drain, not
# its value, keeps the old reads out. rst_mem_n also empties both FIFOs.
MEMCTL_RDC_FLUSHED = g_wdata* u_host.g_rob* u_host.epoch
MEMCTL_RDC_DISCARDS = $(foreach pattern,$(MEMCTL_RDC_FLUSHED),--discard 'rst_ctl_n=$(pattern)' --discard 'rst_mem_n=$(pattern)') \
  --discard 'rst_mem_n=u_cmd_fifo.store*' --discard 'rst_mem_n=u_read_fifo.store*'

# Filter bank: rst_n drops the history, the group being collected and every
# result not yet sent. The coefficient SRAMs keep their contents.
DSP_RDC_DISCARDS = $(foreach pattern,u_bank.u_history.* u_bank.history_write_* u_bank.fresh* u_bank.window* \
  u_bank.product* u_bank.acc* u_bank.chain,--discard 'rst_n=$(pattern)')

.PHONY: memctl-rdc dsp-rdc ecc-rdc
memctl-rdc:
	$(RDC) designs/memctl.json rst_ctl_n rst_mem_n rst_reg_n $(MEMCTL_RDC_DISCARDS)

dsp-rdc:
	$(RDC) designs/dsp.json rst_n rst_reg_n $(DSP_RDC_DISCARDS)

# Every flip-flop of the ECC datapath is cleared by its one reset
ecc-rdc:
	$(RDC) designs/ecc.json rst_n
