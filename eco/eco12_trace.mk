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
