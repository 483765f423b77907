LEVELS := sce_lane sce_mac sce_top

.PHONY: all lint test early signoff

all: synth

include tools/synth.mk
include tools/flow.mk
include tb/bench.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/ci.mk
include scripts/checks.mk tools/checks.mk

lint: rtl-lint

# The lock, design.json and the bench of every level through sign-off; make ci
# runs these and the rest of what CI checks
test:
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/test/$$level || failed=1; \
	done; \
	test $$failed -eq 0

# Constraints of every level on its synthesized netlist, before layout
early: synth
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/synth/$$level/synth.v --out build/early/$$level || failed=1; \
	done; \
	test $$failed -eq 0

# Every level from its netlist through layout, then the whole sign-off, blocks before the top
signoff: synth layout-place
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || failed=1; \
	done; \
	test $$failed -eq 0
