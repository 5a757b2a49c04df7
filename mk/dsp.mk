# Filter bank: benches, flow, pad plans, judge runs and the files that pardalote reads

DSP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dsp.json"))["files"]))')
DSP_TESTS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/dsp.json"))["bench"]["plusargs"]))')
DSP_CORES ?= 6
DSP_WORK ?= $(BUILD)/dsp-work
DSP_SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/dsp.json"))["clocks"][0]["period_ns"])')
DSP_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIGNOFF ?= signoff

# Bench of one configuration: the design's own runs, each of which must end
# with BENCH PASS before Verilator's closing lines and print no BENCH FAIL.
# The kit's SRAM model is read in its functional form.
define dsp_bench
	rm -rf $(DSP_WORK)/bench-$(1)
	mkdir -p $(DSP_WORK)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -j $(DSP_CORES) --top-module dsp_tb -DFUNCTIONAL $(2) \
	  -Mdir $(DSP_WORK)/bench-$(1) -o dsp_tb $(DSP_SRAM_MODELS) tb/dsp_cells.sv $(DSP_RTL) rtl/dsp/dsp_small.sv \
	  tb/dsp_tb.sv > $(DSP_WORK)/bench-$(1).build.log 2>&1 || { tail -20 $(DSP_WORK)/bench-$(1).build.log; exit 1; }
	status=0; for run in $(DSP_TESTS); do \
	  log=$(DSP_WORK)/bench-$(1)/$$(echo $$run | tr -d '+' | tr ',=' '-_').log; \
	  $(DSP_WORK)/bench-$(1)/dsp_tb $$(echo $$run | tr ',' ' ') +period_ns=$(DSP_SIM_PERIOD) +verilator+quiet \
	    > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass $$run"; else echo "FAIL $$run ($$log)"; grep -m5 "BENCH FAIL\|Error" $$log; status=1; fi; \
	done; exit $$status
endef

.PHONY: dsp-bench dsp-bench-small
dsp-bench:
	$(call dsp_bench,full,)

dsp-bench-small:
	$(call dsp_bench,small,-DDSP_SMALL)

# Pad plans. The slot count is derived in the specification (Floorplan).
DSP_PAD_SLOTS = 10

.PHONY: dsp-pads
dsp-pads:
	$(PYTHON) blocks/dsp_pads.py designs/dsp.json --slots $(DSP_PAD_SLOTS) --out blocks/dsp.pads

# Full size: flow, the start's copy, its power sources, its judge run and
# the judge's files for the tool
DSP_FLOW_CORES ?= 6
DSP_STAGES = $(PYTHON) flow/memctl/stages.py --root $(ROOT)
DSP_RESULTS = $(BUILD)/dsp/results/ihp-sg13g2/dsp/base
DSP_JUDGED_START = $(BUILD)/signoff/dsp-start-full

.PHONY: dsp dsp-flow dsp-start dsp-sources dsp-judge dsp-start-files
dsp:
	$(MAKE) --no-print-directory dsp-flow
	$(MAKE) --no-print-directory dsp-start
	$(MAKE) --no-print-directory dsp-sources
	$(MAKE) --no-print-directory dsp-judge

dsp-flow:
	$(DSP_STAGES) --config flow/dsp/config.mk --work $(BUILD)/dsp --cores $(DSP_FLOW_CORES) $(DSP_SETTINGS)

dsp-start:
	mkdir -p $(BUILD)/dsp/start
	cp $(DSP_RESULTS)/6_final.odb $(DSP_RESULTS)/6_final.gds $(DSP_RESULTS)/6_final.def \
	  $(DSP_RESULTS)/1_2_yosys.v $(BUILD)/dsp/start/

# Judge's power sources: the feed points of the core supply pads on the
# start's core ring
dsp-sources:
	bin/pardalote feeds blocks/dsp.toml > signoff/dsp.sources.toml.new
	mv signoff/dsp.sources.toml.new signoff/dsp.sources.toml

# A later judge run empties its folder, so the start's parasitics and power
# are copied out even when the verdict is not a pass, but never from a run
# that gave no result.
dsp-judge:
	status=0; $(call judge,dsp) --out $(DSP_JUDGED_START) -- \
	  $(SIGNOFF) run signoff/dsp.toml -j $(DSP_FLOW_CORES) -D result=start || status=$$?; \
	test $$status -le 1 && $(MAKE) --no-print-directory dsp-start-files

dsp-start-files:
	cp $(DSP_JUDGED_START)/parasitics/slow*.spef $(BUILD)/dsp/start/slow.spef
	cp $(DSP_JUDGED_START)/parasitics/fast*.spef $(BUILD)/dsp/start/fast.spef
	cp $(DSP_JUDGED_START)/parasitics/typ*.spef $(BUILD)/dsp/start/typ.spef
	cp $(DSP_JUDGED_START)/power/instances.tsv $(BUILD)/dsp/start/instances.tsv

# DEF and GDS of a changed routed database, by the flow's own scripts:
#   make dsp-gds ODB=build/dsp/fix/6_final.odb OUT=build/dsp/fix
.PHONY: dsp-gds
dsp-gds:
	$(MAKE) --no-print-directory memctl-gds MEMCTL_GDS_CONFIG=$(ROOT)/flow/dsp/config.mk MEMCTL_GDS_NICKNAME=dsp \
	  ODB=$(ODB) OUT=$(OUT)

# Start figures, placement picture and the hashes that freeze the start
DSP_FROZEN = $(sort $(wildcard rtl/dsp/*.sv)) designs/dsp.json \
  flow/dsp/config.mk flow/dsp/flow.sdc flow/dsp/func.sdc flow/dsp/test.sdc flow/dsp/pdn.tcl flow/dsp/dont_touch.tcl \
  flow/dsp/pre_cts.tcl flow/dsp/pre_global_route.tcl flow/dsp/post_global_route.tcl \
  flow/memctl/make_tracks.tcl flow/memctl/fastroute.tcl flow/memctl/place_srams.tcl flow/memctl/sram_halos.tcl \
  flow/memctl/pins.tcl flow/memctl/post_cts.tcl flow/memctl/pre_global_route.tcl flow/memctl/stages.py \
  blocks/make_pads.py blocks/dsp_pads.py blocks/dsp.pads \
  signoff/dsp.toml signoff/dsp.limits.toml signoff/dsp.sources.toml \
  runs/dsp/start_figures.tsv runs/dsp/start.md runs/dsp/baseline.md
.PHONY: dsp-record dsp-picture dsp-freeze dsp-frozen
dsp-record:
	mkdir -p runs/dsp
	$(PYTHON) flow/memctl/record.py $(DSP_JUDGED_START)/report.json \
	  --source build/signoff/dsp-start-full/report.json --out runs/dsp/start_figures.tsv

dsp-picture:
	MEMCTL_DATABASE=$(BUILD)/dsp/start/6_final.odb MEMCTL_PICTURE=$(ROOT)/runs/dsp/start_placement.png \
	  MEMCTL_UM_PER_PIXEL=2.8 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/memctl/picture.tcl

dsp-freeze:
	$(call block_freeze,dsp,$(DSP_FROZEN))

dsp-frozen:
	sha256sum --check --strict runs/dsp/frozen.sha256

# The tool's pass on the full-size start, its judge run and the own checks.
# The noise bands are the unedited ECO round's on this start (baseline
# record).
.PHONY: dsp-fix dsp-fix-pass dsp-fix-judge dsp-fix-checks dsp-density dsp-all
FIX_MODES_dsp = func test
DSP_NOISE_NS = 0.000018
DSP_TNS_NOISE_NS = 0
dsp-fix:
	$(call block_fix,dsp)

dsp-fix-pass:
	$(call pardalote_pass,dsp)

dsp-fix-judge:
	$(call pardalote_judge,dsp,$(DSP_FLOW_CORES))

dsp-fix-checks:
	$(call pardalote_checks,dsp,$(DSP_NOISE_NS),$(DSP_TNS_NOISE_NS))

dsp-density:
	$(call block_density,dsp,dsp)

dsp-all: venv
	$(call block_all,dsp)
