# CONTINUOUS INTEGRATION
# make ci runs the steps below, several at a time, each with its output in
# build/ci/logs/STEP.log, and ends with a table of verdicts and times. A step
# whose prerequisite failed does not run and counts as failed. make ci-clean
# first for a run from synthesis on, and make ci CI_STEPS=STEP for one step
# and those it needs.

CI_BUILD   ?= build/ci
CI_JOBS    ?= 4
CI_THREADS ?= 4

# The function run is the longest step. On a CI machine, which runs nothing
# else, it takes 8 threads.
CI_FUNCTION_THREADS ?= $(if $(CI),8,$(CI_THREADS))

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_BENCH_CHECKS    := lock,design,bench
CI_LAYOUT_MODES    := func shift

CI_ALL_STEPS := function bench_sce_lane bench_sce_mac \
	synth_sce_lane place_sce_lane layout_sce_lane equiv_sce_lane early_sce_lane floorplan_sce_lane \
	synth_sce_mac early_sce_mac synth_sce_top early_sce_top model benches bench_1250
CI_STEPS ?= $(CI_ALL_STEPS)

# Every step's make runs with these
CI_SETTINGS = SYNTH_BUILD=$(CI_BUILD)/synth SYNTH_STAGES=1 SYNTH_THREADS=$(CI_THREADS) \
	LAYOUT_BUILD=$(CI_BUILD)/layout LAYOUT_THREADS=$(CI_THREADS) \
	LAYOUT_NETLIST_sce_lane=$(CI_BUILD)/synth/sce_lane/synth.v \
	EQUIV_BUILD=$(CI_BUILD) EQUIV_THREADS=$(CI_THREADS)

# SIGN-OFF RUNS
# $(1) configuration, $(2) options, $(3) output folder in CI_BUILD, $(4)
# threads. Exit 0 alone is not enough: the last line must give a verdict of
# PARTIAL or better.
ci_signoff = signoff run $(1) $(2) -j $(4) --out $(CI_BUILD)/$(3) > $(CI_BUILD)/logs/$(3).verdict 2>&1; code=$$?; \
	cat $(CI_BUILD)/logs/$(3).verdict; \
	test $$code -eq 0 && tail -n 1 $(CI_BUILD)/logs/$(3).verdict | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

CI_STEP_function      = $(call ci_signoff,signoff/sce_top.toml,--only $(CI_FUNCTION_CHECKS),function,$(CI_FUNCTION_THREADS))
CI_STEP_bench_sce_lane = $(call ci_signoff,signoff/sce_lane.toml,--only $(CI_BENCH_CHECKS),sce_lane,$(CI_THREADS))
CI_STEP_bench_sce_mac  = $(call ci_signoff,signoff/sce_mac.toml,--only $(CI_BENCH_CHECKS),sce_mac,$(CI_THREADS))

# LANE LAYOUT
# The check reads the placed DEF and each mode's SDC in a fresh session of
# the layout tool; the layout itself is checked once, with the first mode.
CI_STEP_synth_sce_lane = $(MAKE) synth-sce_lane
CI_STEP_place_sce_lane = $(MAKE) sce_lane-place
CI_STEP_layout_sce_lane = failed=0; layout=1; \
	for mode in $(CI_LAYOUT_MODES); do \
	  CI_CHECK_MODE=$$mode CI_CHECK_SDC=$(abspath constraints)/sce_lane_$$mode.sdc CI_CHECK_LAYOUT=$$layout \
	    $(call layout_run,sce_lane,scripts/ci_layout.tcl,ci_layout_$$mode) || failed=1; \
	  layout=0; \
	done; \
	test $$failed -eq 0
CI_STEP_equiv_sce_lane = $(MAKE) equiv-sce_lane
CI_STEP_early_sce_lane = $(call ci_signoff,signoff/sce_lane.toml,--early $(call layout_dir,sce_lane)/3_place.def,early_sce_lane,$(CI_THREADS))
CI_STEP_floorplan_sce_lane = $(MAKE) sce_lane-check

# LEVELS THAT CI DOES NOT PLACE
CI_STEP_synth_sce_mac = $(MAKE) synth-sce_mac
CI_STEP_early_sce_mac = $(call ci_signoff,signoff/sce_mac.toml,--early $(CI_BUILD)/synth/sce_mac/synth.v,early_sce_mac,$(CI_THREADS))
CI_STEP_synth_sce_top = $(MAKE) synth-sce_top
CI_STEP_early_sce_top = $(call ci_signoff,signoff/sce_top.toml,--early $(CI_BUILD)/synth/sce_top/synth.v,early_sce_top,$(CI_THREADS))

CI_STEP_model = $(MAKE) model-test

# OWN BENCHES
# The checks bound into the lanes and the array, and the array's own bench, which
# sign-off's bench check does not compile
CI_STEP_benches = $(MAKE) bench BENCH_BUILD=$(CI_BUILD)/bench && \
	$(MAKE) mac-bench MAC_BENCH_BUILD=$(CI_BUILD)/mac_bench

# THE 1,250 MHZ GRADE
# Its RTL and the parity change's patched bench in their usual folders, sign-off's
# bench check on the grade's top, then every run of the patched bench with the
# checks bound into the lanes
CI_STEP_bench_1250 = $(MAKE) grade-rtl eco-tb && \
	{ $(call ci_signoff,signoff/sce_top_1250.toml,--only $(CI_BENCH_CHECKS),bench_1250,$(CI_THREADS)); } && \
	$(MAKE) bench-1250 GRADE_BENCH_BUILD=$(CI_BUILD)/bench_1250_own

# ORDER
ci-place_sce_lane: ci-synth_sce_lane
ci-layout_sce_lane ci-equiv_sce_lane ci-early_sce_lane ci-floorplan_sce_lane: ci-place_sce_lane
ci-early_sce_mac: ci-synth_sce_mac
ci-early_sce_top: ci-synth_sce_top

# STEPS
# $(1) step. Outside make ci the build folders would be the team's own, so a
# step refuses to run there.
define ci_step
test -n "$(CI_RUN)" || { echo "ci-$(1) runs under make ci"; exit 1; }; \
start=$$(date +%s); \
{ $(CI_STEP_$(1)); } > $(CI_BUILD)/logs/$(1).log 2>&1 < /dev/null; code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$code -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
echo "$$verdict $$seconds" > $(CI_BUILD)/steps/$(1); \
printf '%-20s %-5s %5d s\n' $(1) $$verdict $$seconds; \
if [ $$code -ne 0 ]; then tail -n 30 $(CI_BUILD)/logs/$(1).log | sed 's/^/    /'; fi; \
exit $$code
endef

CI_TARGETS := $(addprefix ci-,$(CI_ALL_STEPS))

.PHONY: ci ci-clean $(CI_TARGETS)

$(CI_TARGETS): ci-%:
	@$(call ci_step,$*)

ci:
	@rm -rf $(CI_BUILD)/steps $(CI_BUILD)/logs $(CI_BUILD)/summary.txt
	@mkdir -p $(CI_BUILD)/steps $(CI_BUILD)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) CI_RUN=1 $(CI_SETTINGS) $(addprefix ci-,$(CI_STEPS)); \
	seconds=$$(( $$(date +%s) - start )); \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_BUILD)/steps/$$step ]; then echo "$$step $$(cat $(CI_BUILD)/steps/$$step)"; \
	  else echo "$$step not_run -"; fi; \
	done > $(CI_BUILD)/summary.txt; \
	echo; printf '%-20s %-8s %7s\n' step verdict seconds; \
	while read step verdict time; do printf '%-20s %-8s %7s\n' $$step $$verdict $$time; done < $(CI_BUILD)/summary.txt; \
	passed=$$(awk '$$2 == "pass"' $(CI_BUILD)/summary.txt | wc -l); \
	failed=$$(awk '$$2 != "pass"' $(CI_BUILD)/summary.txt | wc -l); \
	echo "$$seconds s in all, $(CI_JOBS) steps at a time"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-clean:
	rm -rf $(CI_BUILD)
