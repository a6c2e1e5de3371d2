# Greigite-BDM build and check targets. Run from the repository root.
SHELL := /bin/bash
CONFIG := signoff/greigite_bdm.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all cases units test ci ci-function ci-early signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# CI: function checks, unit tests, flow through global placement, early sign-off and floorplan checks
ci: ci-function units ci-place ci-early check-floorplan check-floorplan-bad

ci-early:
	signoff run $(CONFIG) --early $(CI_PLACED_DB) -j $(JOBS) --out build/signoff/early

test: ci

include flow/flow.mk

clean:
	rm -rf build/*
