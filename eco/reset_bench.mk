# SHORT CORE RESETS
# A core reset of one or two clk cycles while the lanes search, then a tile checked
# against the model. The runs are one more patch on a release's bench, built in a folder
# of their own so that the release's bench stays as signed off. A short reset shows
# mainly as an RTL assertion that looks back across it, so the runs go to the simulator,
# which reports every failed assertion and runs on to the bench's own verdict. Verilator
# stops at the first one.
RESET_TB_PATCH := eco/reset_tb.patch
RESET_NEW_RUNS := short_reset_1 short_reset_2
RESET_RUNS     ?= $(RESET_NEW_RUNS)
RESET_ARGS     ?=

# $(1) folder of the copy, $(2) release folder that holds the patched tb/, model/ and
# tests/cases/
define reset_bench_copy
	rm -rf $(1)/tb $(1)/model $(1)/tests
	mkdir -p $(1)/tests/cases
	cp -r $(2)/tb $(1)/tb
	rm -f $(1)/tb/.patched
	cp -r $(2)/model $(1)/model
	cp $(2)/tests/cases/*.py $(1)/tests/cases/
	patch -p1 -d $(1) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(RESET_TB_PATCH) \
	  || { rm -rf $(1)/tb; echo "$(RESET_TB_PATCH) does not apply to the bench in $(2)/tb"; exit 1; }
	python3 $(1)/tests/cases/generate_reset.py $(1)/tests/cases
	touch $(1)/tb/.patched
endef

# $(1) RTL folder, $(2) folder of the patched bench, $(3) file list
reset_file_list = mkdir -p $(dir $(3)) && \
	sed -e 's\#^-y rtl/\#-y $(1)/\#' -e 's\#^tb/\#$(2)/tb/\#' $(2)/tb/sce_tb.f > $(3) && \
	echo +incdir+$(2)/tb >> $(3)

# Plusargs of run $(1) with the cases in $(2): the new runs read their own cases, and any
# other run of the bench keeps its usual arguments
reset_run_args = $(if $(filter $(1),$(RESET_NEW_RUNS)),+test=$(1) +cases=$(2) +sram_fill=7,$(BENCH_ARGS_$(1)))

# $(1) RTL folder, $(2) folder of the patched bench, $(3) run folder for the file list and
# logs. A run passes when the simulator exits 0 and the bench's last line is BENCH PASS.
# Under a failing run each assertion that failed is listed once, with its count and the
# clk edge of its first failure.
define reset_runs
	@$(call reset_file_list,$(1),$(2),$(3)/sce_tb.f)
	@echo "RTL $(1)"; failed=0; \
	for entry in $(foreach run,$(RESET_RUNS),"$(run) $(call reset_run_args,$(run),$(2)/tests/cases)"); do \
	  set -- $$entry; run=$$1; shift; \
	  log=$(3)/$$run.log; start=$$(date +%s.%N); \
	  $(call release_sim_run,$(3)/sce_tb.f,$$* $(RESET_ARGS) +period_ns=$(BENCH_PERIOD),$$log); code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  $(call sim_failed_assertions,$$log) > $(3)/$$run.assertions; \
	  assertions=$$(wc -l < $(3)/$$run.assertions); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-16s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-16s FAIL  %6.2f s  %d failed assertions, %s\n' $$run $$seconds $$assertions \
	      "$$(grep -m1 'BENCH FAIL' $$log || echo "last line: $$last")"; \
	    awk -v period=$(BENCH_PERIOD) '{ n = split($$1, part, "/"); name = part[n]; \
	      if (!(name in count)) { order[++names] = name; \
	        first[name] = sprintf("first at edge %d (%d ps) in %s", int($$2 / (period * 1000)) + 1, $$2, $$3) } \
	      count[name]++ } \
	      END { for (i = 1; i <= names; i++) printf "  %-24s %3d, %s\n", order[i], count[order[i]], first[order[i]] }' \
	      $(3)/$$run.assertions; \
	  fi; \
	done; \
	echo "$$(( $(words $(RESET_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
endef

# RELEASE 1.2
# RESET_R12_RTL points the runs at another RTL folder, RESET_R12_OUT keeps their logs apart.
RESET_R12     := $(R12)/reset
RESET_R12_RTL ?= $(R12_RTL)
RESET_R12_OUT ?= $(RESET_R12)/runs

.PHONY: bench-reset bench-reset-1250

$(RESET_R12)/tb/.patched: $(RESET_TB_PATCH) $(R12_TB)/.patched
	$(call reset_bench_copy,$(RESET_R12),$(R12))

bench-reset: $(RESET_R12)/tb/.patched $(R12_RTL)/.patched
	$(call reset_runs,$(RESET_R12_RTL),$(RESET_R12),$(RESET_R12_OUT))

# 1,250 MHZ GRADE
# Release 2.2's bench takes the same patch, on the grade's release RTL
RESET_R22     := $(GRADE_R22)/reset
RESET_R22_RTL ?= $(GRADE_R22_RTL)
RESET_R22_OUT ?= $(RESET_R22)/runs

$(RESET_R22)/tb/.patched: $(RESET_TB_PATCH) $(GRADE_R22_TB)/.patched
	$(call reset_bench_copy,$(RESET_R22),$(GRADE_R22))

bench-reset-1250: $(RESET_R22)/tb/.patched $(GRADE_R22_RTL)/.patched
	$(call reset_runs,$(RESET_R22_RTL),$(RESET_R22),$(RESET_R22_OUT))
