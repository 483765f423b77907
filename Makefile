LEVELS := sce_lane sce_mac sce_top

# The 1,250 MHz grade builds by the same rules in a folder of its own
ifeq ($(GRADE),1250)
include grade/settings_1250.mk
endif

.PHONY: all lint test early signoff

all: synth

include tools/synth.mk
include tools/flow.mk
include tb/bench.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/ci.mk
include scripts/checks.mk tools/checks.mk scripts/chain_table.mk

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

# The current release of the 1,125 MHz line from a clean checkout to GDS and its
# hand-off views, ECOs included, then the whole sign-off of each configuration,
# one run at a time (the top needs most of the memory), and the project's own
# checks. flow/releases.mk names the configurations and checks, and
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS   ?=

signoff: handoff
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	$(foreach target,$(SIGNOFF_CHECKS),$(MAKE) --no-print-directory $(target) || failed=1;) \
	test $$failed -eq 0

# HAND-OFF VIEWS
# Per level of the release: GDS, abstract LEF, Liberty at each corner, netlist,
# parasitics, the constraints of both modes and the scan chain list
HANDOFF ?= build/handoff

.PHONY: handoff

include eco/eco.mk eco/eco12.mk
include grade/grade.mk
include eco/reset_bench.mk flow/releases.mk
