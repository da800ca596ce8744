# Hand-off views of both revisions and of the partition, included from the Makefile

HANDOFF := build/handoff
TOP_VIEW_FILES := $(addprefix $(TOP_RESULTS)/,bfc_top.lef bfc_top_slow.lib bfc_top_fast.lib bfc_top_typ.lib)
ECO_VIEW_FILES = $(addprefix $(ECO_RESULTS)/,bfc_top.lef bfc_top_slow.lib bfc_top_fast.lib bfc_top_typ.lib)

.PHONY: top-abstract eco-abstract handoff

# A routed top's LEF and Liberty, one corner a session and without driving
# cells, as for the partition. $(1) is the ORFS call, $(2) its results folder.
define top_views
sed "/set_driving_cell/d" $(2)/6_final.sdc > $(2)/6_final_abstract.sdc && \
  $(1) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow run && \
  $(1) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast run && \
  $(1) CORNERS=typ TYP_LIB_FILES="$(TOP_TYP_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
    RUN_LOG_NAME_STEM=7_abstract_typ run
endef

top-abstract: top-final
	@$(call STAMP,top) $(STAMPS)/top-abstract.stamp --in $(STAMPS)/top-final.stamp flow/scripts/abstract.tcl \
	  --text "$(TOP_TYP_LIBS)" --out $(TOP_VIEW_FILES) -- bash -c '$(call top_views,$(TOP_ORFS),$(TOP_RESULTS))'

eco-abstract: eco-layout
	@$(call STAMP,top) $(STAMPS)/eco-abstract.stamp --in $(STAMPS)/eco-layout.stamp flow/scripts/abstract.tcl \
	  --text "$(TOP_TYP_LIBS)" --out $(ECO_VIEW_FILES) -- bash -c '$(call top_views,$(ECO_ORFS),$(ECO_RESULTS))'

# Everything chip integration takes, one folder for the partition and one for
# each revision of the top (both are the cell bfc_top), with one checksum list.
# $(1) is the folder, $(2) the cell, $(3) the results folder, $(4) the ORFS call.
HANDOFF_LEVELS := bfc_part base eco
HANDOFF_KINDS = $(2).gds $(2).lef $(2)_slow.lib $(2)_typ.lib $(2)_fast.lib $(2).v $(2).spef $(2)_func.sdc $(2)_shift.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF)/bfc_part/,$(call HANDOFF_KINDS,,bfc_part)) \
  $(addprefix $(HANDOFF)/base/,$(call HANDOFF_KINDS,,bfc_top)) $(addprefix $(HANDOFF)/eco/,$(call HANDOFF_KINDS,,bfc_top))

define handoff_level
mkdir -p $(HANDOFF)/$(1) && cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2).gds && \
  cp $(addprefix $(3)/,$(2).lef $(2)_slow.lib $(2)_typ.lib $(2)_fast.lib) $(HANDOFF)/$(1) && \
  cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2).v && cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2).spef && \
  $(4) CORNERS=slow SIGNOFF_MODE=func HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_func run && \
  $(4) CORNERS=slow SIGNOFF_MODE=shift HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) \
    RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_shift run
endef

handoff: top-abstract eco-abstract part-abstract
	@$(call STAMP,top) $(STAMPS)/handoff.stamp --in $(STAMPS)/top-abstract.stamp $(STAMPS)/eco-abstract.stamp \
	  $(STAMPS)/part-abstract.stamp $(TOP_SDC) $(PART_SDC) flow/scripts/mode_sdc.tcl flow/scripts/load_routed.tcl \
	  --out $(HANDOFF_FILES) $(HANDOFF)/SHA256SUMS -- \
	  bash -c 'set -e; rm -rf $(HANDOFF); \
	  $(call handoff_level,bfc_part,bfc_part,$(PART_RESULTS),$(PART_ORFS)); \
	  $(call handoff_level,base,bfc_top,$(TOP_RESULTS),$(TOP_ORFS)); \
	  $(call handoff_level,eco,bfc_top,$(ECO_RESULTS),$(ECO_ORFS)); \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS'
