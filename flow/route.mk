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

$(FLOW_BUILD)/4_cts.odb: $(FLOW_PLACED) $(ROUTE_SCRIPTS)/cts.tcl $(ROUTE_ROOT)/flow/cts/session.tcl \
		$(ROUTE_SCRIPTS)/setup.tcl $(ROUTE_ROOT)/flow/settings.tcl $(ROUTE_SDC)
	$(ROUTE_ENV) FLOW_PLACED=$(FLOW_PLACED) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/4_cts.log $(ROUTE_SCRIPTS)/cts.tcl

# GLOBAL ROUTE AND REPAIR
# Writes 5_1_grt.odb and the timing table 5_1_grt.rpt; any overflow stops it.
global-route: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(ROUTE_SCRIPTS)/global_route.tcl $(ROUTE_SCRIPTS)/route_session.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log $(ROUTE_SCRIPTS)/global_route.tcl

# DETAILED ROUTE
# Writes 5_2_route.odb and the router's remaining markers in 5_2_route_drc.rpt.
route: $(FLOW_BUILD)/5_3_route.odb

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(ROUTE_SCRIPTS)/route.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_2_route.log $(ROUTE_SCRIPTS)/route.tcl

# FILL AND EXTRACTED TIMING
# Writes 5_3_route.odb, 5_3_route.def, 5_3_route.spef and the timing table 5_route.rpt.
$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_2_route.odb $(ROUTE_SCRIPTS)/fill.tcl $(ROUTE_SCRIPTS)/layout_end.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/5_3_fill.log $(ROUTE_SCRIPTS)/fill.tcl

# ECO ON THE ROUTED DATABASE
# Slew, setup and hold repair on the extracted routed layout, routed again;
# writes 6_eco.odb, 6_eco.def, 6_eco.spef and the timing table 6_eco.rpt. It
# is the last scripted stage, and FLOW_ECO=0 leaves it out.
FLOW_ECO    ?= 1
FINAL_INPUT := $(FLOW_BUILD)/$(if $(filter 1,$(FLOW_ECO)),6_eco,5_3_route).odb
eco: $(FLOW_BUILD)/6_eco.odb

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/5_3_route.odb $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/layout_end.tcl
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_eco.log $(ROUTE_SCRIPTS)/eco.tcl

# FINAL DATABASE
# Net names made safe for Verilog and SPEF; writes final.odb, final.def,
# final.spef and the timing table final.rpt.
$(FLOW_BUILD)/final.odb: $(FINAL_INPUT) $(ROUTE_SCRIPTS)/final.tcl $(ROUTE_SCRIPTS)/layout_end.tcl
	$(ROUTE_ENV) FINAL_INPUT=$(FINAL_INPUT) $(ROUTE_OPENROAD) -log $(FLOW_BUILD)/6_final.log $(ROUTE_SCRIPTS)/final.tcl

# GDS
# The fakeram and fakeregfile macros have no layout and stay empty cells.
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(ROUTE_SCRIPTS)/stream_gds.py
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
# The first corner's session also writes the netlist, the LEF abstract and
# the SDC of each mode.
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/greigite_bdm_$(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/greigite_bdm_$(mode)_$(corner).lib))

$(VIEWS)/greigite_bdm_%.spef: $(FLOW_BUILD)/final.odb $(ROUTE_SCRIPTS)/views.tcl
	@mkdir -p $(VIEWS)
	$(ROUTE_ENV) VIEW_CORNER=$* VIEW_SHARED=$(if $(filter $*,$(firstword $(VIEW_CORNERS))),1,0) \
		$(ROUTE_OPENROAD) -log $(VIEWS)/extract_$*.log $(ROUTE_SCRIPTS)/views.tcl

define view_rule
$(VIEWS)/greigite_bdm_$(1)_$(2).lib: $(VIEWS)/greigite_bdm_$(2).spef $(ROUTE_SDC)
	$(ROUTE_ENV) VIEW_CORNER=$(2) VIEW_MODE=$(1) $(ROUTE_OPENROAD) -log $(VIEWS)/$(1)_$(2).log $(ROUTE_SCRIPTS)/views.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))
