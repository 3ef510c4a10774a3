# Lajes-ILS build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 6

.PHONY: all test test-function test-flow early-slice early-top bench mutants coverage vectors model unit-tests model-tests clean

all: test

# CI: the function checks and the partition flow run side by side
test:
	scripts/ci.sh

test-function:
	scripts/run_steps.sh model-tests unit-tests bench mutants coverage

test-flow:
	scripts/run_steps.sh flow-ci early-slice top-scan early-top

# Unit benches
unit-tests:
	tests/unit/run_cone_lod.sh
	DEPTHS=8 sh tests/unit/run_slice.sh
	sh tests/unit/run_miss_unit.sh
	sh tests/unit/run_top_smoke.sh
	THREADS=2 tb/run_slice_bench.sh
	tests/fourstate/run_fourstate.sh

# Reference model and vectors
model-tests:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

vectors:
	$(PYTHON) tests/cases/generate.py

# Protocol model check, outside CI
model:
	protocol/run_models.sh

# Sign-off function checks on the top
bench:
	signoff run signoff/lajes_ils.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run signoff/lajes_ils.toml --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run signoff/lajes_ils.toml --only coverage --out build/signoff/coverage -j $(THREADS)

# Constraints and taps before routing
early-slice: build/ils_slice/place.odb
	signoff run signoff/ils_slice.toml --early build/ils_slice/place.odb --out build/signoff/early_slice -j $(THREADS)

early-top: build/lajes_ils/scan.odb build/ils_slice/ils_slice.typical.lib build/ils_slice/ils_slice.fast.lib
	signoff run signoff/lajes_ils.toml --early build/lajes_ils/scan.v --out build/signoff/early_top -j $(THREADS)

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk
include scripts/targets/targets.mk
include flow/signoff.mk
