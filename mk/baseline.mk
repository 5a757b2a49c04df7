# Block owner's baseline: supply straps at a fixed pitch in free tracks, the
# stock ECO reroute, and a judge run of each result
#   make memctl-baseline                every pitch of the full-size block, then the table
#   make memctl-baseline-18.9           one pitch
#   make memctl-baseline-checks         the own checks and the table again, on the judge runs there are
#   make memctl-noise                   one unedited ECO round, judged for timing
#   make memctl-baseline-small          the reduced block at one pitch, with the judge's quicker checks
#   make memctl-noise-small             the unedited round on the reduced block

BASELINE_PITCHES ?= 37.8 25.2 18.9 12.6
BASELINE_CORES ?= 6
BASELINE_PARALLEL ?= 3
BASELINE_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
BASELINE_SMALL_PITCH ?= 18.9
BASELINE_SMALL_CHECKS ?= placement,grid,routing,ir,power,timing
SIGNOFF ?= signoff

BASELINE_RUN_CORES ?= $(shell echo $$(( $(BASELINE_CORES) / $(BASELINE_PARALLEL) > 0 ? $(BASELINE_CORES) / $(BASELINE_PARALLEL) : 1 )))

# One result up to its judge run: block, result folder, judge's output
# folder, straps arguments, cores, judge arguments. The judge's
# configuration is the block's own with the result folder moved under
# build/baseline. A FAIL verdict is a figure of the baseline and is kept;
# a judge that cannot run (exit 2) stops the result.
define baseline_result
	mkdir -p $(BUILD)/baseline/$(1)/$(2)
	$(PYTHON) baseline/judge_config.py signoff/$(1).toml --out $(BUILD)/baseline/$(1)/judge/$(1).toml
	$(PYTHON) baseline/baseline.py blocks/$(1).toml --db $(BUILD)/$(1)/start/6_final.odb \
	  --out $(BUILD)/baseline/$(1)/$(2) --fastroute flow/memctl/fastroute.tcl --cores $(5) $(4)
	$(MAKE) --no-print-directory $(subst _,-,$(1))-gds ODB=$(BUILD)/baseline/$(1)/$(2)/6_final.odb \
	  OUT=$(BUILD)/baseline/$(1)/$(2) > $(BUILD)/baseline/$(1)/$(2)/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/baseline/$(1)/$(2)/gds.log; exit 1; }
	status=0; /usr/bin/time -f "%e" -o $(BUILD)/baseline/$(1)/$(2)/judge.seconds \
	  $(SIGNOFF) run $(BUILD)/baseline/$(1)/judge/$(1).toml -j $(5) -D result=$(2) $(6) \
	  --out $(3) > $(BUILD)/baseline/$(1)/$(2)/judge.log 2>&1 || status=$$?; \
	  tail -1 $(BUILD)/baseline/$(1)/$(2)/judge.log; test $$status -le 1
endef

# The own checks of one judged result: block, result folder, judge's output
# folder, and "grid" for the drop and current checks. Their findings are
# kept as figures; a check that leaves no figure stops the run.
define baseline_checks
	$(MAKE) --no-print-directory $(BUILD)/baseline/$(1)/start/timing.tsv
	-$(PYTHON) checks/timing.py $(3) blocks/$(1).toml --out $(BUILD)/baseline/$(1)/$(2)/timing.tsv \
	  --against $(BUILD)/baseline/$(1)/start/timing.tsv > $(BUILD)/baseline/$(1)/$(2)/timing.txt 2>&1
	grep -q "^timing: " $(BUILD)/baseline/$(1)/$(2)/timing.txt || { cat $(BUILD)/baseline/$(1)/$(2)/timing.txt; exit 1; }
	$(if $(4),-$(PYTHON) checks/drop.py $(3) blocks/$(1).toml > $(BUILD)/baseline/$(1)/$(2)/drop.txt 2>&1)
	$(if $(4),grep -q "^VSS: " $(BUILD)/baseline/$(1)/$(2)/drop.txt || { cat $(BUILD)/baseline/$(1)/$(2)/drop.txt; exit 1; })
	$(if $(4),-$(PYTHON) checks/current.py $(3) --lef $(BASELINE_TECH_LEF) > $(BUILD)/baseline/$(1)/$(2)/current.txt 2>&1)
	$(if $(4),grep -q "^VSS: " $(BUILD)/baseline/$(1)/$(2)/current.txt || { cat $(BUILD)/baseline/$(1)/$(2)/current.txt; exit 1; })
endef

# Start's timing, drop and current, on the start's judge run, for the comparisons
$(BUILD)/baseline/%/start/timing.tsv: $(BUILD)/signoff/%-start/report.json
	mkdir -p $(@D)
	$(PYTHON) checks/timing.py $(BUILD)/signoff/$*-start blocks/$*.toml --out $@
	-$(PYTHON) checks/drop.py $(BUILD)/signoff/$*-start blocks/$*.toml > $(@D)/drop.txt 2>&1
	-$(PYTHON) checks/current.py $(BUILD)/signoff/$*-start --lef $(BASELINE_TECH_LEF) > $(@D)/current.txt 2>&1

# Full size
MEMCTL_BASELINE_RUNS = $(addprefix memctl-baseline-,$(BASELINE_PITCHES))
MEMCTL_BASELINE_JUDGED = $(foreach pitch,$(BASELINE_PITCHES),pitch_$(pitch)=$(BUILD)/signoff/memctl-baseline-$(pitch))
.PHONY: memctl-baseline memctl-baseline-checks memctl-noise $(MEMCTL_BASELINE_RUNS)
memctl-baseline:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) $(MEMCTL_BASELINE_RUNS)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BUILD)/signoff/memctl-start $(MEMCTL_BASELINE_JUDGED)

$(MEMCTL_BASELINE_RUNS): memctl-baseline-%:
	$(call baseline_result,memctl,pitch_$*,$(BUILD)/signoff/memctl-baseline-$*,--pitch $*,$(BASELINE_RUN_CORES),)
	$(call baseline_checks,memctl,pitch_$*,$(BUILD)/signoff/memctl-baseline-$*,grid)

MEMCTL_BASELINE_CHECKS = $(addprefix memctl-baseline-checks-,$(BASELINE_PITCHES))
.PHONY: $(MEMCTL_BASELINE_CHECKS)
$(MEMCTL_BASELINE_CHECKS): memctl-baseline-checks-%:
	$(call baseline_checks,memctl,pitch_$*,$(BUILD)/signoff/memctl-baseline-$*,grid)

memctl-baseline-checks: $(MEMCTL_BASELINE_CHECKS)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BUILD)/signoff/memctl-start $(MEMCTL_BASELINE_JUDGED)

memctl-noise:
	$(call baseline_result,memctl,noise,$(BUILD)/signoff/memctl-noise,--unedited,$(BASELINE_CORES),--only timing)
	$(call baseline_checks,memctl,noise,$(BUILD)/signoff/memctl-noise,)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BUILD)/signoff/memctl-start \
	  noise=$(BUILD)/signoff/memctl-noise

# Reduced block
.PHONY: memctl-baseline-small memctl-noise-small
memctl-baseline-small:
	$(call baseline_result,memctl_small,pitch_$(BASELINE_SMALL_PITCH),$(BUILD)/signoff/memctl_small-baseline-$(BASELINE_SMALL_PITCH),--pitch $(BASELINE_SMALL_PITCH),$(BASELINE_CORES),--only $(BASELINE_SMALL_CHECKS))
	$(call baseline_checks,memctl_small,pitch_$(BASELINE_SMALL_PITCH),$(BUILD)/signoff/memctl_small-baseline-$(BASELINE_SMALL_PITCH),grid)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl_small --start $(BUILD)/signoff/memctl_small-start \
	  pitch_$(BASELINE_SMALL_PITCH)=$(BUILD)/signoff/memctl_small-baseline-$(BASELINE_SMALL_PITCH)

memctl-noise-small:
	$(call baseline_result,memctl_small,noise,$(BUILD)/signoff/memctl_small-noise,--unedited,$(BASELINE_CORES),--only timing)
	$(call baseline_checks,memctl_small,noise,$(BUILD)/signoff/memctl_small-noise,)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl_small --start $(BUILD)/signoff/memctl_small-start \
	  noise=$(BUILD)/signoff/memctl_small-noise
