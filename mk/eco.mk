# ECO revision's sources and bench, built from a patched copy, included from the Makefile

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMP := python3 scripts/stamp.py
ECO_COPIED = $(shell find rtl tb tests -type f ! -name '*.pyc')
ECO_PATCHES = $(wildcard eco/tb.patch)

.PHONY: eco-src eco-bench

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

# Bench
# Built and run inside the copy, so the patched tb/ and tests/ and the copy's
# list of runs are the ones used.
eco-bench: eco-src
	@$(ECO_STAMP) $(ECO)/eco-bench.stamp --in $(ECO)/eco-src.stamp --text "$(VERILATOR_BENCH) $(BENCH_TB)" \
	  --out $(ECO)/obj/bench -- bash -c 'cd $(ECO_SRC) && $(VERILATOR_BENCH) --Mdir $(CURDIR)/$(ECO)/obj \
	  rtl/models/*.sv rtl/common/*.sv rtl/top/*.sv rtl/part/*.sv $(BENCH_TB)'
	cd $(ECO_SRC) && python3 tb/run_bench.py --bench $(CURDIR)/$(ECO)/obj/bench --logs $(CURDIR)/$(ECO)/logs \
	  --jobs $(BENCH_THREADS)
