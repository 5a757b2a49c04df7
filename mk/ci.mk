# What CI runs: unit tests, the reduced memory controller built and judged once,
# pardalote end to end on it, the project's own checks on the judged result,
# the tests that need the built block, the planted faults, the benches of
# the reduced ECC datapath and filter bank (the latter 30 s on a loaded machine),
# and the reset crossings of the three blocks' RTL (4 s together).

CI_SMALL = $(BUILD)/memctl_small
CI_JUDGED_START = $(BUILD)/signoff/memctl_small-start-quick
CI_START_FILES = $(BUILD)/signoff/memctl_small-start-files
CI_JUDGED_FIX = $(BUILD)/signoff/memctl_small-fix
CI_FIX_CHECKS ?= placement,grid,routing,ir,power,frozen,timing
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Bar 3 allows the noise of an unedited rerun. An unedited ECO round on the
# reduced block moved setup WNS by up to 0.7 ps, and by 0.9 ps on the
# current start (the noise record). The check holds every figure to 0.7 ps.
CI_NOISE_NS = 0.0007

.PHONY: ci ci-steps ci-build ci-start-files ci-judge-start unit test-built ci-fix ci-judge-fix ci-checks faults
CI_JOBS ?= 8
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) CI_CHAIN=1 ci-steps

ci-steps: unit ci-checks test-built faults ecc-bench-small dsp-bench-small memctl-rdc dsp-rdc ecc-rdc

# The steps run in parallel where their inputs allow: the unit tests beside
# the flow, and the judge of the result beside the tests of the built block.
# The flow's own makes run one target at a time, so -j1 keeps the parallel
# jobs of this level out of them.
ci-build:
	$(MAKE) -j1 --no-print-directory memctl-small

# The pass needs only the start's parasitics and instance power, so those two
# checks are judged first and the start's other checks run beside the pass.
ci-start-files:
	signoff run signoff/memctl_small.toml -D result=start --only parasitics,power --out $(CI_START_FILES)
	$(MAKE) --no-print-directory memctl-small-start-files MEMCTL_SMALL_JUDGED=$(CI_START_FILES)

# The start's files were copied from the first run, and the pass reads them
# meanwhile, so this run copies nothing.
ci-judge-start:
	signoff run signoff/memctl_small.toml -D result=start --only $(MEMCTL_SMALL_CHECKS) --out $(CI_JUDGED_START)

ifdef CI_CHAIN
ci-start-files: ci-build
ci-judge-start: ci-build
ci-fix: ci-start-files
ci-judge-fix: ci-fix
ci-checks: ci-judge-fix ci-judge-start
test-built-fix: ci-start-files
test-built-rest: ci-fix
test-built-replay: ci-fix
test-built-cone: ci-fix
test-built-removal: ci-start-files
test-built-determinism: ci-start-files
test-built-reroute: ci-start-files
test-built-room-route: ci-start-files
test-built-remedies: ci-start-files
faults: ci-start-files
endif

unit:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit -m "not needs_build"

# The pass writes into fix_pass; the judge reads fix/6_final.odb and its GDS.
# Exit 3 means hot spots were left above target, which the report lists.
ci-fix:
	$(call pardalote_pass,memctl_small)

ci-judge-fix:
	signoff run signoff/memctl_small.toml -D result=fix --only $(CI_FIX_CHECKS) --out $(CI_JUDGED_FIX)

ci-checks:
	$(PYTHON) checks/drop.py $(CI_JUDGED_FIX) blocks/memctl_small.toml
	$(PYTHON) checks/current.py $(CI_JUDGED_FIX) --lef $(TECH_LEF)
	$(PYTHON) checks/timing.py $(CI_JUDGED_START) blocks/memctl_small.toml --out $(CI_SMALL)/start_timing.tsv
	$(PYTHON) checks/timing.py $(CI_JUDGED_FIX) blocks/memctl_small.toml --out $(CI_SMALL)/fix_timing.tsv \
	  --against $(CI_SMALL)/start_timing.tsv --noise-ns $(CI_NOISE_NS)

# The fix pass's own tests run beside the others. The removal tests make a
# whole pass of their own, so they start with the pass of CI rather than
# after it.
.PHONY: test-built-fix test-built-rest test-built-removal test-built-determinism test-built-reroute \
  test-built-remedies test-built-replay test-built-cone test-built-room-route
test-built: test-built-fix test-built-rest test-built-removal test-built-determinism test-built-reroute \
  test-built-remedies test-built-replay test-built-cone test-built-room-route

# The router's tests and the rip-up test on a failing path each route the
# reduced block several times, so they run beside the rest
test-built-reroute:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_reroute.py -m needs_build

test-built-remedies:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_remedies.py -m needs_build

# Two room routes stopped after iteration 1 need only the start
test-built-room-route:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_spec_room_route_built.py -m needs_build

# A second pass on the same start must write the same change list as CI's
# own, byte for byte. It runs beside CI's pass and waits for it at the end.
test-built-determinism:
	PARDALOTE_FIXED=$(CI_SMALL)/fix_pass PARDALOTE_FIXED_WAIT=1 $(PYTHON) -m pytest -q -p no:cacheprovider \
	  tests/unit/test_determinism.py -m needs_build

test-built-removal:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_fix.py -m needs_build -k r2_

test-built-fix:
	PARDALOTE_FIXED=$(CI_SMALL)/fix_pass $(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_fix.py \
	  -m needs_build -k "not r2_"

# The replay routes the room nets again, and the cone and room tests time the
# block, so each runs beside the rest
test-built-replay:
	PARDALOTE_FIXED=$(CI_SMALL)/fix_pass $(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_changes.py \
	  -m needs_build

test-built-cone:
	PARDALOTE_FIXED=$(CI_SMALL)/fix_pass $(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/test_retime_cone.py \
	  tests/unit/test_room.py -m needs_build

test-built-rest:
	PARDALOTE_FIXED=$(CI_SMALL)/fix_pass $(PYTHON) -m pytest -q -p no:cacheprovider tests/unit -m needs_build \
	  --ignore tests/unit/test_fix.py --ignore tests/unit/test_determinism.py \
	  --ignore tests/unit/test_reroute.py --ignore tests/unit/test_remedies.py \
	  --ignore tests/unit/test_changes.py --ignore tests/unit/test_retime_cone.py --ignore tests/unit/test_room.py \
	  --ignore tests/unit/test_spec_room_route_built.py

faults:
	$(PYTHON) faults/run.py
