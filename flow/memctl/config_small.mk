# memctl_small: the same RTL with small parameters, for CI
export DESIGN_NAME ?= memctl_small
export DESIGN_NICKNAME ?= memctl_small
export MEMCTL_DESIGN ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/designs/memctl_small.json
export MEMCTL_PADS ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/blocks/memctl_small.pads

# Two SRAMs face one band of logic in the middle of the core.
export MEMCTL_SRAM_BAND ?= 120
export PLACE_DENSITY ?= 0.60
export MEMCTL_SRAM_HALO ?= 20

include $(dir $(realpath $(DESIGN_CONFIG)))config.mk
