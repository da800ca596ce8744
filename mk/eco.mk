# ECO revision's sources and bench, built from a patched copy, included from the Makefile

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMP := python3 scripts/stamp.py
ECO_COPIED = $(shell find rtl tb tests -type f ! -name '*.pyc')
ECO_PATCHES = $(wildcard eco/tb.patch)

.PHONY: eco-src eco-design eco-bench

# Copy and patch
# The copy starts afresh on every change, so each patch meets the frozen files.
# --forward stops patch from taking a patch that looks reversed as one to undo,
# and with no fuzz a hunk whose context has moved fails the target. design.json
# comes along because it lists the bench runs, which eco/tb.patch may add to.
eco-src:
	@$(ECO_STAMP) $(ECO)/eco-src.stamp --in $(ECO_COPIED) design.json eco/rtl.patch $(ECO_PATCHES) \
	  --out $(ECO_SRC)/design.json -- bash -c 'set -e; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC); \
	  cp -r rtl tb tests design.json $(ECO_SRC); \
	  for patch_file in eco/rtl.patch $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch_file; \
	  done'

# Design file for sign-off, which reads the patched sources from the copy
eco-design: eco-src
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO)/design.json

# Bench
# Built and run inside the copy, so the patched tb/ and tests/ and the copy's
# list of runs are the ones used.
eco-bench: eco-src
	@$(ECO_STAMP) $(ECO)/eco-bench.stamp --in $(ECO)/eco-src.stamp --text "$(VERILATOR_BENCH) $(BENCH_TB)" \
	  --out $(ECO)/obj/bench -- bash -c 'cd $(ECO_SRC) && $(VERILATOR_BENCH) --Mdir $(CURDIR)/$(ECO)/obj \
	  rtl/models/*.sv rtl/common/*.sv rtl/top/*.sv rtl/part/*.sv $(BENCH_TB)'
	cd $(ECO_SRC) && python3 tb/run_bench.py --bench $(CURDIR)/$(ECO)/obj/bench --logs $(CURDIR)/$(ECO)/logs \
	  --jobs $(BENCH_THREADS)

# ECO revision's layout
# The patched top is synthesized into a variant of its own, so the base's
# results stay as they are. The layout is a script on the base's routed
# database, which make builds from the frozen RTL as before.
ECO_VARIANT := eco
ECO_RESULTS := $(WORK)/results/asap7/bfc_top/$(ECO_VARIANT)
ECO_REPORTS := $(WORK)/reports/asap7/bfc_top/$(ECO_VARIANT)
ECO_OBJECTS := $(WORK)/objects/asap7/bfc_top/$(ECO_VARIANT)
ECO_RTL_DIRS := $(ECO_SRC)/rtl/common $(ECO_SRC)/rtl/top
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(ECO_VARIANT) RTL_DIRS="$(abspath $(ECO_RTL_DIRS))"
ECO_THREADS ?= $(TOP_ROUTE_THREADS)

# With ECO_BASE_STAGE empty, make leaves the base alone and takes the
# routed top already in place, for example one copied in.
ECO_BASE_STAGE ?= top-final

.PHONY: eco-synth eco-patch eco-layout eco-report eco-frozen

# Synthesis
# A fresh synthesis maps unchanged units differently too, so the ECO's
# netlist is the base's with only the modules that eco/rtl.patch changes
# taken from it.
eco-synth: eco-src $(TOP_PART_STAGE) $(ECO_BASE_STAGE)
	@$(call STAMP,top) $(STAMPS)/eco-synth.stamp --in $(ECO)/eco-src.stamp $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) \
	  $(TOP_SETTINGS) flow/scripts/synth.tcl flow/scripts/eco_netlist.py eco/rtl.patch $(TOP_PART_VIEWS) \
	  --text "$(DONT_USE_SYNTH)" "$(TOOLS)" --out $(ECO_RESULTS)/1_2_yosys.v -- bash -c 'set -e; \
	  $(ECO_ORFS) NUM_CORES=$(TOP_PLACE_THREADS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys; \
	  mv $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys_fresh.v; \
	  python3 flow/scripts/eco_netlist.py compose --base $(TOP_RESULTS)/1_2_yosys.v \
	    --fresh $(ECO_RESULTS)/1_2_yosys_fresh.v --patch eco/rtl.patch --out $(ECO_RESULTS)/1_2_yosys.v'

# Netlist patch
# Cell functions come from the typical Liberty, pin directions from the LEFs.
ECO_LEFS = $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(wildcard $(ASAP7_LEF)/asap7sc7p5t_DFFHQN*.lef) $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_64x256.lef \
  $(WORK)/results/asap7/bfc_part/base/bfc_part.lef
ECO_FUNCTIONS = $(NLDM)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
eco-patch: eco-synth
	@$(call STAMP,top) $(STAMPS)/eco-patch.stamp --in $(STAMPS)/eco-synth.stamp $(TOP_RESULTS)/1_2_yosys.v \
	  $(ECO_RESULTS)/1_2_yosys.v flow/scripts/eco_netlist.py --out $(ECO_OBJECTS)/eco_patch.tcl -- bash -c 'set -e; \
	  mkdir -p $(ECO_OBJECTS) $(ECO_REPORTS); \
	  python3 flow/scripts/eco_netlist.py patch --base $(TOP_RESULTS)/1_2_yosys.v --eco $(ECO_RESULTS)/1_2_yosys.v \
	    --lef $(ECO_LEFS) --liberty $(ECO_FUNCTIONS) --out $(ECO_OBJECTS)/eco_patch.tcl | tee $(ECO_REPORTS)/eco_patch.txt'

# Layout
# eco_layout.tcl edits, places, hangs the clocks and chains, and routes the
# touched nets, all in one session on the base's 6_final.odb. The base's
# threshold swaps are already in that database. The ECO's routed database
# is then extracted in a session of its own and timed as the base's is
# (final_top.tcl): threshold swaps of data cells by timing and data slew,
# with the clock tree left as the base's, which the ECO's sign-off holds
# frozen. Run 35's ECO revision, which had no repair after its route,
# failed sign-off on 6.2 ps of setup at the SRS store's clock gate enable
# and on 335 ps of slew at scan enable pins. The final views come from the
# stock final report and GDS steps of the ECO variant, which merge the
# partition's GDS.
ECO_TIMING_ORFS = $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE_BASE)" CORNERS="slow typ fast" \
  TYP_LIB_FILES="$(TOP_TYP_LIBS)"
eco-layout: eco-patch
	@$(call STAMP,top) $(STAMPS)/eco-layout.stamp --in $(STAMPS)/eco-patch.stamp $(STAMPS)/top-final.stamp \
	  $(ECO_OBJECTS)/eco_patch.tcl flow/scripts/eco_layout.tcl $(TOP_SETTINGS) $(TOP_PART_GDS) \
	  flow/scripts/extract_top.tcl flow/scripts/final_top.tcl flow/scripts/clock_report_top.tcl \
	  $(WORK)/results/asap7/bfc_part/base/bfc_part_typ.lib \
	  --text "$(DONT_USE_BASE)" "$(TOP_ROUTE_PASSES)" --out $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds -- \
	  bash -c 'set -e; \
	  $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(DONT_USE_BASE)" $(TOP_ROUTE_PASSES) \
	    ECO_PATCH=$(abspath $(ECO_OBJECTS)/eco_patch.tcl) ECO_BASE_VARIANT=base \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=5_4_eco run; \
	  cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) TOP_EXTRACT_ODB=6_1_fill.odb TOP_EXTRACT_SPEF=6_1_fill.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_top.tcl RUN_LOG_NAME_STEM=6_0_extract run; \
	  $(ECO_TIMING_ORFS) $(TOP_FINAL_HOOK) TOP_FINAL_KEEP_CLOCKS=1 do-6_final.sdc do-6_report do-gds'

# Reports of the routed ECO revision, one corner a session, as for the base,
# and the slack at the ECO's own pins

eco-report: eco-layout
	@$(call STAMP,top) $(STAMPS)/eco-report.stamp --in $(STAMPS)/eco-layout.stamp flow/scripts/report_final.tcl \
	  flow/scripts/report_final_top.tcl flow/scripts/clock_report_top.tcl flow/scripts/eco_timing.tcl \
	  --out $(ECO_REPORTS)/final_summary_slow.txt $(ECO_REPORTS)/final_summary_fast.txt \
	  $(ECO_REPORTS)/final_clock_arrivals.rpt $(ECO_REPORTS)/eco_timing_slow.txt $(ECO_REPORTS)/eco_timing_fast.txt -- \
	  bash -c 'set -e; for corner in slow fast; do \
	    $(ECO_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary_$$corner run; \
	    $(ECO_ORFS) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing_$$corner run; \
	  done; \
	  $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final_top.tcl RUN_LOG_NAME_STEM=6_clocks run'

# Sign-off's [frozen] table of the ECO revision, from the layout's record of
# what it removed and added on this base
eco-frozen: eco-layout
	@python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco_changes.txt $(TOP_RESULTS)/6_final.odb $(ECO)/frozen.toml

# Cell-DTX power record of both revisions
# A record, not a limit. The bench's workload run with +dtx ends on a stretch
# in which every other symbol is muted at line rate while an SRS set is
# processed. Sign-off's power check takes each final top's power over that
# stretch (signoff/bfc_top_dtx.toml and bfc_top_eco_dtx.toml), and the RTL
# bench of each revision, with the gate-closing check bound in, counts each
# partition's gated cycles in it.
DTX := build/dtx
DTX_RUN := +verilator+seed+1 +test=workload +dtx +period_ns=0.909
.PHONY: dtx-power
dtx-power: build/tb-dev/obj/bench eco-bench
	@mkdir -p $(DTX) $(CHECKS)
	build/tb-dev/obj/bench $(DTX_RUN) > $(DTX)/base_rtl.log 2>&1
	cd $(ECO_SRC) && $(CURDIR)/$(ECO)/obj/bench $(DTX_RUN) > $(CURDIR)/$(DTX)/eco_rtl.log 2>&1
	signoff run signoff/bfc_top_dtx.toml --only power -j 2 --out build/signoff/bfc_top_dtx > $(DTX)/base_power.log 2>&1 & \
	  signoff run signoff/bfc_top_eco_dtx.toml --only power -j 2 --out build/signoff/bfc_top_eco_dtx > $(DTX)/eco_power.log 2>&1 & \
	  wait
	python3 scripts/dtx_record.py build/signoff/bfc_top_dtx/report.json $(DTX)/base_rtl.log \
	  build/signoff/bfc_top_eco_dtx/report.json $(DTX)/eco_rtl.log > $(CHECKS)/dtx_power.txt
	@cat $(CHECKS)/dtx_power.txt
