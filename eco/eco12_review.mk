# RELEASE 1.2 REVIEW RUNS
# Runs on release 1.2's bench that settle the event edges and load channel cases of
# register map revision 1.1: PARITY's edge by kind of read, OVERFLOW, ORDER and HEADER
# at a clear's first and second edge, a header held through the stop at a core reset,
# the stop's one-cycle gap and a header in the cycle after ENABLE falls. They are built
# in a folder of their own, so that release 1.2's bench stays as signed off.
R12_REVIEW_PATCH := eco/r12_review_tb.patch
R12_REVIEW       := $(R12)/review
R12_REVIEW_TB    := $(R12_REVIEW)/tb
R12_REVIEW_CASES := $(R12_REVIEW)/tests/cases

.PHONY: r12-review-tb
r12-review-tb: $(R12_REVIEW_TB)/.patched

$(R12_REVIEW_TB)/.patched: $(R12_REVIEW_PATCH) $(R12_TB)/.patched
	rm -rf $(R12_REVIEW_TB) $(R12_REVIEW)/model $(R12_REVIEW)/tests
	mkdir -p $(R12_REVIEW_CASES)
	cp -r $(R12_TB) $(R12_REVIEW_TB)
	rm -f $@
	cp -r $(R12)/model $(R12_REVIEW)/model
	cp $(R12_CASES)/*.py $(R12_REVIEW_CASES)/
	patch -p1 -d $(R12_REVIEW) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(R12_REVIEW_PATCH) \
	  || { rm -rf $(R12_REVIEW_TB); echo "$(R12_REVIEW_PATCH) does not apply to release 1.2's bench in $(R12_TB)"; exit 1; }
	python3 $(R12_REVIEW_CASES)/generate_review.py $(R12_REVIEW_CASES)
	touch $@

# RUNS
R12_REVIEW_CLEAR_RUNS := clear_overflow clear_order clear_header
R12_REVIEW_RUNS       := parity_edges $(R12_REVIEW_CLEAR_RUNS) stop_held_reset stop_gap enable_edge

$(foreach run,$(R12_REVIEW_RUNS),\
  $(eval bench-r12-review bench-r12-review-on-r11: private BENCH_ARGS_$(run) = +test=$(run) +cases=$(R12_REVIEW_CASES) +sram_fill=7))

# BUILDS
R12_REVIEW_BENCH     := $(R12_REVIEW)/bench
R12_REVIEW_BENCH_R11 := $(R12_REVIEW)/bench_r11

$(R12_REVIEW_BENCH)/obj/Vsce_tb: $(R12_REVIEW_TB)/.patched $(R12_RTL)/.patched
	$(call release_bench_build,$(R12_RTL),$(R12_REVIEW_BENCH),$(R12_REVIEW_TB))

$(R12_REVIEW_BENCH_R11)/obj/Vsce_tb: $(R12_REVIEW_TB)/.patched $(ECO_RTL)/.patched
	$(call release_bench_build,$(ECO_RTL),$(R12_REVIEW_BENCH_R11),$(R12_REVIEW_TB))

# Every review run on release 1.2's RTL, and the clear runs on release 1.1's, where
# each must lose its event at a clear's first edge and fail for nothing else
.PHONY: bench-r12-review bench-r12-review-on-r11
bench-r12-review: $(R12_REVIEW_BENCH)/obj/Vsce_tb
	@$(call bench_loop,$<,+verilator+quiet +period_ns=$(BENCH_PERIOD),$(R12_REVIEW_RUNS),$(R12_REVIEW_BENCH))

bench-r12-review-on-r11: $(R12_REVIEW_BENCH_R11)/obj/Vsce_tb
	@$(call clear_runs_on_older,$<,$(R12_REVIEW_CLEAR_RUNS),$(R12_REVIEW_BENCH_R11),1.1)
