# PIN TRACE AGAINST RELEASE 1.1
# Every pin of the 13 runs of the line's locked bench on release 1.2's RTL against
# release 1.1's, by the rules of release 2.2's trace against 2.1: a difference passes
# for bit 0 of an ID read, bit 3 of a CTRL read and a cycle in which a STATUS event
# meets a clear of its bit. The self-tests change one line of a copy of release 1.1's
# registers trace, irq in one and read data bit 0 outside an ID read in the other, and
# must fail there.
R12_TRACE := $(R12)/trace

check-trace-r12: private GRADE_TRACE := $(R12_TRACE)
$(foreach run,$(ECO_BENCH_RUNS),$(eval check-trace-r12: private BENCH_ARGS_$(run) += +clear_trace))

# The copy keeps the reference's clears, so a changed line at a clear would pass and
# is reported as not named instead.
# $(1) reference side, $(2) case, $(3) shell command that gives the line to change,
# $(4) variable that holds the change as awk statements on the line
define trace_selftest
	@rm -rf $(GRADE_TRACE)/selftest/$(2) && mkdir -p $(GRADE_TRACE)/selftest/$(2)
	@cp $(GRADE_TRACE)/$(1)/registers.clears $(GRADE_TRACE)/selftest/$(2)/
	@line=$$($(3)); test -n "$$line" || { echo "FAIL pin trace selftest $(2): no line to change"; exit 1; }; \
	awk -v line=$$line 'NR == line { $($(4)) } 1' $(GRADE_TRACE)/$(1)/registers.txt > $(GRADE_TRACE)/selftest/$(2)/registers.txt; \
	log=$(GRADE_TRACE)/selftest/$(2).log; \
	if python3 scripts/compare_trace.py --clears $(GRADE_TRACE)/selftest/$(2) \
	  $(GRADE_TRACE)/$(1) $(GRADE_TRACE)/selftest/$(2) registers > $$log 2>&1; then \
	  echo "FAIL pin trace selftest $(2): a changed line passes"; exit 1; \
	elif grep -q "^registers: cycle $$((line - 1)): .*, unexplained$$" $$log && grep -q '^registers: FAIL' $$log; then \
	  echo "PASS pin trace selftest $(2): $$(grep '^registers: FAIL' $$log)"; \
	else cat $$log; echo "FAIL pin trace selftest $(2): cycle $$((line - 1)) not named"; exit 1; fi
endef

.PHONY: check-trace-r12
check-trace-r12: eco-rtl r12-rtl eco-tb
	$(call GRADE_TRACE_SIDE,r11,$(ECO_RTL))
	$(call GRADE_TRACE_SIDE,r12,$(R12_RTL))
	$(call trace_selftest,r11,irq,echo 5000,r22_flip_irq)
	$(call trace_selftest,r11,rdata,awk 'NR > 1000 && $$24 !~ /^5ce0010/ { print NR; exit }' $(R12_TRACE)/r11/registers.txt,r22_flip_rdata)
	@python3 scripts/compare_trace.py --clears $(R12_TRACE)/r12 $(R12_TRACE)/r11 $(R12_TRACE)/r12 $(ECO_BENCH_RUNS) \
	  > $(R12_TRACE)/compare.log 2>&1; code=$$?; \
	cat $(R12_TRACE)/compare.log; \
	if [ $$code -eq 0 ]; then echo "PASS pin trace: release 1.2's pins equal release 1.1's but for ID bit 0, CTRL bit 3 and events at a clear"; \
	else echo "FAIL pin trace against release 1.1"; exit 1; fi

# PIN TRACE AGAINST RELEASE 2.2
# The two lines at revision 1.1: every pin of the 19 runs of release 1.2's bench,
# with release 1.2's RTL and with the grade's release 2.2 RTL, must be equal in
# every cycle. The self-test changes irq in one line of a copy of a 2.2 trace and
# must fail on that run alone.
R12_LINES := $(R12)/lines

$(foreach run,$(R12_CLEAR_RUNS) $(R12_STOP_RUNS),\
  $(eval check-trace-lines: private BENCH_ARGS_$(run) = +test=$(run) $(R12_RUN_ARGS)))

# $(1) side, $(2) RTL folder
define r12_lines_side
	mkdir -p $(R12_LINES)/$(1)
	sed -e 's#^-y rtl/#-y $(2)/#' -e 's#^tb/#$(R12_TB)/#' $(R12_TB)/sce_tb.f > $(R12_LINES)/$(1)/sce_tb.f
	echo +incdir+$(R12_TB) >> $(R12_LINES)/$(1)/sce_tb.f
	echo tests/trace/port_trace.sv >> $(R12_LINES)/$(1)/sce_tb.f
	$(call bench_compile,sce_tb,$(R12_LINES)/$(1)/sce_tb.f,$(R12_LINES)/$(1))
	$(foreach run,$(R12_BENCH_RUNS),$(R12_LINES)/$(1)/obj/Vsce_tb +verilator+quiet $(BENCH_ARGS_$(run)) \
	  +period_ns=$(BENCH_PERIOD) +trace_file=$(R12_LINES)/$(1)/$(run).txt > $(R12_LINES)/$(1)/$(run).log 2>&1 || true
	)
endef

# $(1) reference folder, $(2) folder; the first differing line is named by its cycle
r12_lines_compare = failed=0; for run in $(R12_BENCH_RUNS); do \
	  reference=$(1)/$$run.txt; trace=$(2)/$$run.txt; \
	  test -s $$reference && test -s $$trace || { echo "no trace of $$run"; failed=1; continue; }; \
	  cmp -s $$reference $$trace && continue; \
	  line=$$(cmp $$reference $$trace 2>&1 | awk '{print $$NF}'); \
	  echo "$$run: the pins differ from cycle $$(sed -n "$${line}p" $$reference | cut -d' ' -f1) on"; \
	  failed=1; \
	done; test $$failed -eq 0

.PHONY: check-trace-lines
check-trace-lines: r12-rtl r12-tb grade-r22-rtl
	$(call r12_lines_side,r12,$(R12_RTL))
	$(call r12_lines_side,r22,$(GRADE_R22_RTL))
	@rm -rf $(R12_LINES)/selftest && cp -r $(R12_LINES)/r22 $(R12_LINES)/selftest
	@awk 'NR == 5000 { $(r22_flip_irq) } 1' $(R12_LINES)/r22/registers.txt > $(R12_LINES)/selftest/registers.txt
	@if ( $(call r12_lines_compare,$(R12_LINES)/r12,$(R12_LINES)/selftest) ) > $(R12_LINES)/selftest.log 2>&1; then \
	  echo "FAIL pin trace selftest: a changed irq passes"; exit 1; \
	elif [ "$$(grep -c 'differ' $(R12_LINES)/selftest.log)" = 1 ] && grep -q '^registers: the pins differ' $(R12_LINES)/selftest.log; then \
	  echo "PASS pin trace selftest: $$(cat $(R12_LINES)/selftest.log)"; \
	else cat $(R12_LINES)/selftest.log; echo "FAIL pin trace selftest: not the changed run alone"; exit 1; fi
	@( $(call r12_lines_compare,$(R12_LINES)/r12,$(R12_LINES)/r22) ) \
	  && echo "PASS pin trace: release 1.2's pins equal release 2.2's in every cycle of $(words $(R12_BENCH_RUNS)) runs" \
	  || { echo "FAIL pin trace: release 1.2 against release 2.2"; exit 1; }
