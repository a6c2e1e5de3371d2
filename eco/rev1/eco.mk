# RELEASE 1.2: REGISTER MAP REVISION 1 AS A METAL-ONLY CHANGE
# The head's rtl/ and flow/ are release 1.1's, so build/flow/final.odb is
# release 1.1's final database. The change to the RTL, the model, the
# testbench and the unit tests is eco/rev1/rev1.patch, applied to a copy of
# the tree in build/rev1/src. The copy is synthesized for the sign-off
# proofs, and eco/rev1/patch.tcl wires the change into release 1.1's
# database from its spare cells.

REV1_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REV1        := $(REV1_ROOT)/build/rev1
REV1_FLOW   := $(REV1)/flow
REV1_CONFIG := signoff/greigite_bdm_rev1.toml
REV1_OWN    := $(REV1_ROOT)/build/signoff/rev1_own

.PHONY: rev1-function rev1-source rev1-synth rev1-eco rev1-gds rev1-views rev1-units rev1-mutant-proof rev1-signoff rev1-signoff-run rev1-own-checks

# PATCHED COPY
# The copy holds every tracked file but build/; the bench vectors are
# written again by the model in the copy.
rev1-source: $(REV1)/src/.patched

# The copy is made again when any file that a check in it reads changes:
# the sources, tests, scripts, flow and make files.
REV1_COPIED := $(shell cd $(REV1_ROOT) && find rtl tb model sim tests scripts flow eco signoff -type f | sort)
$(eval $(call content_stamp,rev1_source,$(addprefix $(REV1_ROOT)/,$(REV1_COPIED)) $(REV1_ROOT)/Makefile \
	$(REV1_ROOT)/design.json))
$(REV1)/src/.patched: $(STAMPS)/rev1_source.sha
	rm -rf $(REV1)/src
	mkdir -p $(REV1)/src
	cd $(REV1_ROOT) && tar cf - --exclude=./build --exclude=./.git . | tar xf - -C $(REV1)/src
	patch -p1 -s -d $(REV1)/src < $(REV1_ROOT)/eco/rev1/rev1.patch
	cd $(REV1)/src && python3 model/gen_cases.py > $(REV1)/gen_cases.log
	python3 $(REV1_ROOT)/eco/rev1/relocate_design.py build/rev1/src $(REV1)/design.json
	touch $@

# SYNTHESIS OF REVISION 1
# The same synthesis as release 1.1's, on the patched RTL. The netlist is
# what equiv and rtl prove the patched layout against.
rev1-synth: $(REV1_FLOW)/1_synth.v

# The rules for build/rev1/flow's netlist and final database are given only
# to the outer make: the inner makes that they call run the flow's own rules
# with FLOW_BUILD set to build/rev1/flow.
ifneq ($(abspath $(FLOW_BUILD)),$(REV1_FLOW))
$(REV1_FLOW)/1_synth.v: $(REV1)/src/.patched
	$(MAKE) --no-print-directory -C $(REV1_ROOT) synth FLOW_BUILD=$(REV1_FLOW) \
		FLOW_VERILOG="$$(ls $(REV1)/src/rtl/*.v | sort | tr '\n' ' ')"
endif

# UNIT TESTS OF REVISION 1
rev1-units: $(REV1)/src/.patched
	cd $(REV1)/src && bash tests/unit/run_all.sh

# EQUIVALENCE OF THE SURVIVING MUTANT, REVISION 1
# The copy's own mutant-proof (the survivor's proof and the inverted
# plan_tready) on revision 1's writer, whose miter also compares the new
# clear output; and a failing case on that output: a writer whose clear
# decodes address 0x07. Release 1.1's miter, which leaves the output open,
# passes that copy.
rev1-mutant-proof: $(REV1)/src/.patched
	@$(MAKE) --no-print-directory -C $(REV1)/src mutant-proof
	@cd $(REV1)/src && if bash tests/equiv/run.sh clear_address build/equiv > build/equiv_clear.log 2>&1; then \
		echo "rev1-mutant-proof: the proof passed a writer whose LANE_ERRORS clear decodes 0x07"; exit 1; fi; \
	grep -q "Networks are not equivalent" build/equiv_clear.log || \
		{ echo "rev1-mutant-proof: no counterexample for the clear at 0x07 (build/rev1/src/build/equiv_clear.log)"; exit 1; }; \
	echo "rev1-mutant-proof: failed as expected on the clear at 0x07"

# FUNCTION SIGN-OFF GROUPS OF REVISION 1
rev1-function: $(REV1)/src/.patched
	signoff run $(REV1_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/rev1_function

# METAL-ONLY CHANGE
rev1-eco: $(REV1_FLOW)/final.odb

ifneq ($(abspath $(FLOW_BUILD)),$(REV1_FLOW))
# The stage exits with status 3 when the router names a net in DRT-1231;
# that net is listed in the build folder and the stage runs again, at most
# four times in all. The change leaves the scan chains as they were, so
# release 1.1's chain report serves the scan shift check of the patched
# netlist.
$(eval $(call content_stamp,rev1_eco,eco/rev1/patch.tcl eco/rev1/routed_check.tcl eco/rev1/drt1231_nets.txt $(ROUTE_SCRIPTS)/route_session.tcl \
	$(ROUTE_SCRIPTS)/layout_end.tcl $(ROUTE_SCRIPTS)/setup.tcl))
$(REV1_FLOW)/final.odb: $(FLOW_BUILD)/final.odb $(STAMPS)/rev1_eco.sha
	@mkdir -p $(REV1_FLOW)
	rm -f $(REV1_FLOW)/eco_rev1_drt1231.txt
	for try in 1 2 3 4; do \
		$(ROUTE_ENV) FLOW_BUILD=$(REV1_FLOW) ECO_START=$(FLOW_BUILD)/final.odb \
			$(ROUTE_OPENROAD) -log $(REV1_FLOW)/eco_rev1_try$$try.log $(REV1_ROOT)/eco/rev1/patch.tcl; \
		status=$$?; [ $$status -eq 0 ] && break; [ $$status -eq 3 ] || exit $$status; \
		[ $$try -lt 4 ] || { echo "rev1-eco: DRT-1231 on four tries"; exit 1; }; \
	done
	cp $(FLOW_BUILD)/3_scan_chains.rpt $(REV1_FLOW)/3_scan_chains.rpt
endif

# GDS AND VIEWS OF RELEASE 1.2
# The stages of release 1.1 run on the patched database; -o keeps make from
# rebuilding that database by release 1.1's final stage, and so also from
# seeing that it is newer than the GDS and the views' extraction. Those
# older than the database are therefore removed first.
rev1-gds: $(REV1_FLOW)/final.odb
	find $(REV1_FLOW) -maxdepth 1 -name final.gds ! -newer $(REV1_FLOW)/final.odb -delete
	$(MAKE) --no-print-directory -C $(REV1_ROOT) gds FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb

rev1-views: $(REV1_FLOW)/final.odb
	if [ -d $(REV1_FLOW)/views ]; then \
		find $(REV1_FLOW)/views -name 'greigite_bdm_*.spef' ! -newer $(REV1_FLOW)/final.odb -delete; fi
	$(MAKE) --no-print-directory -C $(REV1_ROOT) views FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb

# SIGN-OFF OF RELEASE 1.2
# make signoff at the head signs off release 1.2. It builds release 1.1's
# final database where the build folder lacks it, then the change, its GDS
# and views, and runs the sign-off command and the own checks on them.
# Release 1.1's own sign-off on the same build is make signoff-rel11.
.PHONY: signoff
signoff: rev1-signoff

# The sign-off run and the own checks of the final database run side by
# side, as for release 1.1.
rev1-signoff: rev1-synth rev1-gds rev1-views
	@mkdir -p $(REV1_OWN)
	@$(MAKE) --no-print-directory -k -j2 rev1-signoff-run rev1-own-checks

rev1-signoff-run:
	signoff run $(REV1_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/rev1 > $(REV1_OWN)/signoff.log 2>&1; \
	status=$$?; tail -1 $(REV1_OWN)/signoff.log; exit $$status

# The checks of the final database, with their failing cases, on the patched
# one; the floorplan check on release 1.1's placed database, which the
# change leaves as it was; and the four-state reset simulation, with its
# failing case, on the patched RTL in the copy.
REV1_OWN_CHECKS := scan-shift-final scan-shift-final-bad clock-report clock-report-bad \
	gray-report gray-report-bad layout-figures layout-figures-bad lane-pins lane-pins-bad \
	port-timing port-timing-bad
rev1-own-checks: $(REV1)/src/.patched
	@status=0; \
	$(MAKE) --no-print-directory -C $(REV1_ROOT) own-checks OWN_CHECKS="$(REV1_OWN_CHECKS)" \
		SIGNOFF_BUILD=$(REV1_FLOW) SIGNOFF_LOGS=$(REV1_OWN) FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb || status=1; \
	$(MAKE) --no-print-directory -C $(REV1_ROOT) own-checks OWN_CHECKS="floorplan-check floorplan-check-bad" \
		SIGNOFF_LOGS=$(REV1_OWN) -o $(FLOW_BUILD)/3_global_place.odb || status=1; \
	if $(MAKE) --no-print-directory -C $(REV1)/src reset-x > $(REV1_OWN)/reset-x.log 2>&1; then \
		echo "own check reset-x (revision 1): pass"; \
	else echo "own check reset-x (revision 1): FAIL (see $(REV1_OWN)/reset-x.log)"; status=1; fi; \
	exit $$status
