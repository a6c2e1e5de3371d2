# Greigite-BDM build and check targets. Run from the repository root.
SHELL := /bin/bash
CONFIG := signoff/greigite_bdm.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all cases units test ci ci-function ci-early reset-x signoff clean
.DEFAULT_GOAL := ci

all: ci

# VECTORS
cases:
	$(PYTHON) model/preamble.py rtl/preamble_rom.v
	$(PYTHON) model/gen_cases.py

# UNIT TESTS
units:
	bash tests/unit/run_all.sh

# FUNCTION SIGN-OFF GROUPS
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

# CI: function checks, unit tests, flow through global placement, early sign-off and floorplan checks
ci: ci-function units reset-x ci-place ci-early floorplan-check floorplan-check-bad

ci-early: ci-place
	signoff run $(CONFIG) --early build/flow/3_global_place.odb -j $(JOBS) --out build/signoff/early

# FOUR-STATE RESET SIMULATION
reset-x:
	bash tests/reset_x/run.sh
	@if bash tests/reset_x/run.sh tests/cases/reset_x/eq_soft_fifo.v > build/reset_x_bad.log 2>&1; then \
		echo "reset-x: the check passed a queue whose flags have no reset"; exit 1; fi
	@echo "reset-x: failed as expected on the broken queue"


test: ci

include flow/flow.mk
include flow/route.mk
include flow/cts.mk
include flow/signoff.mk

clean:
	rm -rf build/*
