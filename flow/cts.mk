# CLOCK REPORTS
# Insertion, skew and Gray-bus reports, one corner a session, on the final
# database with its extracted SPEF unless CTS_DB names another, and the tree
# builder alone for comparison.

CTS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CTS_BUILD    ?= $(CTS_ROOT)/build/flow
CTS_DB       ?= $(CTS_BUILD)/final.odb
CTS_SPEF     ?= $(if $(filter %final.odb,$(CTS_DB)),$(basename $(CTS_DB)).spef)
CTS_CASES    := $(CTS_ROOT)/tests/cases/clock_tree
CTS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CTS_ENV      := FLOW_ROOT=$(CTS_ROOT) PROJECT_ROOT=$(CTS_ROOT) CTS_BUILD=$(CTS_BUILD)

.PHONY: cts-stock clock-report gray-report clock-report-bad gray-report-bad tree-stages \
	clock-report-listed clock-report-listed-bad

# The tree itself is the cts stage of route.mk (flow/scripts/cts.tcl). The
# tree builder alone is kept for comparison, on the placed database.
cts-stock: $(CTS_BUILD)/4_cts_stock.odb

$(CTS_BUILD)/4_cts_stock.odb: $(CTS_BUILD)/3_place.odb $(CTS_ROOT)/flow/cts/stock.tcl $(CTS_ROOT)/flow/cts/session.tcl
	$(CTS_ENV) $(CTS_OPENROAD) -log $(CTS_BUILD)/4_cts_stock.log $(CTS_ROOT)/flow/cts/stock.tcl

# INSERTION AND SKEW AT SS AND FF
# With CTS_SPEF the reports read extracted parasitics, else placement estimates.
# Both corners run before a miss fails the target.
clock-report: $(CTS_DB)
	@status=0; \
	for corner in SS FF; do \
		$(CTS_ENV) CLOCK_DB=$(CTS_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CTS_SPEF) \
		CLOCK_REPORT=$(basename $(CTS_DB))_clock_$$corner.rpt CLOCK_SINKS=$(basename $(CTS_DB))_clock_$$corner.tsv \
		$(CTS_OPENROAD) -log $(basename $(CTS_DB))_clock_$$corner.log $(CTS_ROOT)/scripts/clock_report.tcl > /dev/null || status=1; \
		grep '^CLOCK ' $(basename $(CTS_DB))_clock_$$corner.rpt || { echo "clock-report: no verdict at $$corner"; status=1; }; \
	done; \
	python3 $(CTS_ROOT)/scripts/clock_loss.py $(basename $(CTS_DB))_clock_SS.tsv $(basename $(CTS_DB))_clock_FF.tsv || status=1; \
	exit $$status

# LISTED FIGURES
# The core window is a listed miss, and the tree must stay within the figures
# it is listed with. Reads the reports of clock-report, which runs first.
clock-report-listed:
	python3 $(CTS_ROOT)/scripts/clock_listed.py $(basename $(CTS_DB))_clock_SS.rpt $(basename $(CTS_DB))_clock_FF.rpt

# R17's report lines (release 1.3, latest sink 402.1 ps at SS) must fail.
clock-report-listed-bad:
	@if python3 $(CTS_ROOT)/scripts/clock_listed.py $(CTS_CASES)/listed_bad_SS.rpt $(CTS_CASES)/listed_bad_FF.rpt \
		> $(CTS_BUILD)/bad_listed_clock.log; then \
		echo "clock-report-listed-bad: the check passed R17's tree"; exit 1; fi
	@grep -qF "SS max_ps 402.1 beyond 368.8" $(CTS_BUILD)/bad_listed_clock.log || \
		{ echo "clock-report-listed-bad: the SS miss is not named"; exit 1; }
	@echo "clock-report-listed-bad: failed as expected"

# TREE STAGES AT SS AND FF
# Arrival and slew at every core tree cell and sink, with the path of the
# latest and earliest sink and a row per third-level subtree. TREE_PARASITICS
# is a SPEF file (the routed database before the repair stage reads its
# extraction, 6_eco_input.spef), placement, or global_route for a route of
# the whole block with the tree stage's trial settings.
TREE_PARASITICS ?= $(if $(CTS_SPEF),$(CTS_SPEF),placement)
tree-stages: $(CTS_DB)
	@status=0; \
	for corner in SS FF; do \
		$(CTS_ENV) TREE_DB=$(CTS_DB) TREE_CORNER=$$corner TREE_PARASITICS=$(TREE_PARASITICS) \
		TREE_OUT=$(basename $(CTS_DB))_stages_$$corner.tsv \
		$(CTS_OPENROAD) -log $(basename $(CTS_DB))_stages_$$corner.log $(CTS_ROOT)/scripts/tree_stages.tcl > /dev/null || status=1; \
	done; \
	python3 $(CTS_ROOT)/scripts/tree_stages.py $(basename $(CTS_DB))_stages_SS.tsv $(basename $(CTS_DB))_stages_FF.tsv || status=1; \
	exit $$status

# GRAY POINTER BUSES AT SS AND FF
gray-report: $(CTS_DB)
	@status=0; \
	for corner in SS FF; do \
		$(CTS_ENV) GRAY_DB=$(CTS_DB) GRAY_CORNER=$$corner GRAY_SPEF=$(CTS_SPEF) \
		GRAY_REPORT=$(basename $(CTS_DB))_gray_$$corner.rpt \
		$(CTS_OPENROAD) -log $(basename $(CTS_DB))_gray_$$corner.log $(CTS_ROOT)/scripts/gray_report.tcl > /dev/null || status=1; \
		grep '^GRAY ' $(basename $(CTS_DB))_gray_$$corner.rpt || { echo "gray-report: no verdict at $$corner"; status=1; }; \
	done; \
	exit $$status

# FAILURE ON BAD INPUT
# The clock report must fail on lane limits that a good tree misses and on a
# database with one lane register cut off its tree, and name both.
clock-report-bad: $(CTS_DB)
	$(CTS_ENV) CTS_DB=$(CTS_DB) $(CTS_OPENROAD) -log $(CTS_BUILD)/4_cts_cut.log $(CTS_ROOT)/flow/cts/cut_sink.tcl
	@if $(CTS_ENV) CLOCK_DB=$(CTS_DB) CLOCK_CORNER=SS CLOCK_LIMITS=$(CTS_CASES)/narrow_lane_limits.tcl \
		CLOCK_REPORT=$(CTS_BUILD)/bad_limits_clock.rpt \
		$(CTS_OPENROAD) -log $(CTS_BUILD)/bad_limits_clock.log $(CTS_ROOT)/scripts/clock_report.tcl > /dev/null; then \
		echo "clock-report-bad: the report passed lane limits that the tree misses"; exit 1; fi
	@if $(CTS_ENV) CLOCK_DB=$(basename $(CTS_DB))_cut.odb CLOCK_CORNER=SS \
		CLOCK_REPORT=$(CTS_BUILD)/bad_cut_clock.rpt \
		$(CTS_OPENROAD) -log $(CTS_BUILD)/bad_cut_clock.log $(CTS_ROOT)/scripts/clock_report.tcl > /dev/null; then \
		echo "clock-report-bad: the report passed a register cut off its tree"; exit 1; fi
	@cat $(CTS_BUILD)/bad_limits_clock.rpt $(CTS_BUILD)/bad_cut_clock.rpt > $(CTS_BUILD)/bad_clock.rpt
	@while read -r expected; do \
		grep -qF "$$expected" $(CTS_BUILD)/bad_clock.rpt || { echo "clock-report-bad: missing '$$expected'"; exit 1; }; \
	done < $(CTS_CASES)/clock_expected.txt
	@echo "clock-report-bad: failed as expected on both bad inputs"

# The Gray report must fail on a spread limit that the buses miss.
gray-report-bad: $(CTS_DB)
	@if $(CTS_ENV) GRAY_DB=$(CTS_DB) GRAY_CORNER=SS GRAY_LIMITS=$(CTS_CASES)/narrow_gray_limits.tcl \
		GRAY_REPORT=$(CTS_BUILD)/bad_gray.rpt \
		$(CTS_OPENROAD) -log $(CTS_BUILD)/bad_gray.log $(CTS_ROOT)/scripts/gray_report.tcl > /dev/null; then \
		echo "gray-report-bad: the report passed a spread limit that the buses miss"; exit 1; fi
	@while read -r expected; do \
		grep -qF "$$expected" $(CTS_BUILD)/bad_gray.rpt || { echo "gray-report-bad: missing '$$expected'"; exit 1; }; \
	done < $(CTS_CASES)/gray_expected.txt
	@echo "gray-report-bad: failed as expected"
