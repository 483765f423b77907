# TESTBENCH
# Builds the self-checking bench in Verilator and runs it from the repository root.
# A run passes when the last line that the bench prints is BENCH PASS.

BENCH_BUILD   ?= build/bench
BENCH_PERIOD  ?= 0.889
BENCH_THREADS ?= 4
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vsce_tb

BENCH_RUNS := workload random1 random2 registers swap core_reset axi_reset edges wall sequence errors array_stall

BENCH_ARGS_workload   := +test=workload
BENCH_ARGS_random1    := +test=random +seed=1
BENCH_ARGS_random2    := +test=random +seed=2
BENCH_ARGS_registers  := +test=registers
BENCH_ARGS_swap       := +test=swap
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_axi_reset  := +test=axi_reset
BENCH_ARGS_edges      := +test=edges
BENCH_ARGS_wall       := +test=wall
BENCH_ARGS_sequence   := +test=sequence
BENCH_ARGS_errors     := +test=errors

# The stall plusarg is read by a check bound into the top, which the sign-off bench leaves out.
BENCH_ARGS_array_stall := +test=sequence +array_stall=10

BENCH_SOURCES := tb/sce_tb.f $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv)

.PHONY: bench bench-build bench-run bench-cases model-test

$(BENCH_BUILD):
	mkdir -p $@

# Compiles top $(1) from file list $(2) into $(3)/obj, with the log in $(3)/build.log
bench_compile = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(1) \
	-f $(2) -Mdir $(3)/obj --build-jobs $(BENCH_THREADS) > $(3)/build.log 2>&1 \
	|| { tail -30 $(3)/build.log; exit 1; }

$(BENCH_BINARY): $(BENCH_SOURCES) | $(BENCH_BUILD)
	$(call bench_compile,sce_tb,tb/sce_tb.f,$(BENCH_BUILD))

bench-build: $(BENCH_BINARY)

# Runs $(3) one after another, each with its BENCH_ARGS after command $(1) and the
# suffix $(2), with one log per run in $(4)/logs and a line per run with its time.
bench_loop = mkdir -p $(4)/logs; failed=0; \
	for entry in $(foreach run,$(3),"$(run) $(BENCH_ARGS_$(run))"); do \
	  set -- $$entry; run=$$1; shift; \
	  log=$(4)/logs/$$run.log; start=$$(date +%s.%N); \
	  $(1) $$* $(2) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	echo "$$(( $(words $(3)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

bench: bench-build
	@$(call bench_loop,$(BENCH_BINARY),+verilator+quiet +period_ns=$(BENCH_PERIOD),$(BENCH_RUNS),$(BENCH_BUILD))

# make bench-run RUN=swap
bench-run: bench-build
	$(BENCH_BINARY) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD)

bench-cases:
	python3 tests/cases/generate.py

model-test:
	cd model && python3 -m unittest -v test_sce_model

include tb/mac/bench.mk
