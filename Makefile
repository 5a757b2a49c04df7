# Top-level targets. Each part of the project keeps its rules in mk/.
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
PYTHON ?= $(BUILD)/venv/bin/python
NUM_CORES ?= $(shell nproc)

# Judge runs of the full-size blocks wait for one of JUDGE_SLOTS slots, which
# every make on this build folder shares. memctl-all and ecc-all run side by
# side at a release, and release 2.0 lost one judge run to the kernel for
# want of memory. flow/judge.py also fails a run that gives no result, with
# one line naming it. The reduced blocks take no slot: $(call judge,BLOCK).
JUDGE_SLOTS ?= 2
judge = $(PYTHON) flow/judge.py --locks $(BUILD)/judge-slots --slots $(if $(filter %_small,$(1)),0,$(JUDGE_SLOTS))

.PHONY: all help
all: help
help:
	@echo "make venv       Python environment in build/venv"
	@echo "make test       unit tests"
	@echo "make model      Murphi models of the memory controller (outside CI)"
	@echo "make memctl     full-size memory controller start, judged"
	@echo "make memctl-fix pardalote on the full-size start, judged, with the own checks"
	@echo "make memctl-all every full-size result: start, baseline, noise round, tool"
	@echo "make ci         what CI runs"

$(BUILD)/venv/.done: requirements.txt
	python3 -m venv $(BUILD)/venv
	$(BUILD)/venv/bin/pip install -q -r requirements.txt
	touch $@
.PHONY: venv
venv: $(BUILD)/venv/.done

-include mk/*.mk
