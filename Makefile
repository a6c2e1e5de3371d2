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

# CI: function checks, unit tests, flow through global placement, early sign-off and floorplan checks
# Every check runs in a make of its own, side by side, with its log in build/ci.
# The placement checks wait for the one global placement that they share.
# Placement keeps about one core busy and its sessions take eight threads, so
# six sign-off jobs beside them keep the run within 15 cores.
CI_LOGS   := build/ci
CI_JOBS   ?= 6
CI_CHECKS := mutant-proof ci-function units reset-x floorplan-check-bad \
	global-place ci-place ci-early floorplan-check

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_CHECKS)) $(addprefix ci-run-,$(CI_CHECKS)); \
	passed=0; failed=0; \
	echo "ci: results after $$(( $$(date +%s) - start )) s"; \
	for check in $(CI_CHECKS); do \
		result=$$(cat $(CI_LOGS)/$$check.result 2>/dev/null || echo "not run, a check before it failed"); \
		printf '    %-20s %s\n' $$check "$$result"; \
		case $$result in passed*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The placement checks take the database that global-place has just brought
# up to date as it stands, without a second look at the flow's stamps.
ci-run-ci-place ci-run-ci-early ci-run-floorplan-check: ci-run-global-place
ci-run-ci-place ci-run-ci-early ci-run-floorplan-check: private CI_MAKEFLAGS = -o $(FLOW_BUILD)/3_global_place.odb

# The survivor's proof has hard time-outs, so it runs before the sign-off jobs
# rather than beside them.
ci-run-ci-function: ci-run-mutant-proof

ci-run-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(CI_MAKEFLAGS) $* > $(CI_LOGS)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$$result in $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$*.log" | tee $(CI_LOGS)/$*.result | sed 's/^/ci: $* /'; \
	if [ $$result = FAILED ]; then tail -n 20 $(CI_LOGS)/$*.log | sed 's/^/    $*: /'; exit 1; fi

# FUNCTION SIGN-OFF GROUPS
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/function

# EARLY SIGN-OFF ON THE PLACED DATABASE
ci-early: global-place
	signoff run $(CONFIG) --early build/flow/3_global_place.odb -j $(CI_JOBS) --out build/signoff/early

# FOUR-STATE RESET SIMULATION
reset-x:
	bash tests/reset_x/run.sh
	@if bash tests/reset_x/run.sh tests/cases/reset_x/eq_soft_fifo.v > build/reset_x_bad.log 2>&1; then \
		echo "reset-x: the check passed a queue whose flags have no reset"; exit 1; fi
	@echo "reset-x: failed as expected on the broken queue"

# EQUIVALENCE OF THE SURVIVING MUTANT
# The survivor's proof and two failing cases run side by side: a killed
# mutant (plan_tready inverted), and a writer whose LANE_ERRORS clear
# decodes address 0x07, which the miter's compare of the clear output must
# catch.
mutant-proof:
	@mkdir -p build
	@bash tests/equiv/run.sh plan_ready > build/equiv_bad.log 2>&1 & bad=$$!; \
	bash tests/equiv/run.sh clear_address build/equiv_clear > build/equiv_clear.log 2>&1 & clear=$$!; \
	bash tests/equiv/run.sh stuck1 > build/equiv.log 2>&1; good=$$?; \
	wait $$bad; bad=$$?; wait $$clear; clear=$$?; \
	tail -1 build/equiv.log; \
	if [ $$good -ne 0 ]; then echo "mutant-proof: the survivor's proof failed (build/equiv.log)"; exit 1; fi; \
	if [ $$bad -eq 0 ]; then echo "mutant-proof: the proof passed a writer whose plan_tready is inverted"; exit 1; fi; \
	grep -q "Networks are not equivalent" build/equiv_bad.log || \
		{ echo "mutant-proof: no counterexample for the inverted plan_tready"; exit 1; }; \
	echo "mutant-proof: failed as expected on the inverted plan_tready"; \
	if [ $$clear -eq 0 ]; then echo "mutant-proof: the proof passed a writer whose LANE_ERRORS clear decodes 0x07"; exit 1; fi; \
	grep -q "Networks are not equivalent" build/equiv_clear.log || \
		{ echo "mutant-proof: no counterexample for the clear at 0x07 (build/equiv_clear.log)"; exit 1; }; \
	echo "mutant-proof: failed as expected on the clear at 0x07"

test: ci

include flow/flow.mk
include flow/route.mk
include flow/cts.mk
include flow/signoff.mk

clean:
	rm -rf build/*
