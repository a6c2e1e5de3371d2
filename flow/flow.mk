# SETTINGS

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS  ?= 8
FLOW_VERILOG  ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
FLOW_SCRIPTS  := $(FLOW_ROOT)/flow/scripts
FLOW_SDC      := $(wildcard $(FLOW_ROOT)/flow/constraints/*.sdc)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin: flops must map to DFFHQN. RVT cells are barred
# from synthesis (see config.mk).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	PROJECT_ROOT=$(FLOW_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/orfs \
	VERILOG_FILES="$(FLOW_VERILOG)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	NUM_CORES=$(FLOW_THREADS)

ORFS_RESULTS  := $(FLOW_BUILD)/orfs/results/asap7/greigite_bdm/base
OPENROAD      := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_ENV      := PROJECT_ROOT=$(FLOW_ROOT) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)

# CONTENT STAMPS
# Each stage depends on a stamp that holds the hashes of its scripts and
# settings. The stamp is rewritten only when a hash changes, so a fresh
# checkout with the same content reuses the stages in the build folder, and
# any edit redoes the stage whatever the files' dates. Each make writes its
# own temporary file, so makes that run side by side don't mix them.
STAMPS := $(FLOW_BUILD)/stamps
.PHONY: FORCE
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.new.$$$$$$$$; cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp $(1): inputs changed"; fi
endef


.PHONY: synth floorplan global-place place place-report ci-place floorplan-check floorplan-check-bad flow-clean

# SYNTHESIS
synth: $(FLOW_BUILD)/1_synth.v

$(eval $(call content_stamp,synth,$(FLOW_VERILOG) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth_canonicalize.tcl \
	$(FLOW_SDC) $(FLOW_SCRIPTS)/report_units.tcl))
# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so a
# parallel make (CI runs its checks with -j) ran two Yosys sessions on the
# same files at once, and one of them could fail. Its synthesis steps run one
# after another anyway, so the ORFS make runs serially.
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) -j1 clean_synth
	$(ORFS) -j1 synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/greigite_bdm/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/1_synth_units.log $(FLOW_SCRIPTS)/report_units.tcl

# FLOORPLAN, GRID, TAPS AND SCAN FLOPS
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(eval $(call content_stamp,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pdn.tcl \
	$(FLOW_SCRIPTS)/setup.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_SDC)))
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(STAMPS)/floorplan.sha
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

# PLACEMENT
global-place: $(FLOW_BUILD)/3_global_place.odb
place: $(FLOW_BUILD)/3_place.odb

$(eval $(call content_stamp,global_place,$(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/spares.tcl))
$(FLOW_BUILD)/3_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_global_place.log $(FLOW_SCRIPTS)/global_place.tcl

$(eval $(call content_stamp,detail_place,$(FLOW_SCRIPTS)/detail_place.tcl))
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_global_place.odb $(STAMPS)/detail_place.sha
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_place.log $(FLOW_SCRIPTS)/detail_place.tcl

# PLACED TIMING AT SS, ONE SESSION A MODE
place: place-report
place-report: $(FLOW_BUILD)/3_place_func.rpt $(FLOW_BUILD)/3_place_shift.rpt

$(FLOW_BUILD)/3_place_%.rpt: $(FLOW_BUILD)/3_place.odb $(FLOW_SCRIPTS)/report_timing.tcl
	$(FLOW_ENV) FLOW_MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/3_place_$*.log $(FLOW_SCRIPTS)/report_timing.tcl

# CHECKS
ci-place: $(FLOW_BUILD)/3_global_place.odb
	$(FLOW_ENV) FLOW_MODE=func $(OPENROAD) -log $(FLOW_BUILD)/ci_func.log $(FLOW_SCRIPTS)/ci_checks.tcl
	$(FLOW_ENV) FLOW_MODE=shift $(OPENROAD) -log $(FLOW_BUILD)/ci_shift.log $(FLOW_SCRIPTS)/ci_checks.tcl

# Placed design and settings against the floorplan and scan targets, with
# the routed utilization forecast from placement. The routed figure itself
# is judged on the final database (floorplan-check-frozen).
floorplan-check: $(FLOW_BUILD)/3_global_place.odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --phase pre-freeze --def $(FLOW_BUILD)/3_global_place.def \
		--settings $(FLOW_ROOT)/flow/settings.tcl --config $(FLOW_ROOT)/flow/config.mk

# Every run below must fail, and each planted fault must be among the lines
# in expected.txt, each line prefixed with its case and phase. Pre-freeze: a
# rotated macro, a lane pin on the east edge and signals up to M8. Frozen:
# the same placed floorplan, a routed core that its macros fill to 51.77%,
# and a routed core at 50% whose fill would lift it to 53% if it counted.
FLOORPLAN_BAD := $(FLOW_ROOT)/tests/cases/floorplan
FLOORPLAN_BAD_RUNS := rotated_macro:pre-freeze rotated_macro:frozen utilization_low:frozen \
	routed_fill:frozen routed_fill:pre-freeze
floorplan-check-bad:
	@mkdir -p $(FLOW_BUILD)
	@rm -f $(FLOW_BUILD)/floorplan_bad.log
	@for run in $(FLOORPLAN_BAD_RUNS); do \
		name=$${run%%:*}; phase=$${run#*:}; \
		python3 $(FLOW_ROOT)/scripts/check_floorplan.py --phase $$phase -v --def $(FLOORPLAN_BAD)/$$name.def \
			--settings $(FLOORPLAN_BAD)/settings.tcl > $(FLOW_BUILD)/floorplan_bad.run; status=$$?; \
		sed "s/^/$$name $$phase: /" $(FLOW_BUILD)/floorplan_bad.run >> $(FLOW_BUILD)/floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "floorplan-check-bad: the $$phase check passed $$name.def"; exit 1; fi; \
	done
	@while read -r expected; do \
		grep -qF "$$expected" $(FLOW_BUILD)/floorplan_bad.log || { echo "floorplan-check-bad: missing '$$expected'"; exit 1; }; \
	done < $(FLOORPLAN_BAD)/expected.txt
	@echo "floorplan-check-bad: failed as expected on every planted fault"

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.log $(FLOW_BUILD)/*.rpt

# SCAN CHAINS
.PHONY: scan scan-shift scan-shift-bad
scan: $(FLOW_BUILD)/3_scan.odb

$(eval $(call content_stamp,scan,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/setup.tcl \
	$(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/flow/cts/session.tcl))
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_place.odb $(STAMPS)/scan.sha
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_scan.log $(FLOW_SCRIPTS)/scan_stitch.tcl

# Shift simulation of the stitched chains; the copy with chain 5 cut must fail.
scan-shift: $(FLOW_BUILD)/3_scan.odb
	$(FLOW_ROOT)/tests/scan/run.sh $(FLOW_BUILD)/3_scan.odb

scan-shift-bad: $(FLOW_BUILD)/3_scan.odb
	$(FLOW_ROOT)/tests/scan/run.sh --bad $(FLOW_BUILD)/3_scan.odb
