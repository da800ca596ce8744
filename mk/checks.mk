# Project checks beside signoff, their self-test, and the whole sign-off run, included from the Makefile

CHECKS := build/checks
CHECK_STEP := scripts/checks/step.sh
OPENROAD_PYTHON := openroad -python -exit -no_splash
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: checks checks-selftest eco-check signoff

# Own checks on the final databases, each with its verdict in the file $(1)
# Flat timing may use four threads, everything else two.
define check_steps
@$(CHECK_STEP) flat_timing $(1) -- env FLAT_THREADS=4 scripts/checks/flat_timing.sh
@$(CHECK_STEP) reset_x_rtl $(1) -- scripts/checks/reset_x.sh rtl
@$(CHECK_STEP) reset_x_synth $(1) -- scripts/checks/reset_x.sh netlist $(TOP_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.v
@$(CHECK_STEP) scan_shift_part $(1) -- python3 scripts/checks/scan_shift.py bfc_part $(PART_RESULTS)/6_final.v
@$(CHECK_STEP) scan_shift_top $(1) -- python3 scripts/checks/scan_shift.py bfc_top $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v
@$(CHECK_STEP) floorplan_figures $(1) -- $(OPENROAD_PYTHON) scripts/checks/floorplan_figures.py
@$(CHECK_STEP) idle_power $(1) -- python3 scripts/checks/idle_power.py
@$(CHECK_STEP) cell_counts $(1) -- $(OPENROAD_PYTHON) scripts/checks/cell_counts.py
@$(CHECK_STEP) rtl_freeze $(1) -- python3 scripts/checks/rtl_freeze.py
endef

checks:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/verdicts.txt
	$(call check_steps,$(CHECKS)/verdicts.txt)
	@scripts/checks/summary.sh $(CHECKS)/verdicts.txt

# Every check must reject its bad input from tests/cases/checks, for the planted reason
SELFTEST := $(CHECKS)/selftest
checks-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(CHECK_STEP) flat_timing $(SELFTEST)/verdicts.txt --reject '^FAIL flat_timing func +SS setup WNS' -- \
	  env FLAT_THREADS=2 FLAT_WORK=$(SELFTEST)/flat_timing scripts/checks/flat_timing.sh \
	  tests/cases/checks/flat/bfc_top.v tests/cases/checks/flat/bfc_top.spef tests/cases/checks/flat/bfc_part.v \
	  tests/cases/checks/flat/bfc_part.spef tests/cases/checks/flat/bad.sdc
	@$(CHECK_STEP) reset_x $(SELFTEST)/verdicts.txt --reject '^FAIL reset_x: s_axis_ant_tready is x' -- \
	  env RESET_X_WORK=$(SELFTEST)/reset_x scripts/checks/reset_x.sh netlist \
	  tests/cases/checks/reset_x/bfc_top.v tests/cases/checks/reset_x/bfc_part.v
	@$(CHECK_STEP) scan_shift $(SELFTEST)/verdicts.txt --reject '^FAIL scan_shift: chain 0 cycle' -- \
	  python3 scripts/checks/scan_shift.py bfc_part tests/cases/checks/scan_shift/bfc_part.v --work $(SELFTEST)/scan_shift
	@$(CHECK_STEP) floorplan_figures $(SELFTEST)/verdicts.txt --reject '^FAIL  slvt_share +bfc_part: 4 of 6 cells' -- \
	  $(OPENROAD_PYTHON) scripts/checks/floorplan_figures.py tests/cases/checks/cells/bfc_part.def --lef $(CHECK_LEFS)
	@$(CHECK_STEP) idle_power $(SELFTEST)/verdicts.txt --reject '^FAIL idle_power: idle standard-cell power is 100.0%' -- \
	  python3 scripts/checks/idle_power.py --top-netlist tests/cases/checks/flat/bfc_top.v \
	  --part-netlist tests/cases/checks/flat/bfc_part.v --top-spef tests/cases/checks/flat/bfc_top.spef \
	  --part-spef tests/cases/checks/flat/bfc_part.spef \
	  --saif tests/cases/checks/flat/activity.saif tests/cases/checks/flat/activity.saif --scope bench/dut --work $(SELFTEST)/idle_power
	@$(CHECK_STEP) cell_counts $(SELFTEST)/verdicts.txt --reject '^FAIL cell_counts: bfc_part synth has 4 cells' -- \
	  $(OPENROAD_PYTHON) scripts/checks/cell_counts.py --lef $(CHECK_LEFS) \
	  --part tests/cases/checks/cells/bfc_part.def tests/cases/checks/cells/bfc_part.def \
	  --top tests/cases/checks/cells/bfc_top.def tests/cases/checks/cells/bfc_top.def
	@$(CHECK_STEP) rtl_freeze $(SELFTEST)/verdicts.txt --reject '^FAIL rtl_freeze: rtl/top/gs_mac.sv differs' -- \
	  python3 scripts/checks/rtl_freeze.py --manifest tests/cases/checks/rtl_freeze/changed.sha256
	@$(CHECK_STEP) eco_compare $(SELFTEST)/verdicts.txt --reject '^FAIL eco_compare: net far was rerouted beyond' -- \
	  $(OPENROAD_PYTHON) scripts/checks/eco_compare.py tests/cases/checks/eco/base.def tests/cases/checks/eco/eco.def \
	  --lef $(CHECK_LEFS)
	@$(CHECK_STEP) eco_frozen $(SELFTEST)/verdicts.txt --reject '^eco_frozen: .*bad.txt:5: line not understood' -- \
	  python3 scripts/eco_frozen.py tests/cases/checks/eco_frozen/bad.txt base.odb $(SELFTEST)/eco_frozen.toml
	@$(CHECK_STEP) dtx_record $(SELFTEST)/verdicts.txt --reject '^dtx_record: .*partitions \[0, 1, 2\], not 0 to 3' -- \
	  python3 scripts/dtx_record.py tests/cases/checks/dtx_record/report.json tests/cases/checks/dtx_record/bad_rtl.log \
	  tests/cases/checks/dtx_record/report.json tests/cases/checks/dtx_record/bad_rtl.log
	@scripts/checks/summary.sh $(SELFTEST)/verdicts.txt

# The ECO revision's layout against the base it was made from
eco-check:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/eco_verdicts.txt
	@$(CHECK_STEP) eco_compare $(CHECKS)/eco_verdicts.txt -- \
	  $(OPENROAD_PYTHON) scripts/checks/eco_compare.py --list $(CHECKS)/eco_rerouted.txt
	@scripts/checks/summary.sh $(CHECKS)/eco_verdicts.txt

# Every level to GDS and the ECO revision on the base top, then signoff on
# each and the own checks. A step that fails does not stop the rest, so that
# every verdict is printed. The partition's sign-off runs beside the top's
# flow, and the top's beside the own checks and the ECO revision, within the
# machine's 15 cores. The wall time goes to signoff_time.txt.
SIGNOFF_VERDICTS := $(CHECKS)/signoff_verdicts.txt
SIGNOFF_TIME := $(CHECKS)/signoff_time.txt
signoff:
	@mkdir -p $(CHECKS) && rm -f $(SIGNOFF_VERDICTS) && date -u +"start %FT%TZ" > $(SIGNOFF_TIME)
	@$(CHECK_STEP) part-abstract $(SIGNOFF_VERDICTS) -- $(MAKE) --no-print-directory part-abstract part-final-report
	@$(CHECK_STEP) signoff_bfc_part $(SIGNOFF_VERDICTS) -- \
	  signoff run signoff/bfc_part.toml --record -j 4 --out build/signoff/bfc_part & \
	  $(CHECK_STEP) top-final $(SIGNOFF_VERDICTS) -- $(MAKE) --no-print-directory top-final top-final-report; \
	  wait
	@$(CHECK_STEP) signoff_bfc_top $(SIGNOFF_VERDICTS) -- \
	  signoff run signoff/bfc_top.toml --record -j 6 --out build/signoff/bfc_top & \
	  $(MAKE) --no-print-directory signoff-checks signoff-eco; \
	  wait
	@$(CHECK_STEP) handoff $(SIGNOFF_VERDICTS) -- $(MAKE) --no-print-directory handoff
	@date -u +"end %FT%TZ" >> $(SIGNOFF_TIME) && cat $(SIGNOFF_TIME)
	@scripts/checks/summary.sh $(SIGNOFF_VERDICTS)

# Release: the three sign-off configurations again with the release bars
# (nothing open), after a finished `make signoff` whose records they compare
# against. Each writes a folder of its own, so that the recorded reports of
# the sign-off run stay as they are.
RELEASE_VERDICTS := $(CHECKS)/release_verdicts.txt
.PHONY: release
release:
	@mkdir -p $(CHECKS) && rm -f $(RELEASE_VERDICTS)
	@$(CHECK_STEP) release_bfc_part $(RELEASE_VERDICTS) -- \
	  signoff run signoff/bfc_part.toml --release -j 4 --out build/signoff/release_bfc_part & \
	  $(CHECK_STEP) release_bfc_top $(RELEASE_VERDICTS) -- \
	  signoff run signoff/bfc_top.toml --release -j 4 --out build/signoff/release_bfc_top & \
	  $(CHECK_STEP) release_bfc_top_eco $(RELEASE_VERDICTS) -- \
	  signoff run signoff/bfc_top_eco.toml --release -j 4 --out build/signoff/release_bfc_top_eco & \
	  wait
	@scripts/checks/summary.sh $(RELEASE_VERDICTS)

# The own checks of a sign-off run, into its verdicts
.PHONY: signoff-checks signoff-eco
signoff-checks:
	$(call check_steps,$(SIGNOFF_VERDICTS))

# The ECO revision of a sign-off run, after the own checks, and the cell-DTX
# power record of both revisions
signoff-eco: signoff-checks
	@$(CHECK_STEP) eco-layout $(SIGNOFF_VERDICTS) -- $(MAKE) --no-print-directory eco-design eco-layout eco-frozen
	@$(CHECK_STEP) signoff_bfc_top_eco $(SIGNOFF_VERDICTS) -- \
	  signoff run signoff/bfc_top_eco.toml --record -j 4 --out build/signoff/bfc_top_eco
	@$(CHECK_STEP) eco_compare $(SIGNOFF_VERDICTS) -- \
	  $(OPENROAD_PYTHON) scripts/checks/eco_compare.py --list $(CHECKS)/eco_rerouted.txt
	@$(CHECK_STEP) dtx_power $(SIGNOFF_VERDICTS) -- $(MAKE) --no-print-directory dtx-power
