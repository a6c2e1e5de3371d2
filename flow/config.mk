# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = greigite_bdm
export DESIGN_NICKNAME  = greigite_bdm
export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE         = $(PROJECT_ROOT)/flow/constraints/func.sdc

# MACROS
# Every view is typical only, so the same Liberty serves every corner.
MACRO_NAMES             = fakeregfile_32x46 fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# SYNTHESIS
# Map at the slow corner, in LVT alone: with RVT offered, ABC put RVT
# cells on the multiplier paths, which then missed 800 MHz. The RVT library
# stays loaded for the ports' driving cell, and flow.mk bars its cells.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 800 MHz.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Keep every module so that reports and constraints can name units.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Kept modules hide unread outputs from each other, so registers that feed
# only such outputs (104 bits of the writer's RAM read data) would stay and be
# stitched into the scan chains. Unused ports are pruned across the hierarchy.
export SYNTH_OPT_HIER          = 1

# State registers keep their RTL encoding
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
