# memctl, full size, on ihp-sg13g2
export MEMCTL_FLOW := $(patsubst %/,%,$(dir $(realpath $(DESIGN_CONFIG))))
export MEMCTL_ROOT := $(realpath $(MEMCTL_FLOW)/../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME ?= memctl
export DESIGN_NICKNAME ?= memctl
export MEMCTL_DESIGN ?= $(MEMCTL_ROOT)/designs/memctl.json
export MEMCTL_PADS ?= $(MEMCTL_ROOT)/blocks/memctl.pads
export MEMCTL_SDC = $(MEMCTL_FLOW)/flow.sdc

# Sources
MEMCTL_JSON = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d[sys.argv[3]]))'
export VERILOG_FILES := $(shell $(MEMCTL_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) files)
export VERILOG_INCLUDE_DIRS := $(shell $(MEMCTL_JSON) $(MEMCTL_DESIGN) $(MEMCTL_ROOT) inc)
export SDC_FILE = $(MEMCTL_SDC)
export SYNTH_HDL_FRONTEND = slang

# SRAM views
MEMCTL_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
MEMCTL_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(MEMCTL_SRAM_DIR)/lef/$(MEMCTL_SRAM).lef
export ADDITIONAL_GDS = $(MEMCTL_SRAM_DIR)/gds/$(MEMCTL_SRAM).gds
export ADDITIONAL_LIBS = $(MEMCTL_SRAM_DIR)/lib/$(MEMCTL_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(MEMCTL_SRAM_DIR)/lib/$(MEMCTL_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(MEMCTL_SRAM_DIR)/lib/$(MEMCTL_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MEMCTL_SRAM_DIR)/lib/$(MEMCTL_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Synthesis
# The area script maps for delay on this kit, and the buffers that ABC adds are
# removed before placement because repair places better ones.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS ?= 10000

# Floorplan
# The die is the block outline inside the pad plan's IO ring, and the core
# keeps the stock margin for the TopMetal core ring.
MEMCTL_OUTLINE := $(shell python3 $(MEMCTL_ROOT)/blocks/make_pads.py outline $(MEMCTL_PADS))
ifeq ($(MEMCTL_OUTLINE),)
$(error $(MEMCTL_PADS): the pad plan gives no block outline)
endif
export DIE_AREA = 0 0 $(MEMCTL_OUTLINE)
export CORE_AREA := 17.76 18.9 $(shell echo $(MEMCTL_OUTLINE) | awk '{print $$1 - 17.76, $$2 - 18.9}')
export MAKE_TRACKS = $(MEMCTL_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(MEMCTL_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(MEMCTL_FLOW)/place_srams.tcl
export POST_MACRO_PLACE_TCL = $(MEMCTL_FLOW)/sram_halos.tcl
# The SRAMs stand in one column near the core's left edge, so that their
# pin bands open sideways into the logic. The channel between the column and
# the core's edge takes the left side's pins to the bands.
export MEMCTL_SRAM_LAYOUT ?= column
# The bands take the nets of the SRAM pins' flip-flops out to the logic.
export MEMCTL_SRAM_BAND ?= 70
export MEMCTL_SRAM_SIDE ?= 60
export MEMCTL_SRAM_HALO ?= 15
# The macro placer runs even when every macro is fixed, and refuses a core
# that it judges too full at the placement density, so it gets its own target.
export MACRO_PLACE_HALO = $(MEMCTL_SRAM_HALO) $(MEMCTL_SRAM_HALO)
export RTLMP_ARGS = -halo_width $(MEMCTL_SRAM_HALO) -halo_height $(MEMCTL_SRAM_HALO) -target_util 0.9
export IO_CONSTRAINTS = $(MEMCTL_FLOW)/pins.tcl
export PDN_TCL = $(MEMCTL_FLOW)/pdn.tcl

# Placement
# Repair keeps slews 30% inside Liberty's limits. Extraction reads some
# nets far heavier than global routing's estimate: with 15% the SRAM inputs
# (0.595 ns at the slow corner) and, after the reset and timer mends, logic
# nets up to 44% over the limit came out past it.
export SLEW_MARGIN = 30
# The judge extracts the slow corner with 12% more capacitance than nominal,
# and an SRAM output read 64.03 fF against its 64 fF limit, so repair keeps
# loads 30% inside the limits too (15% left a buffer at 380 fF of 300).
export CAP_MARGIN = 30
export PLACE_DENSITY ?= 0.68
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Liberty limits fanout to 8, so leaves are clustered by 8 at most.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree is built without regard to the SRAMs, and the legaliser moves the
# buffers that land on them. Built around them, the memory side's tree puts
# its branch points in the bands between SRAMs, and the long legs from there
# take wire buffers on some branches only, which skews its port registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MEMCTL_FLOW)/post_cts.tcl
# Detailed routing's clock wires cost one hold path 62 ps of a 50 ps margin
export HOLD_SLACK_MARGIN ?= 0.1
# Repair leaves 1.3 ns of setup slack, because sign-off's extraction has read
# the scheduler's paths up to 1.01 ns slower than global routing's estimate.
export SETUP_SLACK_MARGIN ?= 1.3

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MEMCTL_FLOW)/pre_global_route.tcl
# Antennas are repaired after detailed routing only. On the full block the
# diodes that global routing's repair placed after the timing repair's buffers
# overflowed a few edges, and its incremental route stopped with GRT-0232,
# with or without -allow_congestion.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 10
export SKIP_REPORT_METRICS = 1

# Finishing: fill cells only, since decap breaks M1.b, and no metal fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
