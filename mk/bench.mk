# Testbench with the bound gate-closing check, included from the Makefile

BENCH_THREADS ?= 2
BENCH_RTL := $(sort $(wildcard rtl/models/*.sv rtl/common/*.sv rtl/top/*.sv rtl/part/*.sv))
BENCH_TB := tb/bfc_tb.sv tb/gate_close_check.sv
BENCH_DEPS := $(BENCH_RTL) $(BENCH_TB) tb/bfc_tb_tests.svh
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Itb \
  --top-module bfc_tb -j $(BENCH_THREADS) -o bench

.PHONY: bench

# Bench
build/tb-dev/obj/bench: $(BENCH_DEPS)
	mkdir -p build/tb-dev
	$(VERILATOR_BENCH) --Mdir build/tb-dev/obj $(BENCH_RTL) $(BENCH_TB)

bench: build/tb-dev/obj/bench
	python3 tb/run_bench.py --bench $< --logs build/tb-dev --jobs $(BENCH_THREADS)
