# TEST ENABLE OF THE SRAM GATES
# The clock gate of every gated SRAM wrapper must take its test enable from
# scan_en in the grade's final netlists, through buffers or inverter pairs
# only. Neither the equivalence check nor the bench sees a miswired one. The
# top holds no SRAM of its own and is checked at the scan_en pins of its
# partitions. The self-test ties the test enable of one feature bank's gate to
# 0 and must fail on that gate.
GRADE_TEST_ENABLE_GATE := u_f0.g_gate.u_clock_gate.u_icg

.PHONY: check-test-enable-1250
check-test-enable-1250:
	@mkdir -p $(GRADE_CHECKS)
	@sed "/ICG.*$(subst .,\.,$(GRADE_TEST_ENABLE_GATE)) /,/;/s/\.SE([^)]*)/.SE(1'b0)/" \
	  $(GRADE_BUILD)/sce_lane/6_final.v > $(GRADE_CHECKS)/tied_test_enable.v
	@if cmp -s $(GRADE_BUILD)/sce_lane/6_final.v $(GRADE_CHECKS)/tied_test_enable.v; then \
	  echo "FAIL test enable selftest: no gate $(GRADE_TEST_ENABLE_GATE) in the lane's netlist"; exit 1; fi
	@if python3 scripts/check_test_enable.py $(GRADE_CHECKS)/tied_test_enable.v \
	  > $(GRADE_CHECKS)/test_enable_selftest.log 2>&1; then \
	  echo "FAIL test enable selftest: a tied test enable was not found"; exit 1; \
	else grep '^FAIL' $(GRADE_CHECKS)/test_enable_selftest.log | grep -qF '$(GRADE_TEST_ENABLE_GATE) test enable tied' \
	  && echo "PASS test enable selftest: $(GRADE_TEST_ENABLE_GATE) tied to 0 fails" \
	  || { cat $(GRADE_CHECKS)/test_enable_selftest.log; exit 1; }; fi
	@failed=0; \
	for netlist in $(foreach level,sce_lane sce_mac,$(GRADE_BUILD)/$(level)/6_final.v) $(GRADE_RELEASE_TOP)/6_final.v; do \
	  python3 scripts/check_test_enable.py $$netlist || failed=1; \
	done; \
	test $$failed -eq 0
