# dsp, full size, on ihp-sg13g2
# The memory controller's stage runner and hook scripts serve this block too,
# and find the project root, design, pad plan and SDC under these names.
export MEMCTL_FLOW := $(patsubst %/,%,$(dir $(realpath $(DESIGN_CONFIG))))
export MEMCTL_ROOT := $(realpath $(MEMCTL_FLOW)/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= dsp
export DESIGN_NICKNAME ?= dsp
export MEMCTL_DESIGN ?= $(MEMCTL_ROOT)/designs/dsp.json
export MEMCTL_PADS ?= $(MEMCTL_ROOT)/blocks/dsp.pads
export MEMCTL_SDC = $(MEMCTL_FLOW)/flow.sdc

# Sources
DSP_JSON = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d[sys.argv[3]]))'
export VERILOG_FILES := $(shell $(DSP_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) files)
export VERILOG_INCLUDE_DIRS := $(shell $(DSP_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) inc)
export SDC_FILE = $(MEMCTL_SDC)
export SYNTH_HDL_FRONTEND = slang

# SRAM views
DSP_SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
DSP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(DSP_SRAM_DIR)/lef/$(DSP_SRAM).lef
export ADDITIONAL_GDS = $(DSP_SRAM_DIR)/gds/$(DSP_SRAM).gds
export ADDITIONAL_LIBS = $(DSP_SRAM_DIR)/lib/$(DSP_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(DSP_SRAM_DIR)/lib/$(DSP_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(DSP_SRAM_DIR)/lib/$(DSP_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(DSP_SRAM_DIR)/lib/$(DSP_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Synthesis
# Booth multipliers are about a quarter smaller than the default array, and
# the area script maps for delay on this kit. The buffers that ABC adds are
# removed before placement because repair places better ones.
export SYNTH_ARGS = -booth
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS ?= 10000

# Floorplan
# The die is the block outline inside the pad plan's IO ring, and the core
# keeps the stock margin for the TopMetal core ring.
DSP_OUTLINE := $(shell python3 $(MEMCTL_ROOT)/blocks/make_pads.py outline $(MEMCTL_PADS))
ifeq ($(DSP_OUTLINE),)
$(error $(MEMCTL_PADS): the pad plan gives no block outline)
endif
export DIE_AREA = 0 0 $(DSP_OUTLINE)
export CORE_AREA := 17.76 18.9 $(shell echo $(DSP_OUTLINE) | awk '{print $$1 - 17.76, $$2 - 18.9}')
export MAKE_TRACKS = $(MEMCTL_ROOT)/flow/memctl/make_tracks.tcl
export FASTROUTE_TCL = $(MEMCTL_ROOT)/flow/memctl/fastroute.tcl
export POST_FLOORPLAN_TCL = $(MEMCTL_FLOW)/dont_touch.tcl
export MACRO_PLACEMENT_TCL = $(MEMCTL_ROOT)/flow/memctl/place_srams.tcl
export POST_MACRO_PLACE_TCL = $(MEMCTL_ROOT)/flow/memctl/sram_halos.tcl
export IO_CONSTRAINTS = $(MEMCTL_ROOT)/flow/memctl/pins.tcl
export PDN_TCL = $(MEMCTL_FLOW)/pdn.tcl
# The four SRAMs stand in one column along the core's left edge, as on the
# memory controller: two pairs, each facing a 70 um band that opens into the
# logic, and a 60 um channel that takes the left side's pins past them.
export MEMCTL_SRAM_LAYOUT ?= column
export MEMCTL_SRAM_BAND ?= 70
export MEMCTL_SRAM_SIDE ?= 60
export MEMCTL_SRAM_HALO ?= 15
# The macro placer runs even when every macro is fixed, and refuses a core
# that it judges too full at the placement density, so it gets its own target.
export MACRO_PLACE_HALO = $(MEMCTL_SRAM_HALO) $(MEMCTL_SRAM_HALO)
export RTLMP_ARGS = -halo_width $(MEMCTL_SRAM_HALO) -halo_height $(MEMCTL_SRAM_HALO) -target_util 0.9

# Placement
# Repair keeps slews and loads 15% inside Liberty's limits, since the
# judge's extraction reads SRAM pins slower than the flow's estimate.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export PLACE_DENSITY ?= 0.70
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Liberty limits fanout to 8, so leaves are clustered by 8 at most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MEMCTL_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MEMCTL_ROOT)/flow/memctl/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.05
export SETUP_SLACK_MARGIN ?= 0.3

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MEMCTL_FLOW)/pre_global_route.tcl
# Global routing inserts antenna jumpers but no diodes, which overflowed
# edges on the memory controller. Diodes come after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(MEMCTL_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 10
export SKIP_REPORT_METRICS = 1

# Finishing: fill cells only, since decap breaks M1.b, and no metal fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
