# Combiner partition, hardened once and placed four times

export DESIGN_NAME = bfc_part
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# Synthesis
RTL_DIRS ?= $(PROJECT_DIR)/rtl/common $(PROJECT_DIR)/rtl/part
export VERILOG_FILES = $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/bfc_part.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan, sized after synthesis by floorplan.py
-include $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/outline.mk
export CORE_UTILIZATION_TARGET = 0.53
export PART_WINDOW_MACROS = *window*
export PART_BANK_MACROS = *bank*
export PART_MACRO_CHANNEL = 5.0

# Rows stop half the channel short of each macro, so the channel between the columns has none.
export MACRO_ROWS_HALO_X = 2.5
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/macros.tcl
export IO_CONSTRAINTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/pins.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_part.tcl

# Placement
# Chains are stitched after global placement, one triple per clock: port, first chain, chain count.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 0 4

# Clock tree
# Timing is repaired in the POST_CTS_TCL hook, once the SDC has measured the port
# budgets from the built tree. ORFS has dropped SDC_FILE by then.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_MACRO_CLOCK_PINS = fakeram_256x128/clk
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prep_part.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_part.tcl
export CTS_SDC_FILE = $(SDC_FILE)

# Timing repair
# Hold is repaired at global route (grt_part.tcl). On run 13's partition the
# global route's estimate of hold at FF was up to 12.2 ps above the routed
# extraction (sign-off's figure) on every input it put under 30 ps, and the
# top times the partition flat with up to 6 ps less hold.
export HOLD_SLACK_MARGIN = 18
# The SRAMs' write inputs, at the end of long M4 wires, were estimated up to
# 19 ps above the routed figure on run 13, and run 25's closest hold at FF
# was on one of them (+3.6 ps at the flow's final report).
export HOLD_MACRO_MARGIN = 30
# The scan_en tree was repaired to Liberty's 320 ps with no margin and came
# out at 325 ps after routing (run 07), so repair aims 5% below the limit.
export SLEW_MARGIN = 5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
