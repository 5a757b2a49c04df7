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
DSP_SMALL_PAD_SLOTS = 10

.PHONY: dsp-pads
dsp-pads:
	$(PYTHON) blocks/dsp_pads.py designs/dsp.json --slots $(DSP_PAD_SLOTS) --out blocks/dsp.pads
	$(PYTHON) blocks/dsp_pads.py designs/dsp_small.json --slots $(DSP_SMALL_PAD_SLOTS) --out blocks/dsp_small.pads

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
