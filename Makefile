# Greigite-BDM build and check targets. Run from the repository root.
SHELL := /bin/bash
CONFIG := signoff/greigite_bdm.toml
PYTHON ?= python3
JOBS ?= 8

.PHONY: all cases units test ci ci-function ci-early reset-x mutant-proof signoff clean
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
ci: ci-function units reset-x mutant-proof ci-place ci-early floorplan-check floorplan-check-bad

ci-early: ci-place
	signoff run $(CONFIG) --early build/flow/3_global_place.odb -j $(JOBS) --out build/signoff/early

# FOUR-STATE RESET SIMULATION
reset-x:
	bash tests/reset_x/run.sh
	@if bash tests/reset_x/run.sh tests/cases/reset_x/eq_soft_fifo.v > build/reset_x_bad.log 2>&1; then \
		echo "reset-x: the check passed a queue whose flags have no reset"; exit 1; fi
	@echo "reset-x: failed as expected on the broken queue"

# EQUIVALENCE OF THE SURVIVING MUTANT
# The survivor's proof and the failing case on a killed mutant run side by side.
mutant-proof:
	@mkdir -p build
	@bash tests/equiv/run.sh plan_ready > build/equiv_bad.log 2>&1 & bad=$$!; \
	bash tests/equiv/run.sh stuck1 > build/equiv.log 2>&1; good=$$?; \
	wait $$bad; bad=$$?; \
	tail -1 build/equiv.log; \
	if [ $$good -ne 0 ]; then echo "mutant-proof: the survivor's proof failed (build/equiv.log)"; exit 1; fi; \
	if [ $$bad -eq 0 ]; then echo "mutant-proof: the proof passed a writer whose plan_tready is inverted"; exit 1; fi; \
	grep -q "Networks are not equivalent" build/equiv_bad.log || \
		{ echo "mutant-proof: no counterexample for the inverted plan_tready"; exit 1; }; \
	echo "mutant-proof: failed as expected on the inverted plan_tready"

test: ci

include flow/flow.mk
include flow/route.mk
include flow/cts.mk
include flow/signoff.mk

clean:
	rm -rf build/*
