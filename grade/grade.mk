# THE 1,250 MHZ GRADE
# The grade's RTL is a copy of rtl/ with the parity change and the grade's own
# changes applied as patches. Fuzz is refused, so a fix to rtl/ reaches the
# grade unchanged or stops here where a hunk no longer matches.
GRADE_BUILD   ?= build/g1250
GRADE_RTL     := $(GRADE_BUILD)/rtl
GRADE_PATCHES := eco/parity.patch grade/rtl_1250.patch grade/rtl_power.patch

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)/.patched

$(GRADE_RTL)/.patched: $(GRADE_PATCHES) $(ECO_RTL_FILES)
	$(call patched_rtl,$(GRADE_BUILD),$(GRADE_PATCHES))

ifeq ($(GRADE),1250)
$(sort $(SYNTH_RTL_sce_lane) $(SYNTH_RTL_sce_mac) $(SYNTH_RTL_sce_top)): $(GRADE_RTL)/.patched ;
endif

# FIRST READ
# Release 1.1's routed levels under the grade's constraints, by path class
# (runs/grade-1250-read.rst). Sign-off times each level; its netlists and
# parasitics are then read again for every failing endpoint.
GRADE_READ := build/read
GRADE_READ_VARS_sce_lane := -D layout=build/eco/scan/sce_lane
GRADE_READ_VARS_sce_mac  := -D layout=build/sce_mac
GRADE_READ_VARS_sce_top  := -D layout=build/eco/scan/sce_top -D lane=build/eco/scan/sce_lane \
	-D array=build/sce_mac -D lane_report=build/signoff/sce_lane_eco/report.json
GRADE_READ_LIBS_sce_top_SS := build/eco/scan/sce_lane/abstract/sce_lane_slow.lib build/sce_mac/abstract/sce_mac_slow.lib
GRADE_READ_LIBS_sce_top_FF := build/eco/scan/sce_lane/abstract/sce_lane_fast.lib build/sce_mac/abstract/sce_mac_fast.lib

# $(1) level, $(2) short name
define GRADE_READ_LEVEL
	signoff run signoff/$(1)_1250.toml --only slack -j $(SIGNOFF_THREADS) -D synth=build/$(1)/1_2_yosys.v \
	  $(GRADE_READ_VARS_$(1)) --out $(GRADE_READ)/$(2) > $(GRADE_READ)/$(2).log 2>&1; tail -n 1 $(GRADE_READ)/$(2).log
	$(foreach corner,SS FF,PATHS_NETLIST=$(GRADE_READ)/$(2)/layout/final.v PATHS_SPEF=$(GRADE_READ)/$(2)/parasitics/$(corner).spef \
	  PATHS_SDC=constraints/$(1)_1250_func.sdc PATHS_CORNER=$(corner) PATHS_TOP=$(1) PATHS_LIBS="$(GRADE_READ_LIBS_$(1)_$(corner))" \
	  PATHS_OUT=$(GRADE_READ)/paths/$(2)_$(corner).tsv $(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit \
	  scripts/timing_paths.tcl > $(GRADE_READ)/paths/$(2)_$(corner).log 2>&1 || { tail -n 3 $(GRADE_READ)/paths/$(2)_$(corner).log; exit 1; }
	)
	python3 scripts/timing_classes.py $(1) $(GRADE_READ)/paths/$(2)_SS.tsv $(GRADE_READ)/paths/$(2)_FF.tsv \
	  | tee $(GRADE_READ)/paths/$(2)_classes.txt
endef

.PHONY: grade-read
grade-read: layout-final eco
	mkdir -p $(GRADE_READ)/paths
	$(call GRADE_READ_LEVEL,sce_lane,lane)
	$(call GRADE_READ_LEVEL,sce_mac,mac)
	$(call GRADE_READ_LEVEL,sce_top,top)

# PROJECT CHECKS
# The checks of the 1,125 MHz design on release 2.2: release 2.1's partitions
# and the changed top, with their limits and sign-off runs. Scan shift and
# coverage, the four-state reset check on release 2.2's RTL, the layout
# targets, the summed IR drop and flat timing. Then the pins against release
# 1.1, the port trace of release 2.1 against 2.0 and of 2.2 against 2.1, the
# equivalence of the power change against release 2.0, the test enable of every
# SRAM gate, the record of the change in metal and release 2.2's bench runs.
GRADE_CHECKS := $(GRADE_BUILD)/checks
GRADE_CHECK_SETTINGS = CHECK_BUILD=$(GRADE_CHECKS) CHECK_LAYOUT_BUILD=$(GRADE_BUILD) \
	CHECK_SYNTH_BUILD=$(GRADE_R22_SYNTH) CHECK_SCAN_EXCLUSIONS=tests/scan/scan_exclusions_1250.txt \
	CHECK_RESET_LIST=$(GRADE_CHECKS)/reset_tb.f CHECK_FLAT_SETTINGS=FLAT_SDC_func=constraints/sce_top_1250_func.sdc \
	$(foreach level,sce_lane sce_mac sce_top,CHECK_LIMITS_$(level)=signoff/$(level)_1250.limits.toml) \
	CHECK_SIGNOFF_sce_lane=build/signoff/sce_lane_1250 CHECK_SIGNOFF_sce_mac=build/signoff/sce_mac_1250 \
	CHECK_SIGNOFF_sce_top=build/signoff/sce_top_1250_eco CHECK_DEF_sce_top=$(GRADE_ECO22_TOP)/6_final.def \
	CHECK_SCAN_LIST_sce_top=$(GRADE_BUILD)/sce_top/reports/scan_chains.txt

.PHONY: checks-1250
checks-1250: grade-rtl grade-r22-rtl
	@mkdir -p $(GRADE_CHECKS)
	@sed -e 's#^-y rtl/#-y $(GRADE_R22_RTL)/#' tests/scan/reset_tb.f > $(GRADE_CHECKS)/reset_tb.f
	@failed=0; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECK_SETTINGS) || failed=1; \
	$(MAKE) --no-print-directory check-pins-1250 || { failed=1; echo "check-pins-1250 failed"; }; \
	$(MAKE) --no-print-directory check-trace-1250 || { failed=1; echo "check-trace-1250 failed"; }; \
	$(MAKE) --no-print-directory equiv-power-1250 || { failed=1; echo "equiv-power-1250 failed"; }; \
	$(MAKE) --no-print-directory check-test-enable-1250 || { failed=1; echo "check-test-enable-1250 failed"; }; \
	$(MAKE) --no-print-directory check-trace-r22 || { failed=1; echo "check-trace-r22 failed"; }; \
	$(MAKE) --no-print-directory bench-r22 || { failed=1; echo "bench-r22 failed"; }; \
	$(MAKE) --no-print-directory bench-r22-on-r21 || { failed=1; echo "bench-r22-on-r21 failed"; }; \
	$(MAKE) --no-print-directory bench-r22-chain || { failed=1; echo "bench-r22-chain failed"; }; \
	$(MAKE) --no-print-directory eco22-record || { failed=1; echo "eco22-record failed"; }; \
	$(MAKE) --no-print-directory check-chain-table-1250 || { failed=1; echo "check-chain-table-1250 failed"; }; \
	test $$failed -eq 0

# BUILD AND SIGN-OFF
# Every level of the grade from RTL to GDS and its views: the partitions here,
# release 2.3's top in flow/releases.mk. Then the whole sign-off of each
# configuration, one run at a time, and the project's checks on release 2.3.
GRADE_CONFIGS := sce_lane_1250 sce_mac_1250 sce_top_1250_r23

.PHONY: grade-layout signoff-1250 handoff-1250
grade-layout: grade-rtl
	$(MAKE) --no-print-directory GRADE=1250 synth layout-final

signoff-1250: grade-r23 grade-r22-tb eco-tb handoff-1250
	@failed=0; \
	for config in $(GRADE_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks-r23 || failed=1; \
	test $$failed -eq 0

handoff-1250: handoff-r23

# PINS AND OUTLINES
# The grade's abstracts and top against the 1,125 MHz line's: every pin on the
# same layer and shapes, the same outlines, and the partitions in the same
# places. The self-test moves one pin of the lane's abstract and must fail.
GRADE_PIN_REFERENCE_sce_lane := $(ECO_SCAN_LANE)/abstract/sce_lane.lef
GRADE_PIN_REFERENCE_sce_mac  := build/sce_mac/abstract/sce_mac.lef
GRADE_PIN_REFERENCE_sce_top   = $(R13_LAYOUT)/sce_top/6_final.def
GRADE_RELEASE_TOP             = $(GRADE_R23_LAYOUT)/sce_top

.PHONY: check-pins-1250
check-pins-1250: eco-scan-lane r13
	@mkdir -p $(GRADE_CHECKS)
	@sed '0,/^\( *RECT \)\([0-9.]*\)/s//\1999.0/' $(GRADE_PIN_REFERENCE_sce_lane) > $(GRADE_CHECKS)/moved_pin.lef
	@if python3 scripts/compare_pins.py --macro sce_lane --lef $(GRADE_PIN_REFERENCE_sce_lane) \
	  $(GRADE_CHECKS)/moved_pin.lef > $(GRADE_CHECKS)/pins_selftest.log 2>&1; then \
	  echo "FAIL pins selftest: a moved pin was not found"; exit 1; \
	else grep -q '^FAIL pins sce_lane' $(GRADE_CHECKS)/pins_selftest.log \
	  && echo "PASS pins selftest: a moved pin fails" || { cat $(GRADE_CHECKS)/pins_selftest.log; exit 1; }; fi
	@failed=0; \
	for level in sce_lane sce_mac; do \
	  reference=$$(case $$level in sce_lane) echo $(GRADE_PIN_REFERENCE_sce_lane);; *) echo $(GRADE_PIN_REFERENCE_sce_mac);; esac); \
	  python3 scripts/compare_pins.py --macro $$level --lef $$reference $(GRADE_BUILD)/$$level/abstract/$$level.lef || failed=1; \
	done; \
	python3 scripts/compare_pins.py --def $(GRADE_PIN_REFERENCE_sce_top) $(GRADE_RELEASE_TOP)/6_final.def || failed=1; \
	test $$failed -eq 0

# BENCH
# Every run of the parity change's patched bench, with the checks bound into the
# lanes, on the grade's RTL
.PHONY: bench-1250
bench-1250: grade-rtl eco-tb
	@$(MAKE) --no-print-directory eco-bench ECO_BENCH_RTL=$(GRADE_RTL) ECO_BENCH_BUILD=$(or $(GRADE_BENCH_BUILD),$(GRADE_BUILD)/bench)

# RELEASE 2.0
# The grade's RTL as released before the power change, the reference of the port
# trace and of the equivalence check of that change
GRADE_R20         := $(GRADE_BUILD)/r20
GRADE_R20_RTL     := $(GRADE_R20)/rtl
GRADE_R20_PATCHES := eco/parity.patch grade/rtl_1250.patch

.PHONY: grade-r20-rtl
grade-r20-rtl: $(GRADE_R20_RTL)/.patched

$(GRADE_R20_RTL)/.patched: $(GRADE_R20_PATCHES) $(ECO_RTL_FILES)
	$(call patched_rtl,$(GRADE_R20),$(GRADE_R20_PATCHES))

# PORT TRACE
# The scratchpad pins, the AXI pins and irq of every cycle of every run of the
# patched bench. The grade's RTL must equal release 2.0's, so that the power change
# moves no pin in any cycle, and the parity change's, so that the grade's own store
# path does too. The self-test compares the change's RTL with the frozen RTL, whose
# parity run ends differently, and must fail.
GRADE_TRACE := $(GRADE_BUILD)/trace

# $(1) side, $(2) RTL folder
define GRADE_TRACE_SIDE
	mkdir -p $(GRADE_TRACE)/$(1)
	sed -e 's#^-y rtl/#-y $(2)/#' -e 's#^tb/#$(ECO_TB)/#' $(ECO_TB)/sce_tb.f > $(GRADE_TRACE)/$(1)/sce_tb.f
	echo +incdir+$(ECO_TB) >> $(GRADE_TRACE)/$(1)/sce_tb.f
	echo tests/trace/port_trace.sv >> $(GRADE_TRACE)/$(1)/sce_tb.f
	$(call bench_compile,sce_tb,$(GRADE_TRACE)/$(1)/sce_tb.f,$(GRADE_TRACE)/$(1))
	$(foreach run,$(ECO_BENCH_RUNS),$(GRADE_TRACE)/$(1)/obj/Vsce_tb +verilator+quiet $(BENCH_ARGS_$(run)) \
	  +period_ns=$(BENCH_PERIOD) +trace_file=$(GRADE_TRACE)/$(1)/$(run).txt > $(GRADE_TRACE)/$(1)/$(run).log 2>&1 || true
	)
endef

# The first line that differs is named by the cycle that it holds.
# $(1) reference side, $(2) side
grade_trace_compare = failed=0; for run in $(ECO_BENCH_RUNS); do \
	  reference=$(GRADE_TRACE)/$(1)/$$run.txt; trace=$(GRADE_TRACE)/$(2)/$$run.txt; \
	  test -s $$reference && test -s $$trace || { echo "no trace of $$run"; failed=1; continue; }; \
	  cmp -s $$reference $$trace && continue; \
	  line=$$(cmp $$reference $$trace 2>&1 | awk '{print $$NF}'); \
	  echo "$$run: the pins differ from cycle $$(sed -n "$${line}p" $$reference | cut -d' ' -f1) on"; \
	  sed -n "$${line}s/^/  $(1) /p" $$reference; sed -n "$${line}s/^/  $(2) /p" $$trace; \
	  failed=1; \
	done; test $$failed -eq 0

.PHONY: check-trace-1250
check-trace-1250: grade-rtl grade-r20-rtl eco-rtl eco-tb
	$(call GRADE_TRACE_SIDE,grade,$(GRADE_RTL))
	$(call GRADE_TRACE_SIDE,r20,$(GRADE_R20_RTL))
	$(call GRADE_TRACE_SIDE,change,$(ECO_RTL))
	$(call GRADE_TRACE_SIDE,frozen,rtl)
	@if ( $(call grade_trace_compare,change,frozen) ) > $(GRADE_TRACE)/selftest.log 2>&1; then \
	  echo "FAIL port trace selftest: the frozen RTL's pins equal the change's"; exit 1; \
	else echo "PASS port trace selftest: $$(head -n 1 $(GRADE_TRACE)/selftest.log)"; fi
	@failed=0; \
	( $(call grade_trace_compare,r20,grade) ) \
	  && echo "PASS port trace: the grade's pins equal release 2.0's in every cycle of $(words $(ECO_BENCH_RUNS)) runs" \
	  || { echo "FAIL port trace against release 2.0"; failed=1; }; \
	( $(call grade_trace_compare,change,grade) ) \
	  && echo "PASS port trace: the grade's pins equal the change's in every cycle of $(words $(ECO_BENCH_RUNS)) runs" \
	  || { echo "FAIL port trace against the change"; failed=1; }; \
	test $$failed -eq 0
include grade/power.mk
include grade/test_enable.mk
include grade/eco22.mk
