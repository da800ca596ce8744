# Partition flow stages, included from the Makefile

# Partition
PART_CONFIG := flow/bfc_part/config.mk
PART_RTL_DIRS ?= rtl/common rtl/part
PART_RTL := $(sort $(foreach dir,$(PART_RTL_DIRS),$(wildcard $(dir)/*.sv)))
PART_SDC := flow/constraints/bfc_part.sdc
PART_RESULTS := $(WORK)/results/asap7/bfc_part/base
PART_REPORTS := $(WORK)/reports/asap7/bfc_part/base
PART_OUTLINE := $(addprefix $(WORK)/objects/asap7/bfc_part/base/,outline.mk macros.tcl pins.tcl)
PART_ORFS = $(ORFS) NUM_CORES=$(PART_THREADS) DESIGN_CONFIG=$(PART_CONFIG) \
  RTL_DIRS="$(abspath $(PART_RTL_DIRS))"
PART_SETTINGS := flow/settings.mk $(PART_CONFIG)

.PHONY: part-synth part-outline part-floorplan part-place part-report part-cts part-grt part-route \
  part-final part-final-report part-hold-report part-abstract part-abstract-place
part-synth:
	@$(call STAMP,part) $(STAMPS)/part-synth.stamp --in $(PART_RTL) $(PART_SDC) $(PART_SETTINGS) flow/scripts/synth.tcl \
	  --text "$(DONT_USE_SYNTH)" "$(TOOLS)" --out $(PART_RESULTS)/1_synth.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

# The floorplan stage reads the generated files, not their generator, so it
# reruns only when the outline, macros or pins change.
part-outline: part-synth
	@$(call STAMP,part) $(STAMPS)/part-outline.stamp --in $(STAMPS)/part-synth.stamp $(PART_SETTINGS) \
	  flow/scripts/floorplan.py --out $(PART_OUTLINE) -- \
	  $(PART_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/floorplan.py RUN_LOG_NAME_STEM=2_0_outline run

part-floorplan: part-outline
	@$(call STAMP,part) $(STAMPS)/part-floorplan.stamp --in $(STAMPS)/part-synth.stamp $(PART_OUTLINE) \
	  $(PART_SETTINGS) flow/scripts/scan_swap.tcl flow/scripts/pdn_part.tcl \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/2_floorplan.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-floorplan

part-place: part-floorplan
	@$(call STAMP,part) $(STAMPS)/part-place.stamp --in $(STAMPS)/part-floorplan.stamp $(PART_SETTINGS) \
	  flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/3_place.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

part-report: part-place
	@$(call STAMP,part) $(STAMPS)/part-report.stamp --in $(STAMPS)/part-place.stamp flow/scripts/report_place.tcl \
	  --out $(PART_REPORTS)/place_summary.txt -- \
	  $(PART_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run

part-cts: part-place
	@$(call STAMP,part) $(STAMPS)/part-cts.stamp --in $(STAMPS)/part-place.stamp $(PART_SETTINGS) $(PART_SDC) \
	  flow/scripts/cts_prep_part.tcl flow/scripts/cts_part.tcl flow/scripts/scan_reorder.tcl \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/4_cts.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-cts

# We judge timing and overflow here before starting the detailed router.
# The hook repairs design rules, setup and hold in place of the stock
# incremental repair, and then splits the largest scan enable leaves.
PART_GRT_REPAIR := SKIP_INCREMENTAL_REPAIR=1
PART_GRT_HOOK := POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_part.tcl
part-grt: part-cts
	@$(call STAMP,part) $(STAMPS)/part-grt.stamp --in $(STAMPS)/part-cts.stamp $(PART_SETTINGS) flow/scripts/grt_part.tcl \
	  flow/scripts/hold_repair.tcl --text "$(DONT_USE_BASE)" "$(PART_GRT_REPAIR)" --out $(PART_RESULTS)/5_1_grt.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(PART_GRT_REPAIR) $(PART_GRT_HOOK) do-grt

part-route: part-grt
	@$(call STAMP,part) $(STAMPS)/part-route.stamp --in $(STAMPS)/part-grt.stamp $(PART_SETTINGS) \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/5_route.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-final: part-route
	@$(call STAMP,part) $(STAMPS)/part-final.stamp --in $(STAMPS)/part-route.stamp $(PART_SETTINGS) \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-finish do-gds

# One session a corner, as for the views
part-final-report: part-final
	@$(call STAMP,part) $(STAMPS)/part-final-report.stamp --in $(STAMPS)/part-final.stamp flow/scripts/report_final.tcl \
	  --out $(PART_REPORTS)/final_summary_slow.txt $(PART_REPORTS)/final_summary_fast.txt $(PART_REPORTS)/final.png -- \
	  bash -c '$(PART_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary_slow run && \
	  $(PART_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary_fast run'

# Hold buffers of the routed partition with their delay and worst slack at
# FF. Only func is timed here: with scan_en held at 1, OpenSTA passes no edge
# through the clock gates, so most shift paths would go untimed.
part-hold-report: part-final
	@$(call STAMP,part) $(STAMPS)/part-hold-report.stamp --in $(STAMPS)/part-final.stamp flow/scripts/report_hold_buffers.tcl \
	  flow/scripts/load_routed.tcl --out $(PART_REPORTS)/hold_buffers_func.tsv -- \
	  $(PART_ORFS) CORNERS=fast SIGNOFF_MODE=func RUN_SCRIPT=$(CURDIR)/flow/scripts/report_hold_buffers.tcl \
	    RUN_LOG_NAME_STEM=6_hold_func run

# Views are written with one corner loaded and without driving cells, which
# write_timing_model would count into every arc.
# The flow reads the slow and fast views. Sign-off also times the top at the
# typical corner, which the platform settings leave without a library list.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TYP_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(NLDM)/fakeram_256x128.lib

part-abstract: part-final
	@$(call STAMP,part) $(STAMPS)/part-abstract.stamp --in $(STAMPS)/part-final.stamp flow/scripts/abstract.tcl \
	  --out $(PART_RESULTS)/bfc_part.lef $(PART_RESULTS)/bfc_part_slow.lib $(PART_RESULTS)/bfc_part_fast.lib \
	  $(PART_RESULTS)/bfc_part_typ.lib -- \
	  bash -c 'sed "/set_driving_cell/d" $(PART_RESULTS)/6_final.sdc > $(PART_RESULTS)/6_final_abstract.sdc && \
	  $(PART_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow run && \
	  $(PART_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast run && \
	  $(PART_ORFS) CORNERS=typ TYP_LIB_FILES="$(TYP_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=7_abstract_typ run'

# Views from the placed database, in a folder of their own. The top is
# synthesized, floorplanned and placed against them, so that it can start
# while the partition routes; its tree and later stages read the routed views.
# CI waits for them, so the three corners run side by side at two threads
# each, and each session's log is shown once all have ended.
PART_PLACE_VIEWS := $(PART_RESULTS)/place_views
PART_LOGS := $(WORK)/logs/asap7/bfc_part/base
PART_PLACE_VIEW = $(PART_ORFS) NUM_CORES=2 VIEW_STAGE=3_place VIEW_DIR=$(abspath $(PART_PLACE_VIEWS)) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl
PART_PLACE_VIEW_LOGS := $(foreach corner,slow fast typ,$(PART_LOGS)/4_abstract_$(corner).log)
part-abstract-place: part-place
	@$(call STAMP,part) $(STAMPS)/part-abstract-place.stamp --in $(STAMPS)/part-place.stamp flow/scripts/abstract.tcl \
	  --out $(PART_PLACE_VIEWS)/bfc_part.lef $(PART_PLACE_VIEWS)/bfc_part_slow.lib $(PART_PLACE_VIEWS)/bfc_part_fast.lib \
	  $(PART_PLACE_VIEWS)/bfc_part_typ.lib -- \
	  bash -c 'mkdir -p $(PART_PLACE_VIEWS) && rm -f $(PART_PLACE_VIEW_LOGS) && \
	  sed "/set_driving_cell/d" $(PART_RESULTS)/3_place.sdc > $(PART_RESULTS)/3_place_abstract.sdc || exit 1; \
	  $(PART_PLACE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=4_abstract_slow run > /dev/null & \
	  $(PART_PLACE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=4_abstract_fast run > /dev/null & \
	  $(PART_PLACE_VIEW) CORNERS=typ TYP_LIB_FILES="$(TYP_LIBS)" RUN_LOG_NAME_STEM=4_abstract_typ run > /dev/null & \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  cat $(PART_PLACE_VIEW_LOGS); exit $$status'
