# FOUR-STATE SIMULATION
# The bench's runs in Poppy, which starts every register and memory unknown. The run
# list and plusargs come from tb/bench.mk, which must be included first.

SIM_TOOL    ?= poppy
SIM_BUILD   ?= build/bench/poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1

.PHONY: sim sim-run

sim:
	@$(call bench_loop,$(SIM_TOOL) sim -f tb/sce_tb.f --top sce_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache,+period_ns=$(BENCH_PERIOD),$(BENCH_RUNS),$(SIM_BUILD))

# make sim-run RUN=axi_reset
sim-run:
	@mkdir -p $(SIM_BUILD)
	$(SIM_TOOL) sim -f tb/sce_tb.f --top sce_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD)

# RELEASE BENCHES
# A release's bench from its own file list. $(1) file list, $(2) plusargs, $(3) log; the
# work is kept in a cache beside the file list.
release_sim_run = $(SIM_TOOL) sim -f $(1) --top sce_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --cache $(dir $(1))cache $(2) > $(3) 2>&1

# Each failed assertion in log $(1), one a line: file:line, time in ps, scope
sim_failed_assertions = sed -n -e '/\[ProcAssertFail\]/{s/^ERROR: \([^ ]*\): .*/\1/' \
	-e 'N' -e 's/\n *Time: *\([0-9]*\) *Scope: *\(.*\)/ \1 \2/p' -e '}' $(1)
