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

.PHONY: rev1-function rev1-source rev1-synth rev1-eco rev1-gds rev1-views rev1-units rev1-signoff rev1-signoff-run rev1-own-checks

# PATCHED COPY
# The copy holds every tracked file but build/; the bench vectors are
# written again by the model in the copy.
rev1-source: $(REV1)/src/.patched

$(eval $(call content_stamp,rev1_source,$(wildcard $(REV1_ROOT)/rtl/*.v) $(wildcard $(REV1_ROOT)/tb/*.sv) \
	$(wildcard $(REV1_ROOT)/model/*.py) $(REV1_ROOT)/design.json $(REV1_ROOT)/eco/rev1/rev1.patch \
	$(REV1_ROOT)/eco/rev1/relocate_design.py))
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

$(REV1_FLOW)/1_synth.v: $(REV1)/src/.patched
	$(MAKE) --no-print-directory -C $(REV1_ROOT) synth FLOW_BUILD=$(REV1_FLOW) \
		FLOW_VERILOG="$$(ls $(REV1)/src/rtl/*.v | sort | tr '\n' ' ')"

# UNIT TESTS OF REVISION 1
rev1-units: $(REV1)/src/.patched
	cd $(REV1)/src && bash tests/unit/run_all.sh

# FUNCTION SIGN-OFF GROUPS OF REVISION 1
rev1-function: $(REV1)/src/.patched
	signoff run $(REV1_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/rev1_function

# METAL-ONLY CHANGE
rev1-eco: $(REV1_FLOW)/final.odb

$(eval $(call content_stamp,rev1_eco,eco/rev1/patch.tcl $(ROUTE_SCRIPTS)/route_session.tcl \
	$(ROUTE_SCRIPTS)/layout_end.tcl $(ROUTE_SCRIPTS)/setup.tcl))
$(REV1_FLOW)/final.odb: $(FLOW_BUILD)/final.odb $(STAMPS)/rev1_eco.sha
	@mkdir -p $(REV1_FLOW)
	$(ROUTE_ENV) FLOW_BUILD=$(REV1_FLOW) ECO_START=$(FLOW_BUILD)/final.odb \
		$(ROUTE_OPENROAD) -log $(REV1_FLOW)/eco_rev1.log $(REV1_ROOT)/eco/rev1/patch.tcl

# GDS AND VIEWS OF RELEASE 1.2
# The stages of release 1.1 run on the patched database; -o keeps make from
# rebuilding that database by release 1.1's final stage.
rev1-gds: $(REV1_FLOW)/final.odb
	$(MAKE) --no-print-directory -C $(REV1_ROOT) gds FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb

rev1-views: $(REV1_FLOW)/final.odb
	$(MAKE) --no-print-directory -C $(REV1_ROOT) views FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb

# SIGN-OFF OF RELEASE 1.2
# The sign-off run and the own checks of the final database run side by
# side, as for release 1.1.
rev1-signoff: rev1-synth rev1-gds rev1-views
	@mkdir -p $(REV1_OWN)
	@$(MAKE) --no-print-directory -k -j2 rev1-signoff-run rev1-own-checks

rev1-signoff-run:
	signoff run $(REV1_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/rev1 > $(REV1_OWN)/signoff.log 2>&1; \
	status=$$?; tail -1 $(REV1_OWN)/signoff.log; exit $$status

# The checks of the final database, on the patched one. The floorplan check
# and the checks' failing cases stay with release 1.1, since the cells and
# the check scripts are the same; the four-state reset simulation runs on the
# patched RTL.
REV1_OWN_CHECKS := scan-shift-final clock-report gray-report layout-figures lane-pins port-timing
rev1-own-checks: $(REV1)/src/.patched
	@$(MAKE) --no-print-directory -C $(REV1_ROOT) own-checks OWN_CHECKS="$(REV1_OWN_CHECKS)" \
		SIGNOFF_BUILD=$(REV1_FLOW) SIGNOFF_LOGS=$(REV1_OWN) FLOW_BUILD=$(REV1_FLOW) -o $(REV1_FLOW)/final.odb
	cd $(REV1)/src && bash tests/reset_x/run.sh > $(REV1_OWN)/reset-x.log 2>&1 || { echo "own check reset-x: FAIL"; exit 1; }
	@echo "own check reset-x (revision 1): pass"
