# Top level: spine logic, SRS and Gram-Schmidt macros, four partition copies

export DESIGN_NAME = bfc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# Partition views from its placed database
PART_VIEWS ?= $(WORK_HOME)/results/$(PLATFORM)/bfc_part/base
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis, with bfc_part a black box from its Liberty view
RTL_DIRS ?= $(PROJECT_DIR)/rtl/common $(PROJECT_DIR)/rtl/top
export VERILOG_FILES = $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/bfc_top.sdc

# The generic multiplier map gives ripple arrays, which were 190 ps too slow
# in the Gram-Schmidt unit after placement. Radix-4 Booth encoding with a
# compressor tree halves their depth. The MAC now Booth-codes in its RTL, and
# the reciprocal square root's products still rely on this.
export SYNTH_ARGS = -noabc -booth
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PART_VIEWS)/bfc_part.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PART_VIEWS)/bfc_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/bfc_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PART_VIEWS)/bfc_part_fast.lib

# Floorplan, derived by floorplan.py from the partition outline and the top's cell area
-include $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/outline.mk

# The spine is at least 60 um wide and grows until the top's cells fill half of its free area.
export TOP_SPINE_WIDTH_MIN = 60.0
export TOP_SPINE_UTILIZATION = 0.50
export TOP_CHANNEL_WIDTH = 12.0

# Routing room between a partition's pin edge and the back of an SRS macro
export TOP_MACRO_ESCAPE = 5.0

# Copies in instance order: SW (R0), SE (MY), NW (MX), NE (R180)
export TOP_PARTITION_SLOTS = SW SE NW NE
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/macros.tcl
export IO_CONSTRAINTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/pins.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/scripts/cut_rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl

# Placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/clear_blockages.tcl

# Scan chains 16 to 19 in clk and 20 in cfg_clk, stitched after global placement.
# The root gates' enable flops sit in root_gate beside their gates and end
# chain 19 behind a lock-up latch.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 16 4 cfg_clk 20 1
export SCAN_CHAIN_TAILS = 19 u_clk_ctrl.g_root*u_root_gate.en_q*

# Clock tree, built by cts_prep_top.tcl and cts_top.tcl around the stock builder
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prep_top.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The Gram-Schmidt unit's gate sat a 630 ps subtree above its flops, which left
# the path from those flops to its enable a third of the period (run 08). It
# is split into clones of at most 128 sinks before the tree is built.
export TOP_CLONE_GATES = u_gs_unit/u_core_gate/*
export TOP_CLONE_SINKS = 128
# Margins for repair after the tree and after global route. Run 14 repaired
# with 10 ps of hold margin after the tree only, and sign-off read hold 15 ps
# worse than its global route estimate (-33.4 against -18.0 ps) and setup
# -27.4 ps in the Gram-Schmidt MAC.
export HOLD_SLACK_MARGIN = 25
# As in the partition, the SRAM inputs keep 12 ps more.
export HOLD_MACRO_MARGIN = 37
export SETUP_SLACK_MARGIN = 20
export TOP_SDC_FILE = $(SDC_FILE)
export TOP_PART_SLOW_LIB = $(PART_VIEWS)/bfc_part_slow.lib
export TOP_PART_FAST_LIB = $(PART_VIEWS)/bfc_part_fast.lib

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final views, with the partition's GDS merged in
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds
