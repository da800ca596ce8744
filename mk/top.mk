# Top flow stages, included from the Makefile

# Top
TOP_CONFIG := flow/bfc_top/config.mk
TOP_RTL_DIRS ?= rtl/common rtl/top
TOP_RTL := $(sort $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv)))
TOP_SDC := flow/constraints/bfc_top.sdc
TOP_RESULTS := $(WORK)/results/asap7/bfc_top/base
TOP_REPORTS := $(WORK)/reports/asap7/bfc_top/base
TOP_OUTLINE := $(addprefix $(WORK)/objects/asap7/bfc_top/base/,outline.mk macros.tcl pins.tcl)
TOP_ORFS = $(ORFS) NUM_CORES=$(TOP_PLACE_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) \
  RTL_DIRS="$(abspath $(TOP_RTL_DIRS))"
TOP_SETTINGS := flow/settings.mk $(TOP_CONFIG)

# The top reads the partition's views by content. Every stage reads the routed
# views, so that the top is placed against the LEF it is routed against. CI,
# which places the partition but does not route it, gives TOP_EARLY_VIEWS=place
# so that synthesis, floorplan and placement read the placed views. With
# TOP_PART_STAGE or TOP_PART_PLACE_STAGE empty, make leaves the partition alone
# and takes the views already in place, for example ones copied in.
TOP_EARLY_VIEWS ?= routed
TOP_PART_STAGE ?= part-abstract
ifeq ($(TOP_EARLY_VIEWS),place)
TOP_PART_PLACE_STAGE ?= part-abstract-place
TOP_PLACE_VIEWS_DIR ?= $(WORK)/results/asap7/bfc_part/base/place_views
else
TOP_PART_PLACE_STAGE ?= $(TOP_PART_STAGE)
TOP_PLACE_VIEWS_DIR ?= $(WORK)/results/asap7/bfc_part/base
endif
TOP_PART_PLACE_VIEWS := $(addprefix $(TOP_PLACE_VIEWS_DIR)/,bfc_part.lef bfc_part_slow.lib bfc_part_fast.lib)
TOP_PART_VIEWS := $(addprefix $(WORK)/results/asap7/bfc_part/base/,bfc_part.lef bfc_part_slow.lib bfc_part_fast.lib)
TOP_PART_GDS := $(WORK)/results/asap7/bfc_part/base/6_final.gds
TOP_EARLY_ORFS = $(TOP_ORFS) PART_VIEWS=$(abspath $(TOP_PLACE_VIEWS_DIR))

.PHONY: top-synth top-outline top-floorplan top-place top-report top-cts top-grt top-route top-eco top-final \
  top-final-report
top-synth: $(TOP_PART_PLACE_STAGE)
	@$(call STAMP,top) $(STAMPS)/top-synth.stamp --in $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) flow/scripts/synth.tcl \
	  $(TOP_PART_PLACE_VIEWS) --text "$(DONT_USE_SYNTH)" "$(TOOLS)" --out $(TOP_RESULTS)/1_synth.odb -- \
	  $(TOP_EARLY_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

# The floorplan stage reads the generated files, not their generator, so it
# reruns only when the outline, macros or pins change.
top-outline: top-synth
	@$(call STAMP,top) $(STAMPS)/top-outline.stamp --in $(STAMPS)/top-synth.stamp $(TOP_SETTINGS) \
	  flow/scripts/floorplan.py --out $(TOP_OUTLINE) -- \
	  $(TOP_EARLY_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan.py RUN_LOG_NAME_STEM=2_0_outline run

top-floorplan: top-outline
	@$(call STAMP,top) $(STAMPS)/top-floorplan.stamp --in $(STAMPS)/top-synth.stamp $(TOP_OUTLINE) \
	  $(TOP_SETTINGS) flow/scripts/scan_swap.tcl flow/scripts/cut_rows.tcl flow/scripts/pdn_top.tcl \
	  --text "$(DONT_USE_BASE)" --out $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_EARLY_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

# The shared density of 0.62 packed the Gram-Schmidt unit's end of the spine
# to 54 to 71% of its rows, and the detailed router left 18,626 of its 20,196
# first-pass violations there (run 12). The south end stood at 3 to 39%.
TOP_PLACE_DENSITY := PLACE_DENSITY=0.55
top-place: top-floorplan
	@$(call STAMP,top) $(STAMPS)/top-place.stamp --in $(STAMPS)/top-floorplan.stamp $(TOP_SETTINGS) \
	  flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl flow/scripts/clear_blockages.tcl \
	  --text "$(DONT_USE_BASE)" "$(TOP_PLACE_DENSITY)" --out $(TOP_RESULTS)/3_place.odb -- \
	  $(TOP_EARLY_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(TOP_PLACE_DENSITY) do-place

top-report: top-place
	@$(call STAMP,top) $(STAMPS)/top-report.stamp --in $(STAMPS)/top-place.stamp flow/scripts/report_place.tcl \
	  --out $(TOP_REPORTS)/place_summary.txt -- \
	  $(TOP_EARLY_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run

top-cts: top-place $(TOP_PART_STAGE)
	@$(call STAMP,top) $(STAMPS)/top-cts.stamp --in $(STAMPS)/top-place.stamp $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PART_VIEWS) \
	  flow/scripts/cts_prep_top.tcl flow/scripts/cts_top.tcl flow/scripts/scan_reorder.tcl \
	  flow/scripts/clock_report_top.tcl --text "$(DONT_USE_BASE)" --out $(TOP_RESULTS)/4_cts.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-cts

# We judge overflow and timing here, before the long detailed route.
# At global route, repair_design put long-wire buffers in the channels,
# beyond the legalizer's reach of 500 sites from the spine (DPL-0036), so
# this stage skips the stock incremental repair, and grt_top.tcl repairs
# setup by sizing and hold by buffers beside their loads.
TOP_GRT_REPAIR := SKIP_INCREMENTAL_REPAIR=1
TOP_GRT_HOOK := POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_top.tcl
top-grt: top-cts
	@$(call STAMP,top) $(STAMPS)/top-grt.stamp --in $(STAMPS)/top-cts.stamp $(TOP_SETTINGS) flow/scripts/grt_top.tcl \
	  flow/scripts/hold_repair.tcl flow/scripts/clock_report_top.tcl \
	  --text "$(DONT_USE_BASE)" "$(TOP_GRT_REPAIR)" --out $(TOP_RESULTS)/5_1_grt.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(TOP_GRT_REPAIR) $(TOP_GRT_HOOK) do-grt

# The detailed router stops after 30 passes. What it leaves is counted and
# goes to an ECO, rather than to hours more of routing.
TOP_ROUTE_PASSES := DETAILED_ROUTE_END_ITERATION=30
top-route: top-grt
	@$(call STAMP,top) $(STAMPS)/top-route.stamp --in $(STAMPS)/top-grt.stamp $(TOP_SETTINGS) \
	  --text "$(DONT_USE_BASE)" "$(TOP_ROUTE_PASSES)" --out $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(TOP_ROUTE_PASSES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Post-route ECO (eco_top.sh), in place of the stock density fill, which
# does nothing on this platform: 5_route.odb in, 6_1_fill.odb out. Each
# round extracts, edits and routes in sessions of their own, and routes only
# the nets it touched. It times the typical corner too, since run 15 missed
# hold at TT by 27.6 ps. Two rounds, since the first round's new nets and
# clock moves are timed before they are routed (run 17: a moved clock buffer
# clocked u_clk_ctrl/stretch_q[3] 100 ps earlier at FF, and three flops
# behind it missed hold).
TOP_ECO_ROUNDS ?= 2
TOP_TYP_LIBS = $(TYP_LIBS) $(NLDM)/fakeram7_64x256.lib $(WORK)/results/asap7/bfc_part/base/bfc_part_typ.lib
TOP_TIMING_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE_BASE)" CORNERS="slow typ fast" \
  TYP_LIB_FILES="$(TOP_TYP_LIBS)"
top-eco: top-route
	@$(call STAMP,top) $(STAMPS)/top-eco.stamp --in $(STAMPS)/top-route.stamp $(TOP_SETTINGS) $(TOP_SDC) \
	  flow/scripts/eco_top.sh flow/scripts/extract_top.tcl flow/scripts/eco_top.tcl flow/scripts/eco_route_top.tcl \
	  $(TOP_PART_VIEWS) $(WORK)/results/asap7/bfc_part/base/bfc_part_typ.lib \
	  --text "$(DONT_USE_BASE)" "$(TOP_ECO_ROUNDS)" --out $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc -- \
	  bash -c 'flow/scripts/eco_top.sh $(TOP_ECO_ROUNDS) $(TOP_RESULTS) -- $(TOP_TIMING_ORFS) $(TOP_ROUTE_PASSES) && \
	    $(TOP_ORFS) do-6_1_fill.sdc'

# The GDS merges the partition's own, so that is an input here. Before the
# final database is written, final_top.tcl swaps cells between threshold
# flavors where timing asks for it, which leaves the routing as it is. It
# times the SPEF that the first session extracts from 6_1_fill.odb.
TOP_FINAL_HOOK := PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_top.tcl
top-final: top-eco
	@$(call STAMP,top) $(STAMPS)/top-final.stamp --in $(STAMPS)/top-eco.stamp $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PART_GDS) \
	  $(TOP_PART_VIEWS) $(WORK)/results/asap7/bfc_part/base/bfc_part_typ.lib flow/scripts/extract_top.tcl \
	  flow/scripts/final_top.tcl flow/scripts/clock_report_top.tcl --text "$(DONT_USE_BASE)" \
	  --out $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- \
	  bash -c '$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) TOP_EXTRACT_ODB=6_1_fill.odb TOP_EXTRACT_SPEF=6_1_fill.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_top.tcl RUN_LOG_NAME_STEM=6_0_extract run && \
	    $(TOP_TIMING_ORFS) $(TOP_FINAL_HOOK) do-6_final.sdc do-6_report do-gds'

top-final-report: top-final
	@$(call STAMP,top) $(STAMPS)/top-final-report.stamp --in $(STAMPS)/top-final.stamp flow/scripts/report_final.tcl \
	  flow/scripts/report_final_top.tcl flow/scripts/clock_report_top.tcl \
	  --out $(TOP_REPORTS)/final_summary_slow.txt $(TOP_REPORTS)/final_summary_fast.txt $(TOP_REPORTS)/final.png \
	  $(TOP_REPORTS)/final_clock_arrivals.rpt -- \
	  bash -c '$(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary_slow run && \
	  $(TOP_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary_fast run && \
	  $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final_top.tcl RUN_LOG_NAME_STEM=6_clocks run'
