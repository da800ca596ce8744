# Implementation flow of bfc_part and bfc_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Placement, the tree and global route repeat exactly only at a fixed
# thread count, so those stages run at the counts that built the signed-off
# databases (runs 09 and 13 for the partition, run 15 on for the top),
# whatever NUM_CORES says. Detailed routing differs between runs even so
# (run 22).
PART_THREADS := 8
TOP_PLACE_THREADS := 8
TOP_ROUTE_THREADS := 12
WORK ?= build/flow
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

include mk/part.mk mk/top.mk
-include mk/checks.mk mk/bench.mk mk/handoff.mk mk/eco.mk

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
