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

# Every level from a clean checkout to GDS and its hand-off views, then the
# whole sign-off of each level, one run at a time (the top needs most of the
# memory), and the project's own checks. SIGNOFF_CONFIGS_EXTRA adds the
# late change's configurations, and SIGNOFF_FLAGS=--record writes the runs'
# figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS  = $(LEVELS) $(SIGNOFF_CONFIGS_EXTRA)

signoff: synth layout-final handoff
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(foreach target,$(CHECKS_EXTRA),$(MAKE) --no-print-directory $(target) || failed=1;) \
	test $$failed -eq 0

# HAND-OFF VIEWS
# Per level: GDS, abstract LEF, Liberty at each corner, netlist, parasitics
# and the constraints of both modes
HANDOFF ?= build/handoff

.PHONY: handoff
handoff: layout-final
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef $(HANDOFF)/$$level/ || exit 1; \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_slow.lib \
	    build/$$level/abstract/$${level}_typical.lib build/$$level/abstract/$${level}_fast.lib $(HANDOFF)/$$level/ || exit 1; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  echo "$$level: $$(ls $(HANDOFF)/$$level | tr '\n' ' ')"; \
	done
include eco/eco.mk eco/eco12.mk
include grade/grade.mk
include eco/reset_bench.mk
