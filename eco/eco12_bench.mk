# RELEASE 1.2 BENCH
# The parity change's bench with release 2.2's bench patch, whose text fits the
# 1,125 MHz line's bench as well: the register test at register map revision
# 1.1 and the runs of the mended clear and the parity stop. The cases are
# generated beside the patched bench, from the parity change's model.
R12_TB_PATCHES := grade/eco22_tb.patch
R12_TB         := $(R12)/tb
R12_CASES      := $(R12)/tests/cases

.PHONY: r12-tb
r12-tb: $(R12_TB)/.patched

$(R12_TB)/.patched: $(R12_TB_PATCHES) $(ECO_TB)/.patched
	rm -rf $(R12_TB) $(R12)/model $(R12)/tests
	mkdir -p $(R12)/model $(R12_CASES)
	cp -r $(ECO_TB) $(R12_TB)
	rm -f $@
	cp $(ECO_BUILD)/model/*.py $(R12)/model/
	cp $(ECO_CASES)/generate.py $(ECO_CASES)/generate_parity.py $(R12_CASES)/
	for file in $(R12_TB_PATCHES); do \
	  patch -p1 -d $(R12) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$file \
	    || { rm -rf $(R12_TB); echo "$$file does not apply to the parity change's bench in $(ECO_TB)"; exit 1; }; \
	done
	python3 $(R12_CASES)/generate_parity.py $(R12_CASES)
	python3 $(R12_CASES)/generate_stop.py $(R12_CASES)
	touch $@

# RUNS
# The grade's bench gives these runs the same names with its own cases, so their
# arguments are set for this file's targets alone.
R12_CLEAR_RUNS := clear_done clear_parity
R12_STOP_RUNS  := stop_status stop_ctrl stop_core_reset stop_axi_reset
R12_BENCH_RUNS := $(ECO_BENCH_RUNS) $(R12_CLEAR_RUNS) $(R12_STOP_RUNS)
R12_RUN_ARGS   := +cases=$(R12_CASES) +sram_fill=7

$(foreach run,$(R12_CLEAR_RUNS) $(R12_STOP_RUNS),\
  $(eval bench-r12 bench-r12-on-r11: private BENCH_ARGS_$(run) = +test=$(run) $(R12_RUN_ARGS)))

# BUILDS
# One bench on release 1.2's RTL and one on release 1.1's
R12_BENCH     := $(R12)/bench
R12_BENCH_R11 := $(R12)/bench_r11

# $(1) RTL folder, $(2) bench folder, $(3) patched testbench folder, $(4) further
# sed expressions on the file list
define release_bench_build
	mkdir -p $(2)
	sed -e 's#^-y rtl/#-y $(1)/#' -e 's#^tb/#$(3)/#' $(4) $(3)/sce_tb.f > $(2)/sce_tb.f
	echo +incdir+$(3) >> $(2)/sce_tb.f
	$(call bench_compile,sce_tb,$(2)/sce_tb.f,$(2))
endef

$(R12_BENCH)/obj/Vsce_tb: $(R12_TB)/.patched $(R12_RTL)/.patched
	$(call release_bench_build,$(R12_RTL),$(R12_BENCH),$(R12_TB))

$(R12_BENCH_R11)/obj/Vsce_tb: $(R12_TB)/.patched $(ECO_RTL)/.patched
	$(call release_bench_build,$(ECO_RTL),$(R12_BENCH_R11),$(R12_TB))

# BENCH RUNS
# Every run on release 1.2's RTL
.PHONY: bench-r12 bench-r12-on-r11
bench-r12: $(R12_BENCH)/obj/Vsce_tb
	@$(call bench_loop,$<,+verilator+quiet +period_ns=$(BENCH_PERIOD),$(R12_BENCH_RUNS),$(R12_BENCH))

# Runs $(2) with binary $(1) on the RTL of release $(4), which clears at both edges,
# with the logs in $(3)/logs. Each run must fail there, and only on an event at a
# clear's first edge. The first failure of each run is shown.
clear_runs_on_older = mkdir -p $(3)/logs; failed=0; \
	for entry in $(foreach run,$(2),"$(run) $(BENCH_ARGS_$(run))"); do \
	  set -- $$entry; run=$$1; shift; \
	  log=$(3)/logs/$$run.log; \
	  $(1) +verilator+quiet +period_ns=$(BENCH_PERIOD) $$* > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  reasons=$$(grep 'BENCH FAIL' $$log | grep -v ': [0-9]* errors$$'); \
	  other=$$(printf '%s\n' "$$reasons" | grep -v 'at the first clk edge' | grep -v '^$$' | head -1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "$$run: passes on release $(4), so no event at a clear's first edge was seen lost"; \
	  elif [ -z "$$reasons" ] || [ -n "$$other" ]; then \
	    failed=$$((failed + 1)); echo "$$run: fails on release $(4) for another reason: $${other:-$$last}"; \
	  else \
	    echo "$$run: fails on release $(4) as expected: $$(printf '%s\n' "$$reasons" | head -1 | sed 's/^BENCH FAIL //')"; \
	  fi; \
	done; \
	echo "$$(( $(words $(2)) - failed )) of $(words $(2)) clear runs fail on release $(4) as expected"; \
	test $$failed -eq 0

bench-r12-on-r11: $(R12_BENCH_R11)/obj/Vsce_tb
	@$(call clear_runs_on_older,$<,$(R12_CLEAR_RUNS),$(R12_BENCH_R11),1.1)

# SIGN-OFF'S CHAIN
# Sign-off runs the bench at most twelve times, without the checks bound into the
# lanes, and the line's bench has twelve runs already. One run chains the parity
# run with the six above; it must pass on release 1.2's RTL and fail on 1.1's.
R12_CHAIN      := $(R12)/chain
R12_CHAIN_ARGS := +test=release22 $(R12_RUN_ARGS)

$(R12_CHAIN)/r12/obj/Vsce_tb: $(R12_TB)/.patched $(R12_RTL)/.patched
	$(call release_bench_build,$(R12_RTL),$(R12_CHAIN)/r12,$(R12_TB),-e '/_checks\.sv$$/d')

$(R12_CHAIN)/r11/obj/Vsce_tb: $(R12_TB)/.patched $(ECO_RTL)/.patched
	$(call release_bench_build,$(ECO_RTL),$(R12_CHAIN)/r11,$(R12_TB),-e '/_checks\.sv$$/d')

# $(1) chain's folder, $(2) its arguments, $(3) release that must pass, $(4) release
# that must lose an event at a clear's first edge. A release's bench is in the
# subfolder named r and its digits (r12 for 1.2).
chain_check = passing=$(1)/r$(subst .,,$(3)); failing=$(1)/r$(subst .,,$(4)); \
	$$passing/obj/Vsce_tb +verilator+quiet +period_ns=$(BENCH_PERIOD) $(2) > $$passing.log 2>&1; \
	if [ "$$(grep -v '^- ' $$passing.log | tail -1)" = "BENCH PASS" ]; then echo "PASS chain on release $(3)"; \
	else grep -m3 'BENCH FAIL' $$passing.log; echo "FAIL chain on release $(3)"; exit 1; fi; \
	$$failing/obj/Vsce_tb +verilator+quiet +period_ns=$(BENCH_PERIOD) $(2) > $$failing.log 2>&1; \
	if grep -q 'at the first clk edge' $$failing.log; then \
	  echo "PASS chain selftest: fails on release $(4), $$(grep -m1 'at the first clk edge' $$failing.log)"; \
	else tail -3 $$failing.log; \
	  echo "FAIL chain selftest: no event at a clear's first edge was seen lost on release $(4)"; exit 1; fi

.PHONY: bench-r12-chain
bench-r12-chain: $(R12_CHAIN)/r12/obj/Vsce_tb $(R12_CHAIN)/r11/obj/Vsce_tb
	@$(call chain_check,$(R12_CHAIN),$(R12_CHAIN_ARGS),1.2,1.1)
