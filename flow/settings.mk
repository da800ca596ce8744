# ORFS settings shared by bfc_part and bfc_top, included from each level's config.mk

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl

# The stock half and full adder map and ABC in the generic passes both give
# slower multipliers on this kit.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Below three flops an inferred gate costs more area than the enable muxes it replaces.
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 3

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 909

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
