# Recorder build and test

SHELL := /bin/bash
BUILD ?= build
SEED ?= $(shell cat flow/committed_seed)
TOP := robin_top
RTL := $(sort $(wildcard rtl/*/*.v))
LPF := constraints/robin_top.lpf
export TMPDIR ?= /tmp

.PHONY: test lint paths model-test unit top mutation synth pack pnr seeds resources model pinplan netlist rate coverage release clean

# CI set, with synthesis and packing beside the simulations
test:
	BUILD=$(BUILD) tests/run_ci.sh

lint:
	flow/check_lpf.sh
	flow/lint.sh

# Combinational chains through the units against the known list
paths:
	python3 flow/unit_paths.py

model-test:
	model/run_tests.sh

unit:
	tests/run_units.sh

top:
	tests/top/run.sh

mutation:
	tests/mutation/mutate.py run

synth:
	flow/synth.sh $(BUILD)/synth

pack: synth
	flow/pack.sh $(BUILD)/synth $(BUILD)/pack

# Full-size runs, outside CI
pnr: synth
	flow/pnr.sh $(BUILD)/synth $(BUILD)/pnr-seed$(SEED) $(SEED)

seeds: synth
	flow/seeds.sh $(BUILD)/synth $(BUILD)

resources:
	python3 flow/unit_resources.py $(BUILD)/resources

model:
	$(MAKE) -C model/murphi model

# Full-rate recording with playback at real die timings, about an hour on five cores
rate:
	TOP_SET=rate TOP_BUILD=$(BUILD)/top-rate tests/top/run.sh

netlist: synth
	tests/netlist/run.sh $(BUILD)/synth $(BUILD)/netlist

# Line coverage of the RTL by the top-level scenarios and the unit suites
coverage:
	COVERAGE_BUILD=$(abspath $(BUILD))/coverage tests/coverage/run.sh

pinplan:
	python3 flow/pinplan.py

# CI, then the seeds, models, full-rate runs, netlist test, coverage and resources side by side, with a verdict each
release:
	BUILD=$(BUILD) flow/release.sh

clean:
	rm -rf $(BUILD)/*
