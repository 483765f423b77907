# FOUR-STATE SIMULATION
# The bench's runs in Poppy, which starts every register and memory unknown. The run
# list and plusargs come from tb/bench.mk, which must be included first.

SIM_TOOL    ?= poppy
SIM_BUILD   ?= build/bench/poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1

.PHONY: sim sim-run

sim:
	@mkdir -p $(SIM_BUILD)/logs; failed=0; \
	for entry in $(foreach run,$(BENCH_RUNS),"$(run) $(BENCH_ARGS_$(run))"); do \
	  set -- $$entry; run=$$1; shift; \
	  log=$(SIM_BUILD)/logs/$$run.log; start=$$(date +%s.%N); \
	  $(SIM_TOOL) sim -f tb/sce_tb.f --top sce_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache $$* +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# make sim-run RUN=axi_reset
sim-run:
	@mkdir -p $(SIM_BUILD)
	$(SIM_TOOL) sim -f tb/sce_tb.f --top sce_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD)
