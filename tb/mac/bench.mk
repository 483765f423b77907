# MULTIPLY ARRAY TESTBENCH
# Drives the array's own ports, so that a weights block can still be on its way in when
# its bank's compute phase begins, which the top never does.

MAC_BENCH_BUILD  ?= build/mac_bench
MAC_BENCH_BINARY := $(MAC_BENCH_BUILD)/obj/Vsce_mac_tb

MAC_BENCH_RUNS := mac_seed1 mac_seed2 mac_seed3

BENCH_ARGS_mac_seed1 := +seed=1
BENCH_ARGS_mac_seed2 := +seed=2
BENCH_ARGS_mac_seed3 := +seed=3

MAC_BENCH_SOURCES := tb/mac/sce_mac_tb.f $(wildcard rtl/lib/*.sv rtl/mac/*.sv tb/mac/*.sv) \
  tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: mac-bench mac-bench-build

$(MAC_BENCH_BUILD):
	mkdir -p $@

$(MAC_BENCH_BINARY): $(MAC_BENCH_SOURCES) | $(MAC_BENCH_BUILD)
	$(call bench_compile,sce_mac_tb,tb/mac/sce_mac_tb.f,$(MAC_BENCH_BUILD))

mac-bench-build: $(MAC_BENCH_BINARY)

mac-bench: mac-bench-build
	@$(call bench_loop,$(MAC_BENCH_BINARY),+verilator+quiet +period_ns=$(BENCH_PERIOD),$(MAC_BENCH_RUNS),$(MAC_BENCH_BUILD))
