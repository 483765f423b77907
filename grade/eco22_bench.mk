# RELEASE 2.2 BENCH
# The parity change's bench with one more patch: the register test as the
# specification now reads it, and the runs of the mended clear and the parity
# stop. Their cases are generated beside the patched bench, from the parity
# change's model.
GRADE_R22_TB_PATCH := grade/eco22_tb.patch
GRADE_R22_TB       := $(GRADE_R22)/tb
GRADE_R22_CASES    := $(GRADE_R22)/tests/cases

.PHONY: grade-r22-tb
grade-r22-tb: $(GRADE_R22_TB)/.patched

$(GRADE_R22_TB)/.patched: $(GRADE_R22_TB_PATCH) $(ECO_TB)/.patched
	rm -rf $(GRADE_R22_TB) $(GRADE_R22)/model $(GRADE_R22)/tests
	mkdir -p $(GRADE_R22)/model $(GRADE_R22_CASES)
	cp -r $(ECO_TB) $(GRADE_R22_TB)
	rm -f $@
	cp $(ECO_BUILD)/model/*.py $(GRADE_R22)/model/
	cp $(ECO_CASES)/generate.py $(ECO_CASES)/generate_parity.py $(GRADE_R22_CASES)/
	patch -p1 -d $(GRADE_R22) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(GRADE_R22_TB_PATCH) \
	  || { rm -rf $(GRADE_R22_TB); echo "$(GRADE_R22_TB_PATCH) does not apply to the parity change's bench in $(ECO_TB)"; exit 1; }
	python3 $(GRADE_R22_CASES)/generate_parity.py $(GRADE_R22_CASES)
	python3 $(GRADE_R22_CASES)/generate_stop.py $(GRADE_R22_CASES)
	touch $@

# RUNS
# An event that meets a STATUS clear, for DONE and for PARITY, then the parity
# stop and its four ways out
GRADE_R22_CLEAR_RUNS := clear_done clear_parity
GRADE_R22_STOP_RUNS  := stop_status stop_ctrl stop_core_reset stop_axi_reset
GRADE_R22_BENCH_RUNS := $(ECO_BENCH_RUNS) $(GRADE_R22_CLEAR_RUNS) $(GRADE_R22_STOP_RUNS)

BENCH_ARGS_clear_done      := +test=clear_done +cases=$(GRADE_R22_CASES) +sram_fill=7
BENCH_ARGS_clear_parity    := +test=clear_parity +cases=$(GRADE_R22_CASES) +sram_fill=7
BENCH_ARGS_stop_status     := +test=stop_status +cases=$(GRADE_R22_CASES) +sram_fill=7
BENCH_ARGS_stop_ctrl       := +test=stop_ctrl +cases=$(GRADE_R22_CASES) +sram_fill=7
BENCH_ARGS_stop_core_reset := +test=stop_core_reset +cases=$(GRADE_R22_CASES) +sram_fill=7
BENCH_ARGS_stop_axi_reset  := +test=stop_axi_reset +cases=$(GRADE_R22_CASES) +sram_fill=7

# BUILDS
# One bench on release 2.2's RTL and one on release 2.1's
GRADE_R22_BENCH     := $(GRADE_R22)/bench
GRADE_R22_BENCH_R21 := $(GRADE_R22)/bench_r21

# $(1) RTL folder, $(2) bench folder, $(3) further sed expressions on the file list
define r22_bench_build
	mkdir -p $(2)
	sed -e 's#^-y rtl/#-y $(1)/#' -e 's#^tb/#$(GRADE_R22_TB)/#' $(3) $(GRADE_R22_TB)/sce_tb.f > $(2)/sce_tb.f
	echo +incdir+$(GRADE_R22_TB) >> $(2)/sce_tb.f
	$(call bench_compile,sce_tb,$(2)/sce_tb.f,$(2))
endef

$(GRADE_R22_BENCH)/obj/Vsce_tb: $(GRADE_R22_TB)/.patched $(GRADE_R22_RTL)/.patched
	$(call r22_bench_build,$(GRADE_R22_RTL),$(GRADE_R22_BENCH))

$(GRADE_R22_BENCH_R21)/obj/Vsce_tb: $(GRADE_R22_TB)/.patched $(GRADE_RTL)/.patched
	$(call r22_bench_build,$(GRADE_RTL),$(GRADE_R22_BENCH_R21))

# BENCH RUNS
# Every run on release 2.2's RTL, at the period of the grade's bench
.PHONY: bench-r22 bench-r22-on-r21
bench-r22: $(GRADE_R22_BENCH)/obj/Vsce_tb
	@$(call bench_loop,$<,+verilator+quiet +period_ns=$(BENCH_PERIOD),$(GRADE_R22_BENCH_RUNS),$(GRADE_R22_BENCH))

# Release 2.1 clears at both edges, so each clear run must fail there, and only
# on an event at a clear's first edge. The first failure of each run is shown.
bench-r22-on-r21: $(GRADE_R22_BENCH_R21)/obj/Vsce_tb
	@mkdir -p $(GRADE_R22_BENCH_R21)/logs; failed=0; \
	for entry in $(foreach run,$(GRADE_R22_CLEAR_RUNS),"$(run) $(BENCH_ARGS_$(run))"); do \
	  set -- $$entry; run=$$1; shift; \
	  log=$(GRADE_R22_BENCH_R21)/logs/$$run.log; \
	  $< +verilator+quiet +period_ns=$(BENCH_PERIOD) $$* > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  reasons=$$(grep 'BENCH FAIL' $$log | grep -v ': [0-9]* errors$$'); \
	  other=$$(printf '%s\n' "$$reasons" | grep -v 'at the first clk edge' | grep -v '^$$' | head -1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "$$run: passes on release 2.1, so no event at a clear's first edge was seen lost"; \
	  elif [ -z "$$reasons" ] || [ -n "$$other" ]; then \
	    failed=$$((failed + 1)); echo "$$run: fails on release 2.1 for another reason: $${other:-$$last}"; \
	  else \
	    echo "$$run: fails on release 2.1 as expected: $$(printf '%s\n' "$$reasons" | head -1 | sed 's/^BENCH FAIL //')"; \
	  fi; \
	done; \
	echo "$$(( $(words $(GRADE_R22_CLEAR_RUNS)) - failed )) of $(words $(GRADE_R22_CLEAR_RUNS)) clear runs fail on release 2.1 as expected"; \
	test $$failed -eq 0

# SIGN-OFF'S CHAIN
# Sign-off runs the bench at most twelve times, without the checks bound into
# the lanes, so one run chains the parity run with the six above. It must pass
# on release 2.2's RTL and fail on release 2.1's.
BENCH_ARGS_release22 := +test=release22 +cases=$(GRADE_R22_CASES) +sram_fill=7
GRADE_R22_CHAIN      := $(GRADE_R22)/chain

$(GRADE_R22_CHAIN)/r22/obj/Vsce_tb: $(GRADE_R22_TB)/.patched $(GRADE_R22_RTL)/.patched
	$(call r22_bench_build,$(GRADE_R22_RTL),$(GRADE_R22_CHAIN)/r22,-e '/_checks\.sv$$/d')

$(GRADE_R22_CHAIN)/r21/obj/Vsce_tb: $(GRADE_R22_TB)/.patched $(GRADE_RTL)/.patched
	$(call r22_bench_build,$(GRADE_RTL),$(GRADE_R22_CHAIN)/r21,-e '/_checks\.sv$$/d')

.PHONY: bench-r22-chain
bench-r22-chain: $(GRADE_R22_CHAIN)/r22/obj/Vsce_tb $(GRADE_R22_CHAIN)/r21/obj/Vsce_tb
	@$(GRADE_R22_CHAIN)/r22/obj/Vsce_tb +verilator+quiet +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS_release22) \
	  > $(GRADE_R22_CHAIN)/r22.log 2>&1; \
	if [ "$$(grep -v '^- ' $(GRADE_R22_CHAIN)/r22.log | tail -1)" = "BENCH PASS" ]; then echo "PASS chain on release 2.2"; \
	else grep -m3 'BENCH FAIL' $(GRADE_R22_CHAIN)/r22.log; echo "FAIL chain on release 2.2"; exit 1; fi
	@$(GRADE_R22_CHAIN)/r21/obj/Vsce_tb +verilator+quiet +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS_release22) \
	  > $(GRADE_R22_CHAIN)/r21.log 2>&1; \
	if grep -q 'at the first clk edge' $(GRADE_R22_CHAIN)/r21.log; then \
	  echo "PASS chain selftest: fails on release 2.1, $$(grep -m1 'at the first clk edge' $(GRADE_R22_CHAIN)/r21.log)"; \
	else tail -3 $(GRADE_R22_CHAIN)/r21.log; echo "FAIL chain selftest: no event at a clear's first edge was seen lost on release 2.1"; exit 1; fi
