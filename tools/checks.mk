# FOUR-STATE RESET CHECK
# The RTL in Poppy, which starts every register unknown: after both resets have acted,
# no handshake output of the top may be unknown. The bench is tests/scan/reset_tb.sv.

CHECK_SIM      ?= poppy
CHECK_SIM_SEED ?= 1
CHECK_RESET_LIST ?= tests/scan/reset_tb.f

.PHONY: check-reset
check-reset:
	@mkdir -p $(CHECK_BUILD)/reset
	@$(CHECK_SIM) sim -f $(CHECK_RESET_LIST) --top reset_tb --seed $(CHECK_SIM_SEED) \
	  --threads $(CHECK_THREADS) --cache $(CHECK_BUILD)/reset/cache $(CHECK_RESET_ARGS) \
	  > $(CHECK_BUILD)/reset/reset.log 2>&1; code=$$?; \
	grep -h '^\(PASS\|FAIL\) reset' $(CHECK_BUILD)/reset/reset.log || tail -5 $(CHECK_BUILD)/reset/reset.log; \
	if [ $$code -ne 0 ] || ! grep -q '^PASS reset' $(CHECK_BUILD)/reset/reset.log; then \
	  echo "FAIL reset: see $(CHECK_BUILD)/reset/reset.log"; exit 1; \
	fi
