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

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
