# PROJECT CHECKS
# Targets of the plan that sign-off does not judge. The four-state reset check is in
# tools/checks.mk.

CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS  := sce_lane sce_mac sce_top
CHECK_BLOCKS  := sce_lane sce_mac
CHECK_CORNERS := SS FF
CHECK_MODES   := func shift
CHECK_OPENROAD  ?= openroad
CHECK_STA     ?= sta

# Where the levels were built; a grade names its own folders, limits and
# exclusions
CHECK_LAYOUT_BUILD ?= build
CHECK_SYNTH_BUILD  ?= build/synth
check_limits = $(or $(CHECK_LIMITS_$(1)),signoff/$(1).limits.toml)

CHECK_PLATFORM   := $(FLOW_HOME)/platforms/asap7
CHECK_TECH_LEF   := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS  := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLOW_LIBS  := $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
CHECK_SRAM_LIBS  := $(CHECK_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# Each level's layout: the routed DEF once it exists, else the placed one.
# CHECK_DEF_<level> names another; CHECK_NETLIST_<level> skips the DEF for a netlist.
check_def       = $(or $(CHECK_DEF_$(1)),$(firstword $(wildcard $(CHECK_LAYOUT_BUILD)/$(1)/final/6_final.def \
	$(CHECK_LAYOUT_BUILD)/$(1)/6_final.def) $(CHECK_LAYOUT_BUILD)/$(1)/3_place.def))
check_block_lef = $(firstword $(wildcard $(CHECK_LAYOUT_BUILD)/$(1)/final/$(1).lef) $(CHECK_LAYOUT_BUILD)/$(1)/abstract/$(1).lef)
check_block_lib = $(firstword $(wildcard $(CHECK_LAYOUT_BUILD)/$(1)/final/$(1)_slow.lib) $(CHECK_LAYOUT_BUILD)/$(1)/abstract/$(1)_slow.lib)
check_netlist   = $(or $(CHECK_NETLIST_$(1)),$(CHECK_BUILD)/netlist/$(1).v)

CHECK_LEFS_sce_lane := $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram_256x64.lef
CHECK_LEFS_sce_mac  := $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_LEFS_sce_top   = $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(foreach block,$(CHECK_BLOCKS),$(call check_block_lef,$(block)))
CHECK_LIBS_sce_lane := $(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)
CHECK_LIBS_sce_mac  := $(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)
CHECK_LIBS_sce_top   = $(CHECK_SLOW_LIBS) $(foreach block,$(CHECK_BLOCKS),$(call check_block_lib,$(block)))

# One level's DEF as a netlist; with $(2) its estimated parasitics too
check_export = mkdir -p $(dir $(3)) && \
	EXPORT_DEF=$(call check_def,$(1)) EXPORT_VERILOG=$(3) EXPORT_LEFS="$(CHECK_LEFS_$(1))" \
	$(if $(2),EXPORT_SPEF=$(2) EXPORT_LIBS="$(CHECK_LIBS_$(1))") \
	$(CHECK_OPENROAD) -threads $(CHECK_THREADS) -no_init -exit scripts/check_export.tcl > $(3).log 2>&1 \
	|| { grep -h -m3 'error:' $(3).log; grep -h '^FAIL' $(3).log || tail -5 $(3).log; exit 1; }

.PHONY: checks check-scan check-layout check-ir check-flat check-flat-dry

# All checks, each to its end, then one line of counts
CHECK_ALL := check-scan check-reset check-layout check-ir check-flat
checks:
	@failed=0; \
	for target in $(CHECK_ALL); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	echo "$$(( $(words $(CHECK_ALL)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# SCAN SHIFT
# The top's chains run through the partitions, so its simulation links all levels.
# Chain lengths are held to the stitcher's list, or to the one that
# CHECK_SCAN_LIST_<level> names.
check_scan_list = $(or $(CHECK_SCAN_LIST_$(1)),$(wildcard $(CHECK_LAYOUT_BUILD)/$(1)/reports/scan_chains.txt))

define CHECK_SCAN_RULES
.PHONY: check-netlist-$(1) check-scan-$(1)
check-netlist-$(1):
	$(if $(CHECK_NETLIST_$(1)),@echo "netlist of $(1): $(CHECK_NETLIST_$(1))",@$(call check_export,$(1),,$(call check_netlist,$(1))))

check-scan-$(1): check-netlist-$(1) $(if $(filter sce_top,$(1)),$(foreach block,$(CHECK_BLOCKS),check-netlist-$(block)))
	@echo "scan shift of $(1) from $(or $(CHECK_NETLIST_$(1)),$(call check_def,$(1)))"
	@python3 scripts/scan_shift.py --level $(1) --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/scan/$(1) \
	  --netlist $(call check_netlist,$(1)) \
	  $(if $(filter sce_top,$(1)),$(foreach block,$(CHECK_BLOCKS),--netlist $(call check_netlist,$(block)))) \
	  $(addprefix --report ,$(call check_scan_list,$(1))) $(addprefix --exclusions ,$(CHECK_SCAN_EXCLUSIONS))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call CHECK_SCAN_RULES,$(level))))

# The check's own test: a netlist whose chain 1 cannot shift must fail on chain 1
# alone, and its coverage must fail on the three flops off the chains, not on the
# unused spare
CHECK_SCAN_SELFTEST_COVER := FAIL scan_cover scan_selftest: 10 flops, 6 on chains, 1 excluded \
	(unused spare flops 1); 3 flops on no chain: spare_probe_flop_1 (DFFHQNx1_ASAP7_75t_R), \
	spare_writer_flop_0 (DFFHQNx1_ASAP7_75t_R), stray_flop (SDFHx1_ASAP7_75t_R)
.PHONY: check-scan-selftest
check-scan-selftest:
	@mkdir -p $(CHECK_BUILD)/scan
	@python3 scripts/scan_shift.py --level scan_selftest --netlist tests/cases/scan_selftest.v \
	  --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/scan/selftest > $(CHECK_BUILD)/scan/selftest.log 2>&1; \
	code=$$?; cat $(CHECK_BUILD)/scan/selftest.log; \
	if [ $$code -ne 0 ] && grep -q '^PASS scan_shift scan_selftest chain 0:' $(CHECK_BUILD)/scan/selftest.log \
	  && grep -q '^FAIL scan_shift scan_selftest chain 1:' $(CHECK_BUILD)/scan/selftest.log \
	  && grep -qxF '$(CHECK_SCAN_SELFTEST_COVER)' $(CHECK_BUILD)/scan/selftest.log; then \
	  echo "PASS scan_shift selftest: the broken chain and the flops off the chains fail, the good chain and the unused spare pass"; \
	else \
	  echo "FAIL scan_shift selftest: the check did not tell the broken chain or the flops off the chains from the good ones"; exit 1; \
	fi

check-scan:
	@failed=0; \
	for target in selftest $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory check-scan-$$target || failed=1; \
	done; \
	test $$failed -eq 0

# LAYOUT TARGETS
define CHECK_LAYOUT_RULES
.PHONY: check-layout-$(1)
check-layout-$(1):
	@python3 scripts/check_layout.py --level $(1) --def $(call check_def,$(1)) \
	  $(addprefix --lef ,$(filter-out $(CHECK_TECH_LEF),$(CHECK_LEFS_$(1)))) \
	  --limits $(call check_limits,$(1)) --synth $(CHECK_SYNTH_BUILD)/$(1)/synth.v \
	  $(if $(filter-out sce_top,$(1)),--floorplan-def $(CHECK_LAYOUT_BUILD)/$(1)/2_floorplan.def)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call CHECK_LAYOUT_RULES,$(level))))

check-layout:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(MAKE) --no-print-directory check-layout-$$level || failed=1; \
	done; \
	test $$failed -eq 0

# Each level's whole sign-off run, in sign-off's default folder unless
# CHECK_SIGNOFF_<level> names the one given to its --out
check_signoff = $(or $(CHECK_SIGNOFF_$(1)),build/signoff/$(1))

# IR DROP
check-ir:
	@python3 scripts/check_ir.py --top $(call check_signoff,sce_top)/report.json \
	  $(foreach block,$(CHECK_BLOCKS),--block $(call check_signoff,$(block))/report.json)

# FLAT TIMING
# check-flat reads each level's netlist and extracted parasitics from its sign-off
# run. check-flat-dry reads the present DEFs with parasitics estimated from
# placement and ideal clocks, which only shows that the script runs.
check_flat = failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORTS=$(1)/reports $(2) \
	    $(CHECK_STA) -threads $(CHECK_THREADS) -no_init -exit scripts/flat_timing.tcl \
	      > $(1)/$${corner}_$${mode}.log 2>&1 || failed=1; \
	    grep -h -E '^(PASS|FAIL)' $(1)/$${corner}_$${mode}.log || { echo "FAIL flat $$corner $$mode: no result, see $(1)/$${corner}_$${mode}.log"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

check-flat:
	@mkdir -p $(CHECK_BUILD)/flat
	@$(call check_flat,$(CHECK_BUILD)/flat,FLAT_CLOCKS=propagated \
	  FLAT_TOP_NETLIST=$(call check_signoff,sce_top)/layout/final.v \
	  FLAT_TOP_SPEF=$(call check_signoff,sce_top)/parasitics/$$corner.spef \
	  FLAT_SIGNOFF_REPORT=$(call check_signoff,sce_top)/report.json $(CHECK_FLAT_SETTINGS) \
	  FLAT_BLOCKS="$(foreach block,$(CHECK_BLOCKS),$(block) $(call check_signoff,$(block))/layout/final.v $(call check_signoff,$(block))/parasitics/$$corner.spef)")

CHECK_DRY := $(CHECK_BUILD)/flat_dry
check-flat-dry:
	@$(foreach level,$(CHECK_LEVELS),$(call check_export,$(level),$(CHECK_DRY)/$(level).spef,$(CHECK_DRY)/$(level).v) && ) true
	@$(foreach level,$(CHECK_LEVELS),echo "dry run: $(level) from $(call check_def,$(level))";) true
	@$(call check_flat,$(CHECK_DRY),FLAT_CLOCKS=ideal FLAT_PARASITICS="parasitics estimated from placement" \
	  FLAT_TOP_NETLIST=$(CHECK_DRY)/sce_top.v FLAT_TOP_SPEF=$(CHECK_DRY)/sce_top.spef \
	  FLAT_BLOCKS="$(foreach block,$(CHECK_BLOCKS),$(block) $(CHECK_DRY)/$(block).v $(CHECK_DRY)/$(block).spef)")
