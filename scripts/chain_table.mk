# CHAIN TABLES OF THE INTEGRATION NOTES
# Each line's table of top chains against the scan check of that line's top,
# run with the settings of the line's own checks. A copy of the notes with one
# length raised by one must fail first.
CHAIN_TABLE_NOTES := doc/integration.rst

CHAIN_TABLE_SECTION_1125 := Resets and test
CHAIN_TABLE_CHECKS_1125   = $(ECO_CHECKS)
CHAIN_TABLE_SETTINGS_1125 = $(ECO_CHECK_SETTINGS)
CHAIN_TABLE_CHANGE_1125  := 10

CHAIN_TABLE_SECTION_1250 := The 1,250 MHz grade
CHAIN_TABLE_CHECKS_1250   = $(GRADE_CHECKS)
CHAIN_TABLE_SETTINGS_1250 = $(GRADE_CHECK_SETTINGS)
CHAIN_TABLE_CHANGE_1250  := 4

# The scan check's status is not taken: a coverage failure leaves the chain
# figures valid, and the comparison fails by itself when a chain did not shift.
define CHAIN_TABLE_RULES
.PHONY: check-chain-table-$(1)
check-chain-table-$(1):
	@mkdir -p $$(CHAIN_TABLE_CHECKS_$(1))/scan
	@$$(MAKE) --no-print-directory check-scan-sce_top $$(CHAIN_TABLE_SETTINGS_$(1)) \
	  > $$(CHAIN_TABLE_CHECKS_$(1))/scan/sce_top.log 2>&1; \
	grep -h '^\(PASS\|FAIL\) scan_shift sce_top:' $$(CHAIN_TABLE_CHECKS_$(1))/scan/sce_top.log \
	  || tail -n 3 $$(CHAIN_TABLE_CHECKS_$(1))/scan/sce_top.log
	@failed=0; \
	python3 scripts/check_chain_table.py --name $(1) --notes $$(CHAIN_TABLE_NOTES) \
	  --section '$$(CHAIN_TABLE_SECTION_$(1))' --scan-log $$(CHAIN_TABLE_CHECKS_$(1))/scan/sce_top.log \
	  --change-chain $$(CHAIN_TABLE_CHANGE_$(1)) --copy $$(CHAIN_TABLE_CHECKS_$(1))/chain_table_selftest.rst \
	  > $$(CHAIN_TABLE_CHECKS_$(1))/chain_table_selftest.log || failed=1; \
	grep -h '^FAIL\|^PASS chain_table $(1) selftest' $$(CHAIN_TABLE_CHECKS_$(1))/chain_table_selftest.log; \
	python3 scripts/check_chain_table.py --name $(1) --notes $$(CHAIN_TABLE_NOTES) \
	  --section '$$(CHAIN_TABLE_SECTION_$(1))' --scan-log $$(CHAIN_TABLE_CHECKS_$(1))/scan/sce_top.log || failed=1; \
	test $$$$failed -eq 0
endef
CHAIN_TABLE_SECTION_r12 := Release 1.2
CHAIN_TABLE_CHECKS_r12   = $(R12_CHECKS)
CHAIN_TABLE_SETTINGS_r12 = $(R12_CHECK_SETTINGS)
CHAIN_TABLE_CHANGE_r12  := 10

$(foreach line,1125 1250 r12,$(eval $(call CHAIN_TABLE_RULES,$(line))))
