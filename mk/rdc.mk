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

# A --waive names findings that the structure has but the design rules out,
# with the reason, which the check prints beside them. A waiver that matches
# no finding fails. In the filter bank both resets clear the bus side of the
# register bus, whose access words have no reset.
DSP_RDC_HELD = The access words are held from the request until the acknowledge has fallen, and reg_ready \
  is low all that time. A reset sends the frame back to its address beat but also takes the acknowledge \
  as high, which keeps reg_ready low, so no beat loads a word that the register file can still read. \
  Every frame loads the words it uses before its request.
DSP_RDC_ADDRESS_BEAT = The acknowledge gates only the address beat, which waits until the last acknowledge \
  has fallen, and from then until the next request the register file reads no access word. Every frame \
  loads the words it uses before its request.
DSP_RDC_WAIVERS = $(foreach reset,rst_n rst_reg_n, \
  --waive $(reset) 'u_regs.access_*' u_regs.frame '$(strip $(DSP_RDC_HELD))' \
  --waive $(reset) 'u_regs.access_*' u_regs.u_ack_sync.q '$(strip $(DSP_RDC_ADDRESS_BEAT))')

.PHONY: memctl-rdc dsp-rdc ecc-rdc
memctl-rdc:
	$(RDC) designs/memctl.json rst_ctl_n rst_mem_n rst_reg_n $(MEMCTL_RDC_DISCARDS)

dsp-rdc:
	$(RDC) designs/dsp.json rst_n rst_reg_n $(DSP_RDC_DISCARDS) $(DSP_RDC_WAIVERS)

# Every flip-flop of the ECC datapath is cleared by its one reset
ecc-rdc:
	$(RDC) designs/ecc.json rst_n
