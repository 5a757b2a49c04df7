# memctl_small: the same RTL with small parameters, for CI
export DESIGN_NAME ?= memctl_small
export DESIGN_NICKNAME ?= memctl_small
export MEMCTL_DESIGN ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/designs/memctl_small.json
export MEMCTL_PADS ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/blocks/memctl_small.pads

# Two SRAMs face one band of logic in the middle of the core.
export MEMCTL_SRAM_BAND ?= 120
# At 0.60 the router took one net of a single-strength gate 560 um round a
# crowded patch, and its slew reached 2.72 ns against Liberty's 2.507 ns at
# the slow corner. At 0.55 the start passes electrical.
export PLACE_DENSITY ?= 0.55
export MEMCTL_SRAM_HALO ?= 20

include $(dir $(realpath $(DESIGN_CONFIG)))config.mk
