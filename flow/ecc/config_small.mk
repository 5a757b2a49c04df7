# ecc_small: the same RTL with small parameters, for quick runs
export DESIGN_NAME ?= ecc_small
export DESIGN_NICKNAME ?= ecc_small
export MEMCTL_DESIGN ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/designs/ecc_small.json
export MEMCTL_PADS ?= $(realpath $(dir $(realpath $(DESIGN_CONFIG)))/../..)/blocks/ecc_small.pads
export PLACE_DENSITY ?= 0.60

include $(dir $(realpath $(DESIGN_CONFIG)))config.mk
