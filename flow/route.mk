# CLOCK TREE, ROUTING, GDS AND HAND-OFF VIEWS
# Each stage reads the database of the stage before it and writes its own
# under $(FLOW_BUILD). The tree starts from the scan-stitched database;
# FLOW_PLACED=$(FLOW_BUILD)/3_place.odb runs it without scan chains.

ROUTE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD     ?= $(ROUTE_ROOT)/build/flow
FLOW_THREADS   ?= 8
FLOW_PLACED    ?= $(FLOW_BUILD)/3_scan.odb
ROUTE_SCRIPTS  := $(ROUTE_ROOT)/flow/scripts
ROUTE_SDC      := $(wildcard $(ROUTE_ROOT)/flow/constraints/*.sdc)
ROUTE_OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
ROUTE_ENV      := PROJECT_ROOT=$(ROUTE_ROOT) FLOW_ROOT=$(ROUTE_ROOT) FLOW_BUILD=$(FLOW_BUILD)
VIEWS          := $(FLOW_BUILD)/views
VIEW_CORNERS   ?= SS TT FF
VIEW_MODES     := func shift

.PHONY: cts global-route route eco gds views picture

# CLOCK TREE AND REPAIR
cts: $(FLOW_BUILD)/4_cts.odb

$(eval $(call content_stamp,cts,$(ROUTE_SCRIPTS)/cts.tcl $(ROUTE_ROOT)/flow/cts/session.tcl \
	$(ROUTE_SCRIPTS)/setup.tcl $(ROUTE_ROOT)/flow/settings.tcl $(ROUTE_SDC)))
$(FLOW_BUILD)/4_cts.odb: $(FLOW_PLACED) $(STAMPS)/cts.sha
	$(ROUTE_ENV) FLOW_PLACED=$(FLOW_PLACED) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/4_cts.log $(ROUTE_SCRIPTS)/cts.tcl

# GLOBAL ROUTE AND REPAIR
# Writes 5_1_grt.odb and the timing table 5_1_grt.rpt; any overflow stops it.
global-route: $(FLOW_BUILD)/5_1_grt.odb

$(eval $(call content_stamp,global_route,$(ROUTE_SCRIPTS)/global_route.tcl $(ROUTE_SCRIPTS)/route_session.tcl $(ROUTE_SCRIPTS)/setup.tcl))
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(STAMPS)/global_route.sha
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log $(ROUTE_SCRIPTS)/global_route.tcl

# DETAILED ROUTE
# Writes 5_2_route.odb and the router's remaining markers in 5_2_route_drc.rpt.
route: $(FLOW_BUILD)/5_3_route.odb

$(eval $(call content_stamp,route,$(ROUTE_SCRIPTS)/route.tcl))
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(STAMPS)/route.sha
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_2_route.log $(ROUTE_SCRIPTS)/route.tcl

# FILL AND EXTRACTED TIMING
# Writes 5_3_route.odb, 5_3_route.def, 5_3_route.spef and the timing table 5_route.rpt.
$(eval $(call content_stamp,fill,$(ROUTE_SCRIPTS)/fill.tcl $(ROUTE_SCRIPTS)/layout_end.tcl))
$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_2_route.odb $(STAMPS)/fill.sha
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_3_fill.log $(ROUTE_SCRIPTS)/fill.tcl

# ECO ON THE ROUTED DATABASE
# Slew, setup and hold repair on the extracted routed layout, routed again;
# writes 6_eco.odb, 6_eco.def, 6_eco.spef and the timing table 6_eco.rpt. It
# is the last scripted stage, and FLOW_ECO=0 leaves it out.
FLOW_ECO    ?= 1
FINAL_INPUT := $(FLOW_BUILD)/$(if $(filter 1,$(FLOW_ECO)),6_eco,5_3_route).odb
eco: $(FLOW_BUILD)/6_eco.odb

$(eval $(call content_stamp,eco,$(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/eco_extract.tcl $(ROUTE_SCRIPTS)/layout_end.tcl \
	$(ROUTE_SCRIPTS)/net_names.tcl $(ROUTE_SCRIPTS)/eco_report.tcl $(ROUTE_ROOT)/flow/cts/session.tcl \
	$(ROUTE_SCRIPTS)/route_session.tcl $(ROUTE_SCRIPTS)/setup.tcl))
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/5_3_route.odb $(STAMPS)/eco.sha
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_eco_extract.log $(ROUTE_SCRIPTS)/eco_extract.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_eco.log $(ROUTE_SCRIPTS)/eco.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_eco_report.log $(ROUTE_SCRIPTS)/eco_report.tcl

# FINAL DATABASE
# Net names made safe for Verilog and SPEF; writes final.odb, final.def,
# final.spef and the timing table final.rpt.
$(eval $(call content_stamp,final,$(ROUTE_SCRIPTS)/final.tcl $(ROUTE_SCRIPTS)/final_extract.tcl $(ROUTE_SCRIPTS)/layout_end.tcl $(ROUTE_SCRIPTS)/net_names.tcl))
$(FLOW_BUILD)/final.odb: $(FINAL_INPUT) $(STAMPS)/final.sha
	$(ROUTE_ENV) FINAL_INPUT=$(FINAL_INPUT) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_final_extract.log $(ROUTE_SCRIPTS)/final_extract.tcl
	$(ROUTE_ENV) FINAL_INPUT=$(FINAL_INPUT) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_final.log $(ROUTE_SCRIPTS)/final.tcl

# GDS
# The fakeram and fakeregfile macros have no layout and stay empty cells.
gds: $(FLOW_BUILD)/final.gds

$(eval $(call content_stamp,gds,$(ROUTE_SCRIPTS)/stream_gds.py))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(STAMPS)/gds.sha
	GDS_ALLOW_EMPTY='fake.*' python3 $(ROUTE_SCRIPTS)/stream_gds.py $(FLOW_BUILD)/final.def $@ \
		> $(FLOW_BUILD)/6_gds.log 2>&1 || { tail $(FLOW_BUILD)/6_gds.log; exit 1; }

# LAYOUT PICTURE
# Macros, cell density, the core clock trunk and the upper straps of the final
# database; PICTURE_TITLE names the run, for example "R6, commit abc1234".
PICTURE_TITLE ?=
picture: $(FLOW_BUILD)/layout.png

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/final.odb $(ROUTE_ROOT)/scripts/layout_picture.py
	python3 $(ROUTE_ROOT)/scripts/layout_picture.py --def $(FLOW_BUILD)/final.def --png $@ --title "$(PICTURE_TITLE)"

# HAND-OFF VIEWS, ONE CORNER A SESSION
# The first corner's extraction also writes the netlist and the LEF
# abstract. Each mode and corner gets a standalone SDC and, from it, a
# Liberty timing model.
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/greigite_bdm_$(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/greigite_bdm_$(mode)_$(corner).sdc $(VIEWS)/greigite_bdm_$(mode)_$(corner).lib))
views: $(VIEW_FILES)

$(eval $(call content_stamp,views,$(ROUTE_SCRIPTS)/views.tcl $(ROUTE_SCRIPTS)/corner_session.tcl $(ROUTE_SCRIPTS)/setup.tcl $(ROUTE_SDC)))
$(VIEWS)/greigite_bdm_%.spef: $(FLOW_BUILD)/final.odb $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	$(ROUTE_ENV) VIEW_STEP=extract VIEW_CORNER=$* VIEW_SHARED=$(if $(filter $*,$(firstword $(VIEW_CORNERS))),1,0) \
		$(ROUTE_OPENROAD) -log $(VIEWS)/extract_$*.log $(ROUTE_SCRIPTS)/views.tcl

define view_rule
$(VIEWS)/greigite_bdm_$(1)_$(2).sdc: $(VIEWS)/greigite_bdm_$(2).spef
	$(ROUTE_ENV) VIEW_STEP=sdc VIEW_CORNER=$(2) VIEW_MODE=$(1) $(ROUTE_OPENROAD) -log $(VIEWS)/sdc_$(1)_$(2).log $(ROUTE_SCRIPTS)/views.tcl

$(VIEWS)/greigite_bdm_$(1)_$(2).lib: $(VIEWS)/greigite_bdm_$(1)_$(2).sdc
	$(ROUTE_ENV) VIEW_STEP=model VIEW_CORNER=$(2) VIEW_MODE=$(1) $(ROUTE_OPENROAD) -log $(VIEWS)/model_$(1)_$(2).log $(ROUTE_SCRIPTS)/views.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

# MODEL AGAINST FLAT TIMING
# A few ports of each interface: the func model's setup, hold and
# clock-to-output beside the flat layout's at SS and FF, and the worst setup
# and hold that the model asks at each lane's pins. port_timing.txt holds
# both corners; runs/port_timing.txt is the release run's copy.
PORT_CORNERS := SS FF
.PHONY: port-timing port-timing-bad
port-timing: $(foreach corner,$(PORT_CORNERS),$(VIEWS)/greigite_bdm_func_$(corner).lib)
	@status=0; \
	for corner in $(PORT_CORNERS); do \
		$(ROUTE_ENV) PORT_CORNER=$$corner PORT_REPORT=$(VIEWS)/port_timing_$$corner.txt \
			$(ROUTE_OPENROAD) -log $(VIEWS)/port_timing_$$corner.log $(ROUTE_ROOT)/scripts/port_timing.tcl > /dev/null || status=1; \
		grep '^PORT TIMING' $(VIEWS)/port_timing_$$corner.txt || { echo "port-timing: no verdict at $$corner"; status=1; }; \
	done; \
	cat $(foreach corner,$(PORT_CORNERS),$(VIEWS)/port_timing_$(corner).txt) > $(VIEWS)/port_timing.txt; \
	exit $$status

# The check must fail on a model whose plan_tdata[0] setup is 20 ps off.
port-timing-bad: $(VIEWS)/greigite_bdm_func_SS.lib
	@python3 $(ROUTE_ROOT)/tests/cases/port_timing/shift_setup.py $< $(VIEWS)/bad_model.lib
	@if $(ROUTE_ENV) PORT_CORNER=SS PORT_MODEL=$(VIEWS)/bad_model.lib PORT_REPORT=$(VIEWS)/port_timing_bad.txt \
		$(ROUTE_OPENROAD) -log $(VIEWS)/port_timing_bad.log $(ROUTE_ROOT)/scripts/port_timing.tcl > /dev/null; then \
		echo "port-timing-bad: the check passed a model with a shifted setup"; exit 1; fi
	@grep -qF "PORT TIMING FAIL at SS: model and flat timing differ by more than 2 ps on plan_tdata[0] setup" $(VIEWS)/port_timing_bad.txt || \
		{ echo "port-timing-bad: the shifted setup is not named"; exit 1; }
	@echo "port-timing-bad: failed as expected on the shifted setup"
