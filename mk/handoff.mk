# Hand-off views of the block, included from the Makefile

HANDOFF := build/handoff
TOP_VIEW_FILES := $(addprefix $(TOP_RESULTS)/,bfc_top.lef bfc_top_slow.lib bfc_top_fast.lib bfc_top_typ.lib)

.PHONY: top-abstract handoff

# The top's LEF and Liberty, one corner a session and without driving cells,
# as for the partition
top-abstract: top-final
	@$(call STAMP,top) $(STAMPS)/top-abstract.stamp --in $(STAMPS)/top-final.stamp flow/scripts/abstract.tcl \
	  --text "$(TOP_TYP_LIBS)" --out $(TOP_VIEW_FILES) -- \
	  bash -c 'sed "/set_driving_cell/d" $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_final_abstract.sdc && \
	  $(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow run && \
	  $(TOP_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast run && \
	  $(TOP_ORFS) CORNERS=typ TYP_LIB_FILES="$(TOP_TYP_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=7_abstract_typ run'

# Everything chip integration takes, with a checksum list
HANDOFF_FILES := $(addprefix $(HANDOFF)/,bfc_top.gds bfc_top.lef bfc_top_slow.lib bfc_top_typ.lib bfc_top_fast.lib \
  bfc_top.v bfc_part.v bfc_top.spef bfc_part.spef bfc_top_func.sdc bfc_top_shift.sdc)
handoff: top-abstract part-abstract
	@$(call STAMP,top) $(STAMPS)/handoff.stamp --in $(STAMPS)/top-abstract.stamp $(STAMPS)/part-abstract.stamp \
	  $(TOP_SDC) flow/scripts/mode_sdc.tcl flow/scripts/load_routed.tcl --out $(HANDOFF_FILES) $(HANDOFF)/SHA256SUMS -- \
	  bash -c 'rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && \
	  cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/bfc_top.gds && cp $(TOP_VIEW_FILES) $(HANDOFF) && \
	  cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/bfc_top.v && cp $(PART_RESULTS)/6_final.v $(HANDOFF)/bfc_part.v && \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/bfc_top.spef && cp $(PART_RESULTS)/6_final.spef $(HANDOFF)/bfc_part.spef && \
	  $(TOP_ORFS) CORNERS=slow SIGNOFF_MODE=func HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_func run && \
	  $(TOP_ORFS) CORNERS=slow SIGNOFF_MODE=shift HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift run && \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS'
