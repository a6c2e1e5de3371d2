# SIGN-OFF
# make signoff builds every stage from the checked-in
# sources to GDS and the hand-off views, then runs the sign-off command with
# every group and the project's own checks on the routed database. Every check runs even after a
# failure; the target fails if any of them failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.

SIGNOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_BUILD ?= $(SIGNOFF_ROOT)/build/flow
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_ARGS  ?=
SIGNOFF_LOGS  := build/signoff/own
ASAP7_LEF     := $(FLOW_HOME)/platforms/asap7/lef

OWN_CHECKS := scan-shift-final scan-shift-final-bad scan-enable scan-enable-bad reset-x \
	clock-report clock-report-bad clock-report-listed clock-report-listed-bad gray-report gray-report-bad \
	layout-figures layout-figures-bad floorplan-check floorplan-check-frozen floorplan-check-bad \
	lane-pins lane-pins-bad port-timing port-timing-bad

.PHONY: signoff signoff-run own-checks layout-figures layout-figures-bad floorplan-check-frozen \
	scan-shift-final scan-shift-final-bad \
	scan-enable scan-enable-bad \
	lane-pins lane-pins-bad port-timing port-timing-bad

# The sign-off run and the own checks run side by side; -k lets the second
# finish when the first fails.
signoff: gds views
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -k -j2 signoff-run own-checks

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	status=$$?; tail -1 $(SIGNOFF_LOGS)/signoff.log; exit $$status

# Each own check writes its log under build/signoff/own; the summary names
# every check that failed. The checks read the final database as it stands
# (-o), so that a check started after a stage's scripts changed never
# remakes the flow beside a run that does.
own-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -o $(SIGNOFF_BUILD)/final.odb $$check CTS_DB=$(SIGNOFF_BUILD)/final.odb \
				CTS_SPEF=$(SIGNOFF_BUILD)/final.spef CTS_BUILD=$(SIGNOFF_BUILD) \
				> $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
			echo "own check $$check: pass"; \
		else \
			echo "own check $$check: FAIL (see $(SIGNOFF_LOGS)/$$check.log)"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# SCAN SHIFT ON THE ROUTED NETLIST
scan-shift-final: $(SIGNOFF_BUILD)/final.odb
	$(SIGNOFF_ROOT)/tests/scan/run.sh $(SIGNOFF_BUILD)/final.odb

# run.sh --bad itself exits 0 only when the shift fails on the cut chain.
scan-shift-final-bad: $(SIGNOFF_BUILD)/final.odb
	$(SIGNOFF_ROOT)/tests/scan/run.sh --bad $(SIGNOFF_BUILD)/final.odb

# SCAN ENABLE IN SHIFT
# scan_en to every scan flop and clock gate within the 10 ns shift cycle, on
# CTS_DB with CTS_SPEF, or with placement parasitics where there is no SPEF.
SCAN_ENV    := FLOW_ROOT=$(SIGNOFF_ROOT) PROJECT_ROOT=$(SIGNOFF_ROOT) FLOW_BUILD=$(CTS_BUILD)
SCAN_REPORT := $(basename $(CTS_DB))_scan_enable.rpt
scan-enable: $(CTS_DB)
	@rm -f $(SCAN_REPORT); $(SCAN_ENV) SCAN_DB=$(CTS_DB) SCAN_SPEF=$(CTS_SPEF) SCAN_REPORT=$(SCAN_REPORT) \
		$(CTS_OPENROAD) -log $(basename $(CTS_DB))_scan_enable.log $(SIGNOFF_ROOT)/scripts/scan_enable.tcl > /dev/null; \
	status=$$?; cat $(SCAN_REPORT) 2>/dev/null || echo "scan-enable: no report"; exit $$status

# The check must fail on a 9 ns input budget, which leaves too little of the
# shift cycle, and name the slack.
scan-enable-bad: $(CTS_DB)
	@rm -f $(CTS_BUILD)/bad_scan_enable.rpt
	@if $(SCAN_ENV) SCAN_DB=$(CTS_DB) SCAN_SPEF=$(CTS_SPEF) SCAN_BUDGET=9000 SCAN_REPORT=$(CTS_BUILD)/bad_scan_enable.rpt \
		$(CTS_OPENROAD) -log $(CTS_BUILD)/bad_scan_enable.log $(SIGNOFF_ROOT)/scripts/scan_enable.tcl > /dev/null; then \
		echo "scan-enable-bad: the check passed a 9 ns input budget"; exit 1; fi
	@cat $(CTS_BUILD)/bad_scan_enable.rpt
	@grep -q "^SCAN_EN FAIL: setup slack -" $(CTS_BUILD)/bad_scan_enable.rpt || \
		{ echo "scan-enable-bad: the negative slack is not named"; exit 1; }
	@echo "scan-enable-bad: failed as expected on the 9 ns input budget"

# SLVT SHARE, UTILIZATION AND ASPECT RATIO
layout-figures: $(SIGNOFF_BUILD)/final.odb
	python3 $(SIGNOFF_ROOT)/scripts/layout_figures.py --def $(SIGNOFF_BUILD)/final.def \
		--lef "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fake*.lef"

# The check must fail on a tall die with unplaced cells and three SLVT cells
# in four, and name each fault.
LAYOUT_BAD := $(SIGNOFF_ROOT)/tests/cases/layout_figures
layout-figures-bad:
	@mkdir -p $(SIGNOFF_LOGS)
	@if python3 $(SIGNOFF_ROOT)/scripts/layout_figures.py --def $(LAYOUT_BAD)/slvt_tall.def \
		--lef "$(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" "$(ASAP7_LEF)/fake*.lef" \
		> $(SIGNOFF_LOGS)/layout_figures_bad.out; then \
		echo "layout-figures-bad: the check passed a bad layout"; exit 1; fi
	@while read -r expected; do \
		grep -qF "$$expected" $(SIGNOFF_LOGS)/layout_figures_bad.out || { echo "layout-figures-bad: missing '$$expected'"; exit 1; }; \
	done < $(LAYOUT_BAD)/expected.txt
	@echo "layout-figures-bad: failed as expected on every planted fault"

# FLOORPLAN CHECK ON THE ROUTED DESIGN
# Every floorplan item again, and the routed utilization (fill left out)
# within one point of 53%. Its failing cases are in floorplan-check-bad.
floorplan-check-frozen: $(SIGNOFF_BUILD)/final.odb
	python3 $(SIGNOFF_ROOT)/scripts/check_floorplan.py --phase frozen --def $(SIGNOFF_BUILD)/final.def \
		--settings $(SIGNOFF_ROOT)/flow/settings.tcl --config $(SIGNOFF_ROOT)/flow/config.mk

# LANE PINS FOR THE PHY
# The table is copied to runs/lane_pins.rst for the PHY lane view.
lane-pins: $(SIGNOFF_BUILD)/final.odb
	python3 $(SIGNOFF_ROOT)/scripts/lane_pins.py --def $(SIGNOFF_BUILD)/final.def --out $(SIGNOFF_BUILD)/lane_pins.rst

# The table must fail on a lane pin moved to the east edge and name it.
LANE_PINS_BAD := $(SIGNOFF_ROOT)/tests/cases/lane_pins
lane-pins-bad:
	@mkdir -p $(SIGNOFF_LOGS)
	@if python3 $(SIGNOFF_ROOT)/scripts/lane_pins.py --def $(LANE_PINS_BAD)/east_edge.def \
		--out $(SIGNOFF_LOGS)/lane_pins_bad.rst > $(SIGNOFF_LOGS)/lane_pins_bad.out 2>&1; then \
		echo "lane-pins-bad: the table passed a lane pin on the east edge"; exit 1; fi
	@while read -r expected; do \
		grep -qF "$$expected" $(SIGNOFF_LOGS)/lane_pins_bad.out || { echo "lane-pins-bad: missing '$$expected'"; exit 1; }; \
	done < $(LANE_PINS_BAD)/expected.txt
	@echo "lane-pins-bad: failed as expected on the east-edge lane pin"
