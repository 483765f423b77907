# RELEASE TOPS
# Releases 1.3 and 2.3 lay each line's top out anew from its RTL at register
# map revision 1.1, over the partitions that the line ships, in a layout
# folder of its own that holds copies of the partitions' views. The flow's
# own stages run there, so a stage reruns only when its inputs change.
release_views = $(foreach block,sce_lane sce_mac,$(foreach corner,slow typical fast,$(1)/$(block)/abstract/$(block)_$(corner).lib) \
	$(1)/$(block)/abstract/$(block).lef)

# The flow's call names the top as its only level, so that the copies of the
# partitions' views are plain inputs and not rebuilt in the folder.
# $(1) release target, $(2) layout folder, $(3) lane folder, $(4) array
# folder, $(5) the flow's settings for the top
define RELEASE_TOP
.PHONY: $(1)-partitions $(1)-layout $(1)-image
$(1)-partitions:
	@for block in sce_lane sce_mac; do \
	  source=$$$$( [ $$$$block = sce_lane ] && echo $(3) || echo $(4) ); \
	  mkdir -p $(2)/$$$$block/abstract && cp $$$$source/6_final.gds $(2)/$$$$block/ && \
	  cp $$$$source/abstract/* $(2)/$$$$block/abstract/ || exit 1; \
	done

$(1)-layout: $(1)-partitions
	$(MAKE) --no-print-directory $(5) LAYOUT_BUILD=$(2) LAYOUT_LEVELS=sce_top LAYOUT_SYNTH_INPUTS_sce_top="$(call release_views,$(2))" \
	  sce_top-final sce_top-abstract
	python3 scripts/liberty_note.py --note '$(PIN_DELIVERY)' $(foreach corner,slow typical fast,$(2)/sce_top/abstract/sce_top_$(corner).lib)

$(1)-image:
	$(MAKE) --no-print-directory $(5) LAYOUT_BUILD=$(2) LAYOUT_LEVELS=sce_top LAYOUT_SYNTH_INPUTS_sce_top="$(call release_views,$(2))" \
	  sce_top-route-image
endef

# The chip's clock delivery, for the library comment of the top's views
PIN_DELIVERY := Deliver clk and axi_clk with their rising edges in phase at the pins within 20 ps, both early by the clock tree path of clk

# RELEASE 1.3
# Release 1.2's RTL over release 1.1's changed lane and the array
R13        := $(ECO_BUILD)/r13
R13_LAYOUT := $(R13)/layout
$(eval $(call RELEASE_TOP,r13,$(R13_LAYOUT),$(ECO_SCAN_LANE),$(call layout_dir,sce_mac),LAYOUT_NETLIST_sce_top=$(R12_NETLIST)))

.PHONY: r13
r13: layout-route eco-scan-lane r12-synth
	$(MAKE) --no-print-directory r13-layout

# RELEASE 2.3
# Release 2.2's RTL over the grade's partitions
GRADE_R23        := $(GRADE_BUILD)/r23
GRADE_R23_LAYOUT := $(GRADE_R23)/layout
$(eval $(call RELEASE_TOP,grade-r23,$(GRADE_R23_LAYOUT),$(GRADE_BUILD)/sce_lane,$(GRADE_BUILD)/sce_mac,\
  GRADE=1250 LAYOUT_NETLIST_sce_top=$(GRADE_R22_SYNTH)/sce_top/synth.v))

.PHONY: grade-r23 grade-partitions
grade-partitions: grade-rtl
	$(MAKE) --no-print-directory GRADE=1250 synth layout-route

grade-r23: grade-partitions grade-r22-synth
	$(MAKE) --no-print-directory grade-r23-layout

# CLOCK DELIVERY
# The top under the delivery that the integration notes state: both clock pins
# early by the stated insertion of each corner, the ports against the chip's
# edge and the phase tolerance as the SDC's uncertainty between the clocks.
# From the top's whole sign-off run, through the partitions' views of each
# corner, at SS, TT and FF in both modes.
delivery_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# $(1) target, $(2) sign-off run, $(3) functional SDC, $(4) lane folder, $(5)
# array folder, $(6) stated insertions as CORNER:PS, $(7) output folder
define DELIVERY_CHECK
.PHONY: $(1)
$(1):
	@rm -rf $(7) && mkdir -p $(7)
	@failed=0; \
	for entry in $(6); do \
	  corner=$$$${entry%%:*}; insertion=$$$${entry#*:}; \
	  view=$$$$(case $$$$corner in SS) echo slow;; FF) echo fast;; *) echo typical;; esac); \
	  for mode in func shift; do \
	    sdc=$$$$( [ $$$$mode = func ] && echo $(3) || echo constraints/sce_top_shift.sdc ); \
	    DELIVERY_NETLIST=$(2)/layout/final.v DELIVERY_SPEF=$(2)/parasitics/$$$$corner.spef DELIVERY_SDC=$$$$sdc \
	    DELIVERY_CORNER=$$$$corner DELIVERY_MODE=$$$$mode DELIVERY_INSERTION=$$$$insertion \
	    DELIVERY_LIBS="$(4)/abstract/sce_lane_$$$$view.lib $(5)/abstract/sce_mac_$$$$view.lib" \
	    DELIVERY_OUT=$(7)/$$$${corner}_$$$$mode.tsv \
	      $(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit scripts/delivery_timing.tcl \
	      > $(7)/$$$${corner}_$$$$mode.log 2>&1 || failed=1; \
	    grep -h '^delivery\|^PASS\|^FAIL' $(7)/$$$${corner}_$$$$mode.log \
	      || { echo "FAIL delivery $$$$corner $$$$mode: no result"; failed=1; }; \
	  done; \
	done; \
	test $$$$failed -eq 0
endef

# Stated insertions: the mean arrival at the clk registers of each top, from
# its sign-off run's own extraction
DELIVERY_R13 := SS:279 TT:213 FF:179
$(eval $(call DELIVERY_CHECK,check-delivery-r13,build/signoff/sce_top_r13,constraints/sce_top_func.sdc,\
  $(ECO_SCAN_LANE),$(call layout_dir,sce_mac),$(DELIVERY_R13),$(R13)/delivery))

# PROJECT CHECKS ON RELEASE 1.3
# Scan shift of the top's final netlist through release 1.1's lane and the
# array, the four-state reset check on the RTL, the top's layout targets, the
# summed IR drop and flat timing from the whole sign-off runs of sce_lane_eco,
# sce_mac and sce_top_r13; then the clock delivery, the RTL's bench runs,
# traces, review runs and proof, and the chain table of the integration notes.
R13_CHECKS := $(R13)/checks
R13_CHECK_SETTINGS = CHECK_BUILD=$(R13_CHECKS) CHECK_LAYOUT_BUILD=$(R13_LAYOUT) CHECK_SYNTH_BUILD=$(R12_SYNTH) \
	CHECK_DEF_sce_lane=$(ECO_SCAN_LANE)/6_final.def CHECK_DEF_sce_mac=$(call layout_dir,sce_mac)/6_final.def \
	CHECK_SIGNOFF_sce_lane=build/signoff/sce_lane_eco CHECK_SIGNOFF_sce_top=build/signoff/sce_top_r13 \
	CHECK_RESET_LIST=$(R13_CHECKS)/reset_tb.f

R13_CHECK_TARGETS := check-scan-sce_top check-reset check-layout-sce_top check-ir check-flat
R13_OWN_CHECKS    := check-delivery-r13 bench-reset bench-r12 bench-r12-on-r11 bench-r12-chain check-trace-r12 \
	check-trace-lines bench-r12-review bench-r12-review-on-r11 proof-weight-port check-chain-table-r13

.PHONY: checks-r13
checks-r13: r12-rtl r12-tb
	@mkdir -p $(R13_CHECKS)
	@sed -e 's#^-y rtl/#-y $(R12_RTL)/#' tests/scan/reset_tb.f > $(R13_CHECKS)/reset_tb.f
	@failed=0; \
	for target in $(R13_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(R13_CHECK_SETTINGS) || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	for target in $(R13_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	echo "release 1.3: $$(( $(words $(R13_CHECK_TARGETS) $(R13_OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

CHAIN_TABLE_SECTION_r13 := Resets and test
CHAIN_TABLE_CHECKS_r13   = $(R13_CHECKS)
CHAIN_TABLE_SETTINGS_r13 = $(R13_CHECK_SETTINGS)
CHAIN_TABLE_CHANGE_r13  := 10
$(eval $(call CHAIN_TABLE_RULES,r13))

# Stated insertions of the grade's top
DELIVERY_R23 := SS:267 TT:202 FF:168
$(eval $(call DELIVERY_CHECK,check-delivery-r23,build/signoff/sce_top_1250_r23,constraints/sce_top_1250_func.sdc,\
  $(GRADE_BUILD)/sce_lane,$(GRADE_BUILD)/sce_mac,$(DELIVERY_R23),$(GRADE_R23)/delivery))

# PROJECT CHECKS ON RELEASE 2.3
# The same on the grade's top, then the pins against release 1.3, the port
# traces and the equivalence of the power change, the test enable of every SRAM
# gate and release 2.2's bench runs, whose RTL release 2.3 keeps.
GRADE_R23_CHECKS := $(GRADE_R23)/checks
GRADE_R23_CHECK_SETTINGS = CHECK_BUILD=$(GRADE_R23_CHECKS) CHECK_LAYOUT_BUILD=$(GRADE_R23_LAYOUT) \
	CHECK_SYNTH_BUILD=$(GRADE_R22_SYNTH) CHECK_SCAN_EXCLUSIONS=tests/scan/scan_exclusions_1250.txt \
	CHECK_RESET_LIST=$(GRADE_R23_CHECKS)/reset_tb.f CHECK_FLAT_SETTINGS=FLAT_SDC_func=constraints/sce_top_1250_func.sdc \
	$(foreach level,sce_lane sce_mac sce_top,CHECK_LIMITS_$(level)=signoff/$(level)_1250.limits.toml) \
	CHECK_DEF_sce_lane=$(GRADE_BUILD)/sce_lane/6_final.def CHECK_DEF_sce_mac=$(GRADE_BUILD)/sce_mac/6_final.def \
	CHECK_SIGNOFF_sce_lane=build/signoff/sce_lane_1250 CHECK_SIGNOFF_sce_mac=build/signoff/sce_mac_1250 \
	CHECK_SIGNOFF_sce_top=build/signoff/sce_top_1250_r23

GRADE_R23_OWN_CHECKS := check-delivery-r23 bench-reset-1250 check-pins-1250 check-trace-1250 equiv-power-1250 \
	check-test-enable-1250 check-trace-r22 bench-r22 bench-r22-on-r21 bench-r22-chain check-chain-table-r23

.PHONY: checks-r23
checks-r23: grade-rtl grade-r22-rtl
	@mkdir -p $(GRADE_R23_CHECKS)
	@sed -e 's#^-y rtl/#-y $(GRADE_R22_RTL)/#' tests/scan/reset_tb.f > $(GRADE_R23_CHECKS)/reset_tb.f
	@failed=0; \
	for target in $(R13_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(GRADE_R23_CHECK_SETTINGS) || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	for target in $(GRADE_R23_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	echo "release 2.3: $$(( $(words $(R13_CHECK_TARGETS) $(GRADE_R23_OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

CHAIN_TABLE_SECTION_r23 := The 1,250 MHz grade
CHAIN_TABLE_CHECKS_r23   = $(GRADE_R23_CHECKS)
CHAIN_TABLE_SETTINGS_r23 = $(GRADE_R23_CHECK_SETTINGS)
CHAIN_TABLE_CHANGE_r23  := 4
$(eval $(call CHAIN_TABLE_RULES,r23))

# HAND-OFF VIEWS
# Per level of each release: GDS, netlist, parasitics, abstract LEF, Liberty at
# each corner, the constraints of both modes and the scan chain list
# $(1) release, $(2) lane folder, $(3) array folder, $(4) top folder, $(5) SDC suffix of the grade
define release_handoff
	@for level in sce_lane sce_mac sce_top; do \
	  folder=$$(case $$level in sce_lane) echo $(2);; sce_mac) echo $(3);; *) echo $(4);; esac); \
	  mkdir -p $(HANDOFF)/$(1)/$$level; \
	  cp $$folder/6_final.gds $$folder/6_final.v $$folder/6_final.spef \
	    $$folder/abstract/$$level.lef $$folder/abstract/$${level}_slow.lib \
	    $$folder/abstract/$${level}_typical.lib $$folder/abstract/$${level}_fast.lib \
	    $$folder/reports/scan_chains.txt constraints/$${level}$(5)_func.sdc constraints/$${level}_shift.sdc \
	    $(HANDOFF)/$(1)/$$level/ || exit 1; \
	  echo "$(1)/$$level: $$(ls $(HANDOFF)/$(1)/$$level | tr '\n' ' ')"; \
	done
endef

.PHONY: handoff-r13 handoff-r23
handoff-r13: r13
	$(call release_handoff,r13,$(ECO_SCAN_LANE),$(call layout_dir,sce_mac),$(R13_LAYOUT)/sce_top,)

handoff-r23: grade-r23
	$(call release_handoff,r23,$(GRADE_BUILD)/sce_lane,$(GRADE_BUILD)/sce_mac,$(GRADE_R23_LAYOUT)/sce_top,_1250)

# SIGN-OFF
# make signoff signs off release 1.3 and make signoff-1250 release 2.3. The
# earlier tops' ECO and metal stages stay in eco/ and grade/ outside both.
SIGNOFF_CONFIGS := sce_lane sce_mac sce_lane_eco sce_top_r13
SIGNOFF_CHECKS  := checks-r13
signoff: r13 r12-tb eco-tb
handoff: handoff-r13
