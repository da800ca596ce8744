# Top flow stages, included from the Makefile

# Top
TOP_CONFIG := flow/bfc_top/config.mk
TOP_RTL_DIRS ?= rtl/common rtl/top
TOP_RTL := $(sort $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv)))
TOP_SDC := flow/constraints/bfc_top.sdc
TOP_RESULTS := $(WORK)/results/asap7/bfc_top/base
TOP_REPORTS := $(WORK)/reports/asap7/bfc_top/base
TOP_OUTLINE := $(addprefix $(WORK)/objects/asap7/bfc_top/base/,outline.mk macros.tcl pins.tcl)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) \
  RTL_DIRS="$(abspath $(TOP_RTL_DIRS))"
TOP_SETTINGS := flow/settings.mk $(TOP_CONFIG)

.PHONY: top-synth top-outline top-floorplan top-place top-report
top-synth: part-abstract
	@$(call STAMP,top) $(STAMPS)/top-synth.stamp --in $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) flow/scripts/synth.tcl \
	  $(STAMPS)/part-abstract.stamp --text "$(DONT_USE_SYNTH)" "$(TOOLS)" --out $(TOP_RESULTS)/1_synth.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

# The floorplan stage reads the generated files, not their generator, so it
# reruns only when the outline, macros or pins change.
top-outline: top-synth
	@$(call STAMP,top) $(STAMPS)/top-outline.stamp --in $(STAMPS)/top-synth.stamp $(TOP_SETTINGS) \
	  flow/scripts/floorplan.py --out $(TOP_OUTLINE) -- \
	  $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan.py RUN_LOG_NAME_STEM=2_0_outline run

top-floorplan: top-outline
	@$(call STAMP,top) $(STAMPS)/top-floorplan.stamp --in $(STAMPS)/top-synth.stamp $(TOP_OUTLINE) \
	  $(TOP_SETTINGS) flow/scripts/scan_swap.tcl flow/scripts/cut_rows.tcl flow/scripts/pdn_top.tcl \
	  --text "$(DONT_USE_BASE)" --out $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

top-place: top-floorplan
	@$(call STAMP,top) $(STAMPS)/top-place.stamp --in $(STAMPS)/top-floorplan.stamp $(TOP_SETTINGS) \
	  flow/scripts/post_place.tcl flow/scripts/clear_blockages.tcl \
	  --text "$(DONT_USE_BASE)" --out $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

top-report: top-place
	@$(call STAMP,top) $(STAMPS)/top-report.stamp --in $(STAMPS)/top-place.stamp flow/scripts/report_place.tcl \
	  --out $(TOP_REPORTS)/place_summary.txt -- \
	  $(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run

