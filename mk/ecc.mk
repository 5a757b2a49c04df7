# ECC datapath: benches, flows, pad plans, judge runs and the files that pardalote reads

ECC_RTL = rtl/ecc/ecc_pkg.sv rtl/ecc/ecc_reset_sync.sv rtl/ecc/ecc_encode.sv rtl/ecc/ecc_check.sv \
  rtl/ecc/ecc_host.sv rtl/ecc/ecc_regs.sv rtl/ecc/ecc.sv
ECC_TESTS = workload single double collide starve backpressure reset regs random
ECC_CORES ?= 4
ECC_WORK ?= $(BUILD)/ecc-work
ECC_SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/ecc.json"))["clocks"][0]["period_ns"])')
SIGNOFF ?= signoff

# Bench of one configuration: Verilator build, then every test, each of
# which must end with BENCH PASS, before Verilator's own closing lines, and
# print no BENCH FAIL.
define ecc_bench
	rm -rf $(ECC_WORK)/bench-$(1)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -j $(ECC_CORES) --top-module ecc_tb $(2) \
	  -Mdir $(ECC_WORK)/bench-$(1) -o ecc_tb $(ECC_RTL) rtl/ecc/ecc_small.sv tb/ecc_tb.sv \
	  > $(ECC_WORK)/bench-$(1).build.log 2>&1 || { tail -20 $(ECC_WORK)/bench-$(1).build.log; exit 1; }
	status=0; for test in $(ECC_TESTS); do \
	  log=$(ECC_WORK)/bench-$(1)/$$test.log; \
	  $(ECC_WORK)/bench-$(1)/ecc_tb +test=$$test +seed=1 +period_ns=$(ECC_SIM_PERIOD) +verilator+quiet > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then echo "pass $$test"; \
	  else echo "FAIL $$test ($$log)"; grep -m5 "BENCH FAIL\|Error" $$log; status=1; fi; \
	done; exit $$status
endef

# Unit bench of the checker: every syndrome, and every error of one to three bits
define ecc_check_bench
	rm -rf $(ECC_WORK)/check-$(1)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH -j $(ECC_CORES) --top-module ecc_check_tb $(2) \
	  -Mdir $(ECC_WORK)/check-$(1) -o ecc_check_tb rtl/ecc/ecc_pkg.sv rtl/ecc/ecc_check.sv tb/ecc_check_tb.sv \
	  > $(ECC_WORK)/check-$(1).build.log 2>&1 || { tail -20 $(ECC_WORK)/check-$(1).build.log; exit 1; }
	$(ECC_WORK)/check-$(1)/ecc_check_tb +verilator+quiet > $(ECC_WORK)/check-$(1).log 2>&1; \
	grep FIGURE $(ECC_WORK)/check-$(1).log; \
	if grep -v '^- ' $(ECC_WORK)/check-$(1).log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(ECC_WORK)/check-$(1).log; \
	then echo "pass ecc_check $(1)"; else echo "FAIL ecc_check $(1)"; grep -m5 "BENCH FAIL\|Error" $(ECC_WORK)/check-$(1).log; exit 1; fi
endef

.PHONY: ecc-bench-small ecc-bench ecc-check-bench ecc-period
ecc-bench-small:
	mkdir -p $(ECC_WORK)
	$(call ecc_bench,small,-DECC_SMALL)

ecc-bench:
	mkdir -p $(ECC_WORK)
	$(call ecc_bench,full,)

ecc-check-bench:
	mkdir -p $(ECC_WORK)
	$(call ecc_check_bench,small,-DECC_SMALL)
	$(call ecc_check_bench,full,)

# One clock period in the specification, the design files, the limits, the
# constraints, the flow and the bench
ecc-period:
	$(PYTHON) checks/ecc_period.py --root $(ROOT)

# Estimate of the cell count and a netlist for the gate-level runs before
# the flow exists: generic synthesis, then ABC onto the kit's typical cells.
# It counts about a third fewer cells than the flow's synthesis.
ECC_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: ecc-synth-estimate
ecc-synth-estimate:
	mkdir -p $(ECC_WORK)/synth
	for top in ecc ecc_small; do \
	  yosys -q -l $(ECC_WORK)/synth/$$top.log -p "read_slang --top $$top $(ECC_RTL) rtl/ecc/ecc_small.sv; \
	    synth -top $$top -flatten; dfflibmap -liberty $(ECC_LIB); abc -liberty $(ECC_LIB); opt_clean; \
	    stat -liberty $(ECC_LIB); write_verilog -noattr $(ECC_WORK)/synth/$$top.v" || exit 1; \
	  grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(ECC_WORK)/synth/$$top.log | sed "s/^/$$top: /"; \
	done

# The judge's function group on either configuration, with the estimate's
# netlist standing in for the flow's
.PHONY: ecc-function ecc-small-function
ecc-small-function: ecc-synth-estimate
	$(SIGNOFF) run signoff/ecc_small.toml -j $(ECC_CORES) --only function \
	  -D synth=$(ECC_WORK)/synth/ecc_small.v --out $(ECC_WORK)/signoff-small

ecc-function: ecc-synth-estimate
	$(SIGNOFF) run signoff/ecc.toml -j $(ECC_CORES) --only function \
	  -D synth=$(ECC_WORK)/synth/ecc.v --out $(ECC_WORK)/signoff-full

# Pad plans. The slot and supply counts are derived in the specification
# (Size and pins, Supply pads and drop budget).
ECC_PAD_SLOTS = 10
ECC_CORE_SUPPLY_PADS = 2
ECC_IO_SUPPLY_PADS = 2
ECC_SMALL_PAD_SLOTS = 9
ECC_SMALL_CORE_SUPPLY_PADS = 1
ECC_SMALL_IO_SUPPLY_PADS = 1

.PHONY: ecc-pads
ecc-pads:
	$(PYTHON) blocks/make_pads.py generate designs/ecc.json --slots $(ECC_PAD_SLOTS) \
	  --core-supply $(ECC_CORE_SUPPLY_PADS) --io-supply $(ECC_IO_SUPPLY_PADS) --out blocks/ecc.pads
	$(PYTHON) blocks/make_pads.py generate designs/ecc_small.json --slots $(ECC_SMALL_PAD_SLOTS) \
	  --core-supply $(ECC_SMALL_CORE_SUPPLY_PADS) --io-supply $(ECC_SMALL_IO_SUPPLY_PADS) \
	  --out blocks/ecc_small.pads

# Judge's power sources: the feed points of the core supply pads on the
# start's core ring
.PHONY: ecc-sources ecc-small-sources
ecc-sources:
	bin/pardalote feeds blocks/ecc.toml > signoff/ecc.sources.toml.new
	mv signoff/ecc.sources.toml.new signoff/ecc.sources.toml

ecc-small-sources:
	bin/pardalote feeds blocks/ecc_small.toml > signoff/ecc_small.sources.toml.new
	mv signoff/ecc_small.sources.toml.new signoff/ecc_small.sources.toml

# Full size: flow, the start's copy, its power sources, its judge run and
# the judge's files for the tool
ECC_FLOW_CORES ?= 6
ECC_STAGES = $(PYTHON) flow/memctl/stages.py --root $(ROOT)
ECC_RESULTS = $(BUILD)/ecc/results/ihp-sg13g2/ecc/base
ECC_SMALL_RESULTS = $(BUILD)/ecc_small/results/ihp-sg13g2/ecc_small/base
ECC_JUDGED_START = $(BUILD)/signoff/ecc-start-full
ECC_SMALL_JUDGED_START = $(BUILD)/signoff/ecc_small-start-quick

.PHONY: ecc ecc-flow ecc-start ecc-judge ecc-start-files
ecc:
	$(MAKE) --no-print-directory ecc-flow
	$(MAKE) --no-print-directory ecc-start
	$(MAKE) --no-print-directory ecc-sources
	$(MAKE) --no-print-directory ecc-judge

ecc-flow:
	$(ECC_STAGES) --config flow/ecc/config.mk --work $(BUILD)/ecc --cores $(ECC_FLOW_CORES) $(ECC_SETTINGS)

ecc-start:
	mkdir -p $(BUILD)/ecc/start
	cp $(ECC_RESULTS)/6_final.odb $(ECC_RESULTS)/6_final.gds $(ECC_RESULTS)/6_final.def \
	  $(ECC_RESULTS)/1_2_yosys.v $(BUILD)/ecc/start/

# A later judge run empties its folder, so the start's parasitics and power
# are copied out even when the verdict is not a pass, but never from a run
# that gave no result.
ecc-judge:
	status=0; $(call judge,ecc) --out $(ECC_JUDGED_START) -- \
	  $(SIGNOFF) run signoff/ecc.toml -j $(ECC_FLOW_CORES) -D result=start || status=$$?; \
	test $$status -le 1 && $(MAKE) --no-print-directory ecc-start-files

ecc-start-files:
	cp $(ECC_JUDGED_START)/parasitics/slow*.spef $(BUILD)/ecc/start/slow.spef
	cp $(ECC_JUDGED_START)/parasitics/fast*.spef $(BUILD)/ecc/start/fast.spef
	cp $(ECC_JUDGED_START)/parasitics/typ*.spef $(BUILD)/ecc/start/typ.spef
	cp $(ECC_JUDGED_START)/power/instances.tsv $(BUILD)/ecc/start/instances.tsv

# Reduced block, built and judged in a few minutes
.PHONY: ecc-small ecc-small-flow ecc-small-start ecc-small-judge ecc-small-start-files
ecc-small:
	$(MAKE) --no-print-directory ecc-small-flow
	$(MAKE) --no-print-directory ecc-small-start
	$(MAKE) --no-print-directory ecc-small-sources
	$(MAKE) --no-print-directory ecc-small-judge

ecc-small-flow:
	$(ECC_STAGES) --config flow/ecc/config_small.mk --work $(BUILD)/ecc_small --cores $(ECC_CORES) $(ECC_SMALL_SETTINGS)

ecc-small-start:
	mkdir -p $(BUILD)/ecc_small/start
	cp $(ECC_SMALL_RESULTS)/6_final.odb $(ECC_SMALL_RESULTS)/6_final.gds $(ECC_SMALL_RESULTS)/6_final.def \
	  $(ECC_SMALL_RESULTS)/1_2_yosys.v $(BUILD)/ecc_small/start/

# The quick checks only, since the decks and the function group take a
# quarter of an hour more
ECC_SMALL_CHECKS ?= placement,grid,routing,ir,power,timing
ecc-small-judge:
	status=0; $(SIGNOFF) run signoff/ecc_small.toml -j $(ECC_CORES) -D result=start \
	  --only $(ECC_SMALL_CHECKS) --out $(ECC_SMALL_JUDGED_START) || status=$$?; \
	$(MAKE) --no-print-directory ecc-small-start-files; exit $$status

ecc-small-start-files:
	cp $(ECC_SMALL_JUDGED_START)/parasitics/slow*.spef $(BUILD)/ecc_small/start/slow.spef
	cp $(ECC_SMALL_JUDGED_START)/parasitics/fast*.spef $(BUILD)/ecc_small/start/fast.spef
	cp $(ECC_SMALL_JUDGED_START)/parasitics/typ*.spef $(BUILD)/ecc_small/start/typ.spef
	cp $(ECC_SMALL_JUDGED_START)/power/instances.tsv $(BUILD)/ecc_small/start/instances.tsv

# DEF and GDS of a changed routed database, by the flow's own scripts:
#   make ecc-gds ODB=build/ecc/fix/6_final.odb OUT=build/ecc/fix
.PHONY: ecc-gds
ecc-gds:
	$(MAKE) --no-print-directory memctl-gds MEMCTL_GDS_CONFIG=$(ROOT)/flow/ecc/config.mk MEMCTL_GDS_NICKNAME=ecc \
	  ODB=$(ODB) OUT=$(OUT)

# Start figures for the run record
.PHONY: ecc-record
ecc-record:
	mkdir -p runs/ecc
	$(PYTHON) flow/memctl/record.py $(ECC_JUDGED_START)/report.json \
	  --source build/signoff/ecc-start-full/report.json --out runs/ecc/start_figures.tsv

# Placement pictures of the start and of the tool's result
.PHONY: ecc-picture ecc-fix-picture
ecc-picture:
	MEMCTL_DATABASE=$(BUILD)/ecc/start/6_final.odb MEMCTL_PICTURE=$(ROOT)/runs/ecc/start_placement.png \
	  MEMCTL_UM_PER_PIXEL=2.5 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/memctl/picture.tcl

ecc-fix-picture:
	MEMCTL_DATABASE=$(BUILD)/ecc/fix/6_final.odb MEMCTL_PICTURE=$(ROOT)/runs/ecc/fix_placement.png \
	  MEMCTL_CHANGES=$(BUILD)/ecc/fix_pass/changes.json \
	  MEMCTL_UM_PER_PIXEL=2.2 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/memctl/picture.tcl

# Hashes that freeze the start, its settings and its record
ECC_FROZEN = $(sort $(wildcard rtl/ecc/*.sv)) designs/ecc.json \
  flow/ecc/config.mk flow/ecc/constraint.sdc flow/ecc/post_cts.tcl \
  flow/memctl/make_tracks.tcl flow/memctl/fastroute.tcl flow/memctl/pins.tcl flow/memctl/stages.py \
  blocks/make_pads.py blocks/ecc.pads \
  signoff/ecc.toml signoff/ecc.limits.toml signoff/ecc.sources.toml \
  runs/ecc/start_figures.tsv runs/ecc/start.md runs/ecc/baseline.md
.PHONY: ecc-freeze ecc-frozen
ecc-freeze:
	$(call block_freeze,ecc,$(ECC_FROZEN))

ecc-frozen:
	sha256sum --check --strict runs/ecc/frozen.sha256

# The tool's pass on the full-size start, its judge run and the own checks,
# with the noise bands of the unedited ECO round on this start (baseline
# record)
.PHONY: ecc-fix ecc-fix-pass ecc-fix-judge ecc-fix-checks ecc-all
FIX_MODES_ecc = func
ECC_NOISE_NS = 0.00017
ECC_TNS_NOISE_NS = 0
ecc-fix:
	$(call block_fix,ecc)

ecc-fix-pass:
	$(call pardalote_pass,ecc)

ecc-fix-judge:
	$(call pardalote_judge,ecc,$(ECC_FLOW_CORES))

ecc-fix-checks:
	$(call pardalote_checks,ecc,$(ECC_NOISE_NS),$(ECC_TNS_NOISE_NS))

.PHONY: ecc-density
ecc-density:
	$(call block_density,ecc,ecc)

ecc-all: venv
	$(call block_all,ecc)
