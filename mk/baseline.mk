# Block owner's baseline: supply straps at a fixed pitch in free tracks, the
# stock ECO reroute, and a judge run of each result
#   make memctl-baseline                every pitch of the full-size block, the unedited round, then the table
#   make memctl-baseline-18.9           one pitch
#   make memctl-baseline-checks         the own checks and the table again, on the judge runs there are
#   make memctl-noise                   one unedited ECO round, judged for timing
#   make memctl-baseline-small          the reduced block at one pitch, with the judge's quicker checks
#   make memctl-noise-small             the unedited round on the reduced block
# A result is made again only when the content of what it reads changes, so
# a sweep that stopped goes on from the pitch where it stopped. Remove a
# result's folder to make it again.

# The finest pitch is the last at which the script's 2.2 um TopMetal2
# straps of the two nets keep 2 um apart (the baseline record).
BASELINE_PITCHES ?= 18.9 12.6 9.45 8.4
BASELINE_CORES ?= 8
BASELINE_PARALLEL ?= 2
BASELINE_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
BASELINE_SMALL_PITCH ?= 18.9
BASELINE_SMALL_CHECKS ?= placement,grid,routing,ir,power,timing
SIGNOFF ?= signoff

BASELINE_RUN_CORES ?= $(shell echo $$(( $(BASELINE_CORES) / $(BASELINE_PARALLEL) > 0 ? $(BASELINE_CORES) / $(BASELINE_PARALLEL) : 1 )))

# Start's judge runs, as make memctl-judge, memctl-small-judge and ecc-judge write them
BASELINE_START_memctl = $(BUILD)/signoff/memctl-start-full
BASELINE_START_memctl_small = $(BUILD)/signoff/memctl_small-start-quick
BASELINE_START_ecc = $(BUILD)/signoff/ecc-start-full
BASELINE_START_dsp = $(BUILD)/signoff/dsp-start-full

# Flow settings that the layout step reads
BASELINE_GDS_CONFIG_memctl = flow/memctl/config.mk
BASELINE_GDS_CONFIG_memctl_small = flow/memctl/config.mk flow/memctl/config_small.mk
BASELINE_GDS_CONFIG_ecc = flow/ecc/config.mk
BASELINE_GDS_CONFIG_dsp = flow/dsp/config.mk

# Limits and constraints that the judge reads, and the ECO round's global-route settings
BASELINE_JUDGE_FILES_memctl = signoff/memctl.limits.toml flow/memctl/func.sdc flow/memctl/bypass.sdc
BASELINE_JUDGE_FILES_memctl_small = $(BASELINE_JUDGE_FILES_memctl)
BASELINE_JUDGE_FILES_ecc = signoff/ecc.limits.toml flow/ecc/constraint.sdc
BASELINE_JUDGE_FILES_dsp = signoff/dsp.limits.toml flow/dsp/func.sdc flow/dsp/test.sdc
BASELINE_FASTROUTE = flow/memctl/fastroute.tcl

# Judge's checks of a pitch, empty for a whole run
BASELINE_ONLY_memctl ?=
BASELINE_ONLY_memctl_small = --only $(BASELINE_SMALL_CHECKS)

# Result folder names: pitch_P, or noise for the unedited round
baseline_judged = $(BUILD)/signoff/$(1)-$(if $(filter noise,$(2)),noise,baseline-$(patsubst pitch_%,%,$(2)))
baseline_edit = $(if $(filter noise,$(1)),--unedited,--pitch $(patsubst pitch_%,%,$(1)))
baseline_only = $(if $(filter noise,$(2)),--only timing,$(BASELINE_ONLY_$(1)))

.PHONY: FORCE
FORCE:

# The output of some commands, written only when it differs from the file
# there, so that what depends on it sees the content and not the time
define baseline_keep
	mkdir -p $(@D)
	{ $(1); } > $@.new || { rm -f $@.new; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Result's layout and judge run: block, result folder. A FAIL verdict is a
# figure of the baseline and is kept; a judge run that gives no result
# (killed, or exit 2) stops the result, and the last line of its log names
# it.
define baseline_judge
	rm -f $(BUILD)/baseline/$(1)/$(2)/judged
	$(MAKE) --no-print-directory $(subst _,-,$(1))-gds ODB=$(BUILD)/baseline/$(1)/$(2)/6_final.odb \
	  OUT=$(BUILD)/baseline/$(1)/$(2) > $(BUILD)/baseline/$(1)/$(2)/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/baseline/$(1)/$(2)/gds.log; exit 1; }
	status=0; $(call judge,$(1)) --out $(call baseline_judged,$(1),$(2)) -- \
	  /usr/bin/time -f "%e" -o $(BUILD)/baseline/$(1)/$(2)/judge.seconds \
	  $(SIGNOFF) run $(BUILD)/baseline/$(1)/judge/$(1).toml -j $(BASELINE_RUN_CORES) -D result=$(2) \
	  $(call baseline_only,$(1),$(2)) > $(BUILD)/baseline/$(1)/$(2)/judge.log 2>&1 || status=$$?; \
	  tail -1 $(BUILD)/baseline/$(1)/$(2)/judge.log; test $$status -le 1
	touch $(BUILD)/baseline/$(1)/$(2)/judged
endef

# Own checks of one judge run: block, folder for their output, judge's
# folder, "grid" for the drop and current checks, and the start's table
# for a result. Their findings are kept as figures; a check that leaves no
# figure stops the run.
define baseline_checks
	mkdir -p $(2)
	rm -f $(2)/timing.tsv
	-$(PYTHON) checks/timing.py $(3) blocks/$(1).toml --out $(2)/timing.tsv $(if $(5),--against $(5)) \
	  > $(2)/timing.txt 2>&1
	test -s $(2)/timing.tsv && grep -q "^timing: \(PASS\|FAIL: [0-9]* figures worse\)" $(2)/timing.txt \
	  || { cat $(2)/timing.txt; exit 1; }
	$(if $(4),-$(PYTHON) checks/drop.py $(3) blocks/$(1).toml > $(2)/drop.txt 2>&1)
	$(if $(4),grep -q "^VSS: " $(2)/drop.txt || { cat $(2)/drop.txt; exit 1; })
	$(if $(4),-$(PYTHON) checks/current.py $(3) --lef $(BASELINE_TECH_LEF) > $(2)/current.txt 2>&1)
	$(if $(4),grep -q "^VSS: " $(2)/current.txt || { cat $(2)/current.txt; exit 1; })
endef

# Rules of one block: its name and result folders. A result's straps and
# ECO round need only the start's database, so they run beside the start's
# judge run, and only the checks wait for it. The hash lists name
# every file that the straps, the judge and the checks read beyond the
# result itself; anything upstream of the start reaches them through the
# start's database.
define baseline_block
$(BUILD)/baseline/$(1)/straps.sha256: FORCE
	$$(call baseline_keep,openroad -version && $(PYTHON) baseline/baseline.py blocks/$(1).toml --layers \
	  && sha256sum $(BUILD)/$(1)/start/6_final.odb baseline/baseline.py baseline/straps.tcl $(BASELINE_FASTROUTE))

$(BUILD)/baseline/$(1)/judge.sha256: FORCE
	$$(call baseline_keep,$(SIGNOFF) --version && sha256sum baseline/judge_config.py \
	  signoff/$(1).toml $(BASELINE_JUDGE_FILES_$(1)) signoff/$(1).sources.toml designs/$(1).json \
	  $(BUILD)/$(1)/start/1_2_yosys.v $(BUILD)/$(1)/start/6_final.def \
	  flow/memctl/write_def.tcl $(BASELINE_GDS_CONFIG_$(1)))

$(BUILD)/baseline/$(1)/checks.sha256: FORCE
	$$(call baseline_keep,sha256sum checks/timing.py checks/timing.tcl checks/drop.py checks/current.py \
	  blocks/$(1).toml $(BASELINE_TECH_LEF))

$(BUILD)/baseline/$(1)/judge/$(1).toml: $(BUILD)/baseline/$(1)/judge.sha256
	$(PYTHON) baseline/judge_config.py signoff/$(1).toml --build $(BUILD) --out $$@

$(BASELINE_START_$(1))/report.json:
	@echo "$$@ is missing: judge the start first"; exit 1

$(BUILD)/baseline/$(1)/start/timing.tsv: $(BASELINE_START_$(1))/report.json $(BUILD)/baseline/$(1)/checks.sha256
	$$(call baseline_checks,$(1),$$(@D),$(BASELINE_START_$(1)),grid,)

$(2:%=$(BUILD)/baseline/$(1)/%/6_final.odb): $(BUILD)/baseline/$(1)/%/6_final.odb: $(BUILD)/baseline/$(1)/straps.sha256
	$(PYTHON) baseline/baseline.py blocks/$(1).toml --db $(BUILD)/$(1)/start/6_final.odb \
	  --out $$(@D) --fastroute $(BASELINE_FASTROUTE) --cores $$(BASELINE_RUN_CORES) $$(call baseline_edit,$$*)

$(2:%=$(BUILD)/baseline/$(1)/%/judged): $(BUILD)/baseline/$(1)/%/judged: \
  $(BUILD)/baseline/$(1)/%/6_final.odb $(BUILD)/baseline/$(1)/judge/$(1).toml
	$$(call baseline_judge,$(1),$$*)

$(2:%=$(BUILD)/baseline/$(1)/%/checked): $(BUILD)/baseline/$(1)/%/checked: \
  $(BUILD)/baseline/$(1)/start/timing.tsv $(BUILD)/baseline/$(1)/%/judged
	$$(call baseline_checks,$(1),$$(@D),$$(call baseline_judged,$(1),$$*),$$(if $$(filter noise,$$*),,grid),$(BUILD)/baseline/$(1)/start/timing.tsv)
	touch $$@
endef

$(eval $(call baseline_block,memctl,$(BASELINE_PITCHES:%=pitch_%) noise))
$(eval $(call baseline_block,memctl_small,pitch_$(BASELINE_SMALL_PITCH) noise))
$(eval $(call baseline_block,ecc,$(BASELINE_PITCHES:%=pitch_%) noise))
$(eval $(call baseline_block,dsp,$(BASELINE_PITCHES:%=pitch_%) noise))

# Full size
MEMCTL_BASELINE_RUNS = $(addprefix memctl-baseline-,$(BASELINE_PITCHES))
MEMCTL_BASELINE_JUDGED = $(foreach pitch,$(BASELINE_PITCHES),pitch_$(pitch)=$(call baseline_judged,memctl,pitch_$(pitch)))
.PHONY: memctl-baseline memctl-baseline-checks memctl-baseline-results memctl-noise $(MEMCTL_BASELINE_RUNS)
memctl-baseline:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) $(BASELINE_PITCHES:%=$(BUILD)/baseline/memctl/pitch_%/checked)
	$(MAKE) --no-print-directory BASELINE_PARALLEL=1 $(BUILD)/baseline/memctl/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BASELINE_START_memctl) $(MEMCTL_BASELINE_JUDGED) \
	  noise=$(call baseline_judged,memctl,noise)

# A result made on its own gets every core
$(MEMCTL_BASELINE_RUNS) memctl-noise memctl-baseline-small memctl-noise-small: BASELINE_PARALLEL = 1
$(MEMCTL_BASELINE_RUNS): memctl-baseline-%: $(BUILD)/baseline/memctl/pitch_%/checked

MEMCTL_BASELINE_CHECKS = $(addprefix memctl-baseline-checks-,$(BASELINE_PITCHES))
.PHONY: $(MEMCTL_BASELINE_CHECKS)
$(MEMCTL_BASELINE_CHECKS): memctl-baseline-checks-%: $(BUILD)/baseline/memctl/start/timing.tsv
	$(call baseline_checks,memctl,$(BUILD)/baseline/memctl/pitch_$*,$(call baseline_judged,memctl,pitch_$*),grid,$<)

memctl-baseline-checks: $(MEMCTL_BASELINE_CHECKS)
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BASELINE_START_memctl) $(MEMCTL_BASELINE_JUDGED)

# Straps and ECO rounds of every pitch and the unedited round, without judging
memctl-baseline-results:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) \
	  $(BASELINE_PITCHES:%=$(BUILD)/baseline/memctl/pitch_%/6_final.odb) $(BUILD)/baseline/memctl/noise/6_final.odb

memctl-noise: $(BUILD)/baseline/memctl/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl --start $(BASELINE_START_memctl) \
	  noise=$(call baseline_judged,memctl,noise)

# Reduced block
.PHONY: memctl-baseline-small memctl-noise-small
memctl-baseline-small: $(BUILD)/baseline/memctl_small/pitch_$(BASELINE_SMALL_PITCH)/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl_small --start $(BASELINE_START_memctl_small) \
	  pitch_$(BASELINE_SMALL_PITCH)=$(call baseline_judged,memctl_small,pitch_$(BASELINE_SMALL_PITCH))

memctl-noise-small: $(BUILD)/baseline/memctl_small/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/memctl_small --start $(BASELINE_START_memctl_small) \
	  noise=$(call baseline_judged,memctl_small,noise)

# ECC datapath, at the same pitches, since its permitted layers and strap
# widths are the memory controller's
ECC_BASELINE_RUNS = $(addprefix ecc-baseline-,$(BASELINE_PITCHES))
ECC_BASELINE_JUDGED = $(foreach pitch,$(BASELINE_PITCHES),pitch_$(pitch)=$(call baseline_judged,ecc,pitch_$(pitch)))
.PHONY: ecc-baseline ecc-baseline-results ecc-noise $(ECC_BASELINE_RUNS)
ecc-baseline:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) $(BASELINE_PITCHES:%=$(BUILD)/baseline/ecc/pitch_%/checked)
	$(MAKE) --no-print-directory BASELINE_PARALLEL=1 $(BUILD)/baseline/ecc/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/ecc --start $(BASELINE_START_ecc) $(ECC_BASELINE_JUDGED) \
	  noise=$(call baseline_judged,ecc,noise)

$(ECC_BASELINE_RUNS) ecc-noise: BASELINE_PARALLEL = 1
$(ECC_BASELINE_RUNS): ecc-baseline-%: $(BUILD)/baseline/ecc/pitch_%/checked

ecc-baseline-results:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) \
	  $(BASELINE_PITCHES:%=$(BUILD)/baseline/ecc/pitch_%/6_final.odb) $(BUILD)/baseline/ecc/noise/6_final.odb

ecc-noise: $(BUILD)/baseline/ecc/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/ecc --start $(BASELINE_START_ecc) \
	  noise=$(call baseline_judged,ecc,noise)

# Filter bank, at the same pitches and on the same layers
DSP_BASELINE_RUNS = $(addprefix dsp-baseline-,$(BASELINE_PITCHES))
DSP_BASELINE_JUDGED = $(foreach pitch,$(BASELINE_PITCHES),pitch_$(pitch)=$(call baseline_judged,dsp,pitch_$(pitch)))
.PHONY: dsp-baseline dsp-baseline-results dsp-noise $(DSP_BASELINE_RUNS)
dsp-baseline:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) $(BASELINE_PITCHES:%=$(BUILD)/baseline/dsp/pitch_%/checked)
	$(MAKE) --no-print-directory BASELINE_PARALLEL=1 $(BUILD)/baseline/dsp/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/dsp --start $(BASELINE_START_dsp) $(DSP_BASELINE_JUDGED) \
	  noise=$(call baseline_judged,dsp,noise)

$(DSP_BASELINE_RUNS) dsp-noise: BASELINE_PARALLEL = 1
$(DSP_BASELINE_RUNS): dsp-baseline-%: $(BUILD)/baseline/dsp/pitch_%/checked

dsp-baseline-results:
	$(MAKE) --no-print-directory -k -j $(BASELINE_PARALLEL) \
	  $(BASELINE_PITCHES:%=$(BUILD)/baseline/dsp/pitch_%/6_final.odb) $(BUILD)/baseline/dsp/noise/6_final.odb

dsp-noise: $(BUILD)/baseline/dsp/noise/checked
	$(PYTHON) baseline/summary.py $(BUILD)/baseline/dsp --start $(BASELINE_START_dsp) \
	  noise=$(call baseline_judged,dsp,noise)
