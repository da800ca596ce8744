# Implementation flow of bfc_part and bfc_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK := build/flow
STAMPS := $(WORK)/stamps

# One run at a time on each level, two levels side by side
STAMP = mkdir -p $(STAMPS) && flock $(STAMPS)/$(1).lock python3 scripts/stamp.py

# The platform sets DONT_USE_CELLS itself, so only make's command line overrides it.
# DFFHQx4 has no scan twin, and scan flops stay out of synthesis.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DONT_USE_SYNTH := $(DONT_USE_BASE) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen
TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

.PHONY: all part top
all: part top
part: part-report part-abstract
top: top-report

# Partition
PART_CONFIG := flow/bfc_part/config.mk
PART_RTL_DIRS ?= rtl/common rtl/part
PART_RTL := $(sort $(foreach dir,$(PART_RTL_DIRS),$(wildcard $(dir)/*.sv)))
PART_SDC := flow/constraints/bfc_part.sdc
PART_RESULTS := $(WORK)/results/asap7/bfc_part/base
PART_REPORTS := $(WORK)/reports/asap7/bfc_part/base
PART_OUTLINE := $(addprefix $(WORK)/objects/asap7/bfc_part/base/,outline.mk macros.tcl pins.tcl)
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG) \
  RTL_DIRS="$(abspath $(PART_RTL_DIRS))"
PART_SETTINGS := flow/settings.mk $(PART_CONFIG)

.PHONY: part-synth part-outline part-floorplan part-place part-report part-abstract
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
	  flow/scripts/post_place.tcl \
	  --text "$(DONT_USE_BASE)" --out $(PART_RESULTS)/3_place.odb -- \
	  $(PART_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" do-place

part-report: part-place
	@$(call STAMP,part) $(STAMPS)/part-report.stamp --in $(STAMPS)/part-place.stamp flow/scripts/report_place.tcl \
	  --out $(PART_REPORTS)/place_summary.txt -- \
	  $(PART_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run

# Views are written with one corner loaded and without driving cells, which
# write_timing_model would count into every arc.
# The flow reads the slow and fast views. Sign-off also times the top at the
# typical corner, which the platform settings leave without a library list.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TYP_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(NLDM)/fakeram_256x128.lib

part-abstract: part-place
	@$(call STAMP,part) $(STAMPS)/part-abstract.stamp --in $(STAMPS)/part-place.stamp flow/scripts/abstract.tcl \
	  --out $(PART_RESULTS)/bfc_part.lef $(PART_RESULTS)/bfc_part_slow.lib $(PART_RESULTS)/bfc_part_fast.lib \
	  $(PART_RESULTS)/bfc_part_typ.lib -- \
	  bash -c 'sed "/set_driving_cell/d" $(PART_RESULTS)/3_place.sdc > $(PART_RESULTS)/3_place_abstract.sdc && \
	  $(PART_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_slow run && \
	  $(PART_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_fast run && \
	  $(PART_ORFS) CORNERS=typ TYP_LIB_FILES="$(TYP_LIBS)" RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=4_abstract_typ run'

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

# Checks
.PHONY: ci steer-check cases cases-check model-test
ci:
	bash scripts/ci.sh

steer-check:
	python3 tests/steer_check/steer_check.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

model-test:
	python3 -m pytest -q tests/model
