# Memory controller: flows, judge runs, pad plans and the files that pardalote reads

MEMCTL_FLOW_DIR := $(ROOT)/flow/memctl
MEMCTL_STAGES = $(PYTHON) $(MEMCTL_FLOW_DIR)/stages.py --root $(ROOT)
MEMCTL_CORES ?= 8
MEMCTL_SMALL_CORES ?= 6
MEMCTL_RESULTS = $(BUILD)/memctl/results/ihp-sg13g2/memctl/base
MEMCTL_SMALL_RESULTS = $(BUILD)/memctl_small/results/ihp-sg13g2/memctl_small/base
SIGNOFF ?= signoff

# Pad plans. The slot and supply counts are derived in the floorplan document.
MEMCTL_PAD_SLOTS = 14
MEMCTL_CORE_SUPPLY_PADS = 4
MEMCTL_IO_SUPPLY_PADS = 2
MEMCTL_SMALL_PAD_SLOTS = 11
MEMCTL_SMALL_CORE_SUPPLY_PADS = 1
MEMCTL_SMALL_IO_SUPPLY_PADS = 1

.PHONY: memctl-pads
memctl-pads:
	$(PYTHON) blocks/make_pads.py generate designs/memctl.json --slots $(MEMCTL_PAD_SLOTS) \
	  --core-supply $(MEMCTL_CORE_SUPPLY_PADS) --io-supply $(MEMCTL_IO_SUPPLY_PADS) --out blocks/memctl.pads
	$(PYTHON) blocks/make_pads.py generate designs/memctl_small.json --slots $(MEMCTL_SMALL_PAD_SLOTS) \
	  --core-supply $(MEMCTL_SMALL_CORE_SUPPLY_PADS) --io-supply $(MEMCTL_SMALL_IO_SUPPLY_PADS) \
	  --out blocks/memctl_small.pads

# Judge's power sources: the feed points of the core supply pads
.PHONY: memctl-sources
memctl-sources:
	$(PYTHON) -m pardalote feeds blocks/memctl.toml > signoff/memctl.sources.toml.new
	mv signoff/memctl.sources.toml.new signoff/memctl.sources.toml
	$(PYTHON) -m pardalote feeds blocks/memctl_small.toml > signoff/memctl_small.sources.toml.new
	mv signoff/memctl_small.sources.toml.new signoff/memctl_small.sources.toml

# Full size: flow, the start's copy, its judge run and the judge's files for the tool
.PHONY: memctl memctl-flow memctl-start memctl-judge memctl-start-files
memctl: memctl-flow memctl-start memctl-judge

memctl-flow:
	$(MEMCTL_STAGES) --config $(MEMCTL_FLOW_DIR)/config.mk --work $(BUILD)/memctl --cores $(MEMCTL_CORES) $(MEMCTL_SETTINGS)

memctl-start:
	mkdir -p $(BUILD)/memctl/start
	cp $(MEMCTL_RESULTS)/6_final.odb $(MEMCTL_RESULTS)/6_final.gds $(MEMCTL_RESULTS)/6_final.def \
	  $(MEMCTL_RESULTS)/1_2_yosys.v $(BUILD)/memctl/start/

# A later judge run empties its folder, so the start's parasitics and power
# are copied out even when the verdict is not a pass, but never from a run
# that gave no result.
memctl-judge:
	status=0; $(call judge,memctl) --out $(BUILD)/signoff/memctl-start-full -- \
	  $(SIGNOFF) run signoff/memctl.toml -j $(MEMCTL_CORES) -D result=start || status=$$?; \
	test $$status -le 1 && $(MAKE) --no-print-directory memctl-start-files

memctl-start-files:
	cp $(BUILD)/signoff/memctl-start-full/parasitics/slow*.spef $(BUILD)/memctl/start/slow.spef
	cp $(BUILD)/signoff/memctl-start-full/parasitics/fast*.spef $(BUILD)/memctl/start/fast.spef
	cp $(BUILD)/signoff/memctl-start-full/parasitics/typ*.spef $(BUILD)/memctl/start/typ.spef
	cp $(BUILD)/signoff/memctl-start-full/power/instances.tsv $(BUILD)/memctl/start/instances.tsv

# Reduced block, as CI builds and judges it
.PHONY: memctl-small memctl-small-flow memctl-small-start memctl-small-judge memctl-small-start-files
memctl-small: memctl-small-flow memctl-small-start

memctl-small-flow:
	$(MEMCTL_STAGES) --config $(MEMCTL_FLOW_DIR)/config_small.mk --work $(BUILD)/memctl_small \
	  --cores $(MEMCTL_SMALL_CORES) $(MEMCTL_SMALL_SETTINGS)

memctl-small-start:
	mkdir -p $(BUILD)/memctl_small/start
	cp $(MEMCTL_SMALL_RESULTS)/6_final.odb $(MEMCTL_SMALL_RESULTS)/6_final.gds $(MEMCTL_SMALL_RESULTS)/6_final.def \
	  $(MEMCTL_SMALL_RESULTS)/1_2_yosys.v $(BUILD)/memctl_small/start/

MEMCTL_SMALL_CHECKS ?= placement,grid,routing,ir,power,timing
memctl-small-judge:
	status=0; $(SIGNOFF) run signoff/memctl_small.toml -j $(MEMCTL_SMALL_CORES) -D result=start \
	  --only $(MEMCTL_SMALL_CHECKS) --out $(BUILD)/signoff/memctl_small-start-quick || status=$$?; \
	$(MAKE) --no-print-directory memctl-small-start-files; exit $$status

MEMCTL_SMALL_JUDGED ?= $(BUILD)/signoff/memctl_small-start-quick
memctl-small-start-files:
	cp $(MEMCTL_SMALL_JUDGED)/parasitics/slow*.spef $(BUILD)/memctl_small/start/slow.spef
	cp $(MEMCTL_SMALL_JUDGED)/parasitics/fast*.spef $(BUILD)/memctl_small/start/fast.spef
	cp $(MEMCTL_SMALL_JUDGED)/parasitics/typ*.spef $(BUILD)/memctl_small/start/typ.spef
	cp $(MEMCTL_SMALL_JUDGED)/power/instances.tsv $(BUILD)/memctl_small/start/instances.tsv

# DEF and GDS of a changed routed database, by the flow's own scripts:
#   make memctl-gds ODB=build/memctl/fix/result.odb OUT=build/memctl/fix
MEMCTL_GDS_CONFIG ?= $(MEMCTL_FLOW_DIR)/config.mk
MEMCTL_GDS_NICKNAME ?= memctl
.PHONY: memctl-gds memctl-small-gds
memctl-gds:
	@test -n "$(ODB)" -a -n "$(OUT)" || { echo "memctl-gds: give ODB=database OUT=folder"; exit 2; }
	@test -f "$(ODB)" || { echo "memctl-gds: $(ODB): no such database"; exit 2; }
	rm -rf $(OUT)/orfs
	mkdir -p $(OUT)/orfs/results/ihp-sg13g2/$(MEMCTL_GDS_NICKNAME)/gds $(OUT)/orfs/logs/ihp-sg13g2/$(MEMCTL_GDS_NICKNAME)/gds
	MEMCTL_DATABASE=$(abspath $(ODB)) MEMCTL_DEF=$(abspath $(OUT))/orfs/results/ihp-sg13g2/$(MEMCTL_GDS_NICKNAME)/gds/6_final.def \
	  openroad -no_splash -exit $(MEMCTL_FLOW_DIR)/write_def.tcl > $(OUT)/write_def.log 2>&1 || { tail $(OUT)/write_def.log; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MEMCTL_GDS_CONFIG) \
	  WORK_HOME=$(abspath $(OUT))/orfs FLOW_VARIANT=gds $(MEMCTL_GDS_SETTINGS) do-gds
	cp $(OUT)/orfs/results/ihp-sg13g2/$(MEMCTL_GDS_NICKNAME)/gds/6_final.def $(OUT)/orfs/results/ihp-sg13g2/$(MEMCTL_GDS_NICKNAME)/gds/6_final.gds $(OUT)/

memctl-small-gds:
	$(MAKE) --no-print-directory memctl-gds MEMCTL_GDS_CONFIG=$(MEMCTL_FLOW_DIR)/config_small.mk MEMCTL_GDS_NICKNAME=memctl_small ODB=$(ODB) OUT=$(OUT)

# Placement pictures of the start and of the tool's result for their records
.PHONY: memctl-picture memctl-fix-picture
memctl-picture:
	MEMCTL_DATABASE=$(BUILD)/memctl/start/6_final.odb MEMCTL_PICTURE=$(ROOT)/runs/memctl/start_placement.png \
	  MEMCTL_UM_PER_PIXEL=3.5 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/memctl/picture.tcl

# The result's picture is drawn a little finer, so that its caption fits.
memctl-fix-picture:
	MEMCTL_DATABASE=$(BUILD)/memctl/fix/6_final.odb MEMCTL_PICTURE=$(ROOT)/runs/memctl/fix_placement.png \
	  MEMCTL_CHANGES=$(BUILD)/memctl/fix_pass/changes.json \
	  MEMCTL_UM_PER_PIXEL=3.0 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/memctl/picture.tcl

# The tool's pass on the full-size start, its judge run and the own checks.
# Exit 3 from the pass means hot spots were left above target, which the
# report lists, and the result is still judged.
.PHONY: memctl-fix memctl-fix-pass memctl-fix-judge memctl-fix-checks
MEMCTL_JUDGED_START = $(BUILD)/signoff/memctl-start-full
# Bar 3 allows the noise of an unedited rerun. The unedited ECO round on the
# netlist drop's start moved a WNS by up to 2.17 ps and no TNS (the noise
# record).
MEMCTL_NOISE_NS = 0.002168
MEMCTL_TNS_NOISE_NS = 0
# The steps run in turn, also when make runs this beside the baseline with -j
define block_fix
	$(MAKE) --no-print-directory $(1)-fix-pass
	$(MAKE) --no-print-directory $(1)-fix-judge
	$(MAKE) --no-print-directory $(1)-fix-checks
	$(MAKE) --no-print-directory $(1)-density
endef

memctl-fix:
	$(call block_fix,memctl)

FIX_MODES_memctl = func bypass
FIX_MODES_memctl_small = func bypass

# One block's pass into BUILD/block/fix_pass, and its result as the judge
# reads it in BUILD/block/fix, with the flow's DEF and GDS. CI uses it too.
define pardalote_pass
	rm -rf $(BUILD)/$(1)/fix_pass $(BUILD)/$(1)/fix
	status=0; bin/pardalote fix blocks/$(1).toml --out $(BUILD)/$(1)/fix_pass || status=$$?; \
	  echo $$status > $(BUILD)/$(1)/fix_pass/status; test $$status -eq 0 -o $$status -eq 3
	$(PYTHON) checks/fix_report.py $(BUILD)/$(1)/fix_pass/report.json --modes $(FIX_MODES_$(1))
	mkdir -p $(BUILD)/$(1)/fix
	cp $(BUILD)/$(1)/fix_pass/result.odb $(BUILD)/$(1)/fix/6_final.odb
	$(MAKE) -j1 --no-print-directory $(subst _,-,$(1))-gds ODB=$(BUILD)/$(1)/fix/6_final.odb OUT=$(BUILD)/$(1)/fix
endef

# Judge run of a block's result, held to its start: block, cores. The
# tool changes no logic, size or clock, so the result's record rows are the
# start's, and the run fails when the result fails a check that the start
# passes.
define pardalote_judge
	$(PYTHON) flow/record_rows.py --from $(1)-start --to $(1)-fix
	status=0; $(call judge,$(1)) --out $(BUILD)/signoff/$(1)-fix \
	  --against $(BUILD)/signoff/$(1)-start-full/report.json -- \
	  $(SIGNOFF) run signoff/$(1).toml -j $(2) -D result=fix || status=$$?; test $$status -le 1
endef

# Own checks of a block's result against its start: block, WNS and TNS
# noise bands
define pardalote_checks
	$(PYTHON) checks/drop.py $(BUILD)/signoff/$(1)-fix blocks/$(1).toml
	$(PYTHON) checks/current.py $(BUILD)/signoff/$(1)-fix --lef $(TECH_LEF)
	$(PYTHON) checks/timing.py $(BUILD)/signoff/$(1)-start-full blocks/$(1).toml --out $(BUILD)/$(1)/start_timing.tsv
	$(PYTHON) checks/timing.py $(BUILD)/signoff/$(1)-fix blocks/$(1).toml --out $(BUILD)/$(1)/fix_timing.tsv \
	  --against $(BUILD)/$(1)/start_timing.tsv --noise-ns $(2) --tns-noise-ns $(3)
endef

memctl-fix-pass:
	$(call pardalote_pass,memctl)

memctl-fix-judge:
	$(call pardalote_judge,memctl,$(MEMCTL_CORES))

memctl-fix-checks:
	$(call pardalote_checks,memctl,$(MEMCTL_NOISE_NS),$(MEMCTL_TNS_NOISE_NS))

# Diagnostic only: how far the remedies reach with the timing guard, the
# batch budget and the hard stop off, judged for drop and current. Exit 3 is
# the pass's status for a diagnostic.
.PHONY: memctl-ceiling
memctl-ceiling:
	rm -rf $(BUILD)/memctl/ceiling_pass $(BUILD)/memctl/ceiling
	status=0; bin/pardalote fix blocks/memctl.toml --diagnostic-ceiling --out $(BUILD)/memctl/ceiling_pass \
	  || status=$$?; test $$status -eq 3
	mkdir -p $(BUILD)/memctl/ceiling
	cp $(BUILD)/memctl/ceiling_pass/result.odb $(BUILD)/memctl/ceiling/6_final.odb
	$(MAKE) -j1 --no-print-directory memctl-gds ODB=$(BUILD)/memctl/ceiling/6_final.odb OUT=$(BUILD)/memctl/ceiling
	status=0; $(call judge,memctl) --out $(BUILD)/signoff/memctl-ceiling -- \
	  $(SIGNOFF) run signoff/memctl.toml -j $(MEMCTL_CORES) -D result=ceiling --only placement,grid,routing,ir,power \
	  || status=$$?; test $$status -le 1
	$(PYTHON) checks/drop.py $(BUILD)/signoff/memctl-ceiling blocks/memctl.toml
	$(PYTHON) checks/current.py $(BUILD)/signoff/memctl-ceiling --lef $(TECH_LEF)

# The kit's density deck on the start and on the tool's result, since the
# judge's DRC leaves density out: block, top cell. The deck exits 1 on any
# marker, and the start has markers for want of fill, so its status is not
# read and the comparison fails on a missing report instead.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 4
define block_density
	for result in start fix; do \
	  rm -rf $(BUILD)/density/$(1)-$$result; mkdir -p $(BUILD)/density/$(1)-$$result; \
	  python3 $(DENSITY_DECK) --path=$(BUILD)/$(1)/$$result/6_final.gds --topcell=$(2) --density_only \
	    --density_thr=$(DENSITY_THREADS) --run_dir=$(BUILD)/density/$(1)-$$result \
	    > $(BUILD)/density/$(1)-$$result.log 2>&1 || true; \
	done
	$(PYTHON) checks/density.py $(BUILD)/density/$(1)-start/6_final_$(2)_density.lyrdb \
	  $(BUILD)/density/$(1)-fix/6_final_$(2)_density.lyrdb
endef

.PHONY: memctl-density
memctl-density:
	$(call block_density,memctl,memctl)

# Every full-size result from committed files: the start and its judge run,
# the baseline's pitches with the noise round, and the tool's pass. The
# baseline's straps and ECO rounds read only the start's database, so they
# run beside the start's judge run, and the baseline's judge runs then run
# beside the tool's pass. Each phase's end is logged with its time.
define block_all
	mkdir -p $(BUILD) && echo "start $$(date +%s)" > $(BUILD)/$(1)-all.times
	$(MAKE) --no-print-directory $(1)-flow
	$(MAKE) --no-print-directory $(1)-start
	echo "flow $$(date +%s)" >> $(BUILD)/$(1)-all.times
	$(MAKE) --no-print-directory -j 2 $(1)-judge $(1)-baseline-results
	echo "judge $$(date +%s)" >> $(BUILD)/$(1)-all.times
	$(MAKE) --no-print-directory -j 2 $(1)-baseline $(1)-fix
	echo "end $$(date +%s)" >> $(BUILD)/$(1)-all.times
endef

.PHONY: memctl-all
memctl-all: venv
	$(call block_all,memctl)

# Start figures, and the hashes that freeze the start once recorded
MEMCTL_FROZEN = $(sort $(wildcard rtl/memctl/*.sv)) designs/memctl.json \
  flow/memctl/config.mk flow/memctl/flow.sdc flow/memctl/func.sdc flow/memctl/bypass.sdc \
  flow/memctl/make_tracks.tcl flow/memctl/fastroute.tcl flow/memctl/place_srams.tcl \
  flow/memctl/sram_halos.tcl flow/memctl/pins.tcl flow/memctl/pdn.tcl flow/memctl/post_cts.tcl \
  flow/memctl/pre_global_route.tcl flow/memctl/stages.py \
  blocks/make_pads.py blocks/memctl.pads \
  signoff/memctl.toml signoff/memctl.limits.toml signoff/memctl.sources.toml \
  runs/memctl/start_figures.tsv runs/memctl/start.md
.PHONY: memctl-record memctl-freeze memctl-frozen
memctl-record:
	$(PYTHON) flow/memctl/record.py $(BUILD)/signoff/memctl-start-full/report.json \
	  --source build/signoff/memctl-start-full/report.json --out runs/memctl/start_figures.tsv

define block_freeze
	{ echo "# start of $(1), frozen; check with: make $(1)-frozen (sha256sum --check runs/$(1)/frozen.sha256)"; \
	  sha256sum $(2); } > runs/$(1)/frozen.sha256
endef

memctl-freeze:
	$(call block_freeze,memctl,$(MEMCTL_FROZEN))

memctl-frozen:
	sha256sum --check --strict runs/memctl/frozen.sha256
