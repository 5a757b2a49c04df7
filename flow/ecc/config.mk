# ecc, full size, on ihp-sg13g2
# The memory controller's stage runner and pin script serve this block too,
# and read the project root, design, pad plan and SDC under these names.
export MEMCTL_FLOW := $(patsubst %/,%,$(dir $(realpath $(DESIGN_CONFIG))))
export MEMCTL_ROOT := $(realpath $(MEMCTL_FLOW)/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= ecc
export DESIGN_NICKNAME ?= ecc
export MEMCTL_DESIGN ?= $(MEMCTL_ROOT)/designs/ecc.json
export MEMCTL_PADS ?= $(MEMCTL_ROOT)/blocks/ecc.pads
export MEMCTL_SDC = $(MEMCTL_FLOW)/constraint.sdc

# Sources
ECC_JSON = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d[sys.argv[3]]))'
export VERILOG_FILES := $(shell $(ECC_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) files)
export VERILOG_INCLUDE_DIRS := $(shell $(ECC_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) inc)
export SDC_FILE = $(MEMCTL_SDC)
export SYNTH_HDL_FRONTEND = slang
export CORNERS = slow fast

# Synthesis
# The area script maps for delay on this kit, and the buffers that ABC adds are
# removed before placement because repair places better ones.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS ?= 10000

# Floorplan
# The die is the block outline inside the pad plan's IO ring, and the core
# keeps the stock margin for the TopMetal core ring. The grid is the
# platform's own.
ECC_OUTLINE := $(shell python3 $(MEMCTL_ROOT)/blocks/make_pads.py outline $(MEMCTL_PADS))
ifeq ($(ECC_OUTLINE),)
$(error $(MEMCTL_PADS): the pad plan gives no block outline)
endif
export DIE_AREA = 0 0 $(ECC_OUTLINE)
export CORE_AREA := 17.76 18.9 $(shell echo $(ECC_OUTLINE) | awk '{print $$1 - 17.76, $$2 - 18.9}')
export MAKE_TRACKS = $(MEMCTL_ROOT)/flow/memctl/make_tracks.tcl
export FASTROUTE_TCL = $(MEMCTL_ROOT)/flow/memctl/fastroute.tcl
export IO_CONSTRAINTS = $(MEMCTL_ROOT)/flow/memctl/pins.tcl

# Placement
export PLACE_DENSITY ?= 0.72
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Liberty limits fanout to 8, so leaves are clustered by 8 at most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MEMCTL_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.05
export SETUP_SLACK_MARGIN ?= 0.0

# Routing
# Antennas are repaired after detailed routing only, since the diodes of the
# global-routing repair overflowed edges on the memory controller.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Finishing: fill cells only, since decap breaks M1.b, and no metal fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
