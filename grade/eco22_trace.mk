# PIN TRACE AGAINST RELEASE 2.1
# Every pin of the 13 runs of the parity change's bench on release 2.2's RTL against
# release 2.1's. A difference passes in three cases only: bit 0 of the read data of an
# ID read, bit 3 of a CTRL read (the locked register test writes CTRL's unused bits as
# 1, which now sets PARITY_STOP), and a cycle in which a STATUS event meets a clear of
# its bit, which +clear_trace writes beside each trace. Each self-test changes one line of a copy of release 2.1's
# registers trace, irq in one and read data bit 0 outside an ID read in the other, and
# must fail there.
GRADE_R22_TRACE := $(GRADE_R22)/trace
GRADE_R22_TRACE_SELFTEST := $(GRADE_R22_TRACE)/selftest

check-trace-r22: private GRADE_TRACE := $(GRADE_R22_TRACE)
$(foreach run,$(ECO_BENCH_RUNS),$(eval check-trace-r22: private BENCH_ARGS_$(run) += +clear_trace))

r22_trace_compare = python3 scripts/compare_trace.py --clears $(GRADE_R22_TRACE)/r22 $(GRADE_R22_TRACE)/r21

# Self-test changes, as awk statements on the line
r22_flip_irq   = $$27 = 1 - $$27
r22_flip_rdata = $$24 = substr($$24, 1, 7) substr("1032547698badcfe", index("0123456789abcdef", substr($$24, 8, 1)), 1)

# $(1) case, $(2) shell command that gives the line to change, $(3) change
define r22_trace_selftest
	@rm -rf $(GRADE_R22_TRACE_SELFTEST)/$(1) && mkdir -p $(GRADE_R22_TRACE_SELFTEST)/$(1)
	@cp $(GRADE_R22_TRACE)/r21/registers.clears $(GRADE_R22_TRACE_SELFTEST)/$(1)/
	@line=$$($(2)); test -n "$$line" || { echo "FAIL pin trace selftest $(1): no line to change"; exit 1; }; \
	awk -v line=$$line 'NR == line { $($(3)) } 1' $(GRADE_R22_TRACE)/r21/registers.txt > $(GRADE_R22_TRACE_SELFTEST)/$(1)/registers.txt; \
	log=$(GRADE_R22_TRACE_SELFTEST)/$(1).log; \
	if python3 scripts/compare_trace.py --clears $(GRADE_R22_TRACE_SELFTEST)/$(1) \
	  $(GRADE_R22_TRACE)/r21 $(GRADE_R22_TRACE_SELFTEST)/$(1) registers > $$log 2>&1; then \
	  echo "FAIL pin trace selftest $(1): a changed line passes"; exit 1; \
	elif grep -q "^registers: cycle $$((line - 1)): .*, unexplained$$" $$log && grep -q '^registers: FAIL' $$log; then \
	  echo "PASS pin trace selftest $(1): $$(grep '^registers: FAIL' $$log)"; \
	else cat $$log; echo "FAIL pin trace selftest $(1): cycle $$((line - 1)) not named"; exit 1; fi
endef

.PHONY: check-trace-r22
check-trace-r22: grade-rtl grade-r22-rtl eco-tb
	$(call GRADE_TRACE_SIDE,r21,$(GRADE_RTL))
	$(call GRADE_TRACE_SIDE,r22,$(GRADE_R22_RTL))
	$(call r22_trace_selftest,irq,echo 5000,r22_flip_irq)
	$(call r22_trace_selftest,rdata,awk 'NR > 1000 && $$24 !~ /^5ce0010/ { print NR; exit }' $(GRADE_R22_TRACE)/r21/registers.txt,r22_flip_rdata)
	@$(r22_trace_compare) $(GRADE_R22_TRACE)/r22 $(ECO_BENCH_RUNS) > $(GRADE_R22_TRACE)/compare.log 2>&1; code=$$?; \
	cat $(GRADE_R22_TRACE)/compare.log; \
	if [ $$code -eq 0 ]; then echo "PASS pin trace: release 2.2's pins equal release 2.1's but for ID bit 0, CTRL bit 3 and events at a clear"; \
	else echo "FAIL pin trace against release 2.1"; exit 1; fi
