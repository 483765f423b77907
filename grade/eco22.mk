# RELEASE 2.2
# A metal-only change of the grade's top: the mended STATUS clear and the parity
# stop. Its RTL is one more patch on the grade's, in a folder of its own, so that
# the grade's build up to release 2.1's final top reads exactly what it read.
GRADE_R22         := $(GRADE_BUILD)/r22
GRADE_R22_RTL     := $(GRADE_R22)/rtl
GRADE_R22_PATCHES := $(GRADE_PATCHES) grade/rtl_eco22.patch

.PHONY: grade-r22-rtl
grade-r22-rtl: $(GRADE_R22_RTL)/.patched

$(GRADE_R22_RTL)/.patched: $(GRADE_R22_PATCHES) $(ECO_RTL_FILES)
	$(call patched_rtl,$(GRADE_R22),$(GRADE_R22_PATCHES))

include grade/eco22_bench.mk
include grade/eco22_trace.mk

# THE CHANGE IN METAL
# These stages build release 2.2 as released at commit 485fafe. Since the
# synthesis script lost its reset false path, release 2.1's top that they start
# from is laid out from another netlist, so they are outside make signoff-1250
# and CI; release 2.3 lays its top out anew (flow/releases.mk). Release 2.3
# keeps release 2.2's RTL, synthesis and benches above and below.
#
# In a layout folder of its own: release 2.1's final top as the start, with
# copies of the partitions' views that the top's settings name, then the
# change, the final report, the GDS and the top's views. A stage reruns only
# when the digest of its inputs changes.
GRADE_ECO22        := $(GRADE_R22)/layout
GRADE_ECO22_TOP    := $(GRADE_ECO22)/sce_top
GRADE_ECO22_STAGES := $(GRADE_R22)/stages
GRADE_ECO22_START  := $(GRADE_BUILD)/sce_top
GRADE_ECO22_SCRIPT := flow/scripts/eco22_metal.tcl

# The flow's calls run on the grade's top settings in the change's folder
eco22_flow = LAYOUT_BUILD=$(GRADE_ECO22) LAYOUT_CONFIG_sce_top=flow/sce_top/config_1250.mk \
	LAYOUT_SDC_sce_top=constraints/sce_top_1250_func.sdc LAYOUT_NETLIST_sce_top=$(GRADE_BUILD)/synth/sce_top/synth.v

# The new nets are routed on M2 to M4, the lowest layers that cross the die
# both ways (their pins are on M1), and the two of PARITY's path to the loader
# on M2 to M7
GRADE_ECO22_LAYERS      := M2-M4
GRADE_ECO22_FAST_LAYERS := M2-M7

# $(1) stage, $(2) inputs whose content counts, $(3) settings
define ECO22_STAGE
$(GRADE_ECO22_STAGES)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(GRADE_ECO22_STAGES)/$(1).done: $(GRADE_ECO22_STAGES)/$(1).inputs
	@if cmp -s $$< $$@; then touch $$@; echo "release 2.2 $(1): inputs unchanged"; else \
	  echo "release 2.2 $(1)"; $$(eco22_recipe_$(1)) && cp $$< $$@; fi
endef

eco22_recipe_start = { rm -rf $(GRADE_ECO22) && mkdir -p $(GRADE_ECO22_TOP)/logs $(GRADE_ECO22_TOP)/reports && \
	true && \
	for block in sce_lane sce_mac; do \
	  mkdir -p $(GRADE_ECO22)/$$block/abstract && cp $(GRADE_BUILD)/$$block/6_final.gds $(GRADE_ECO22)/$$block/ && \
	  cp $(GRADE_BUILD)/$$block/abstract/* $(GRADE_ECO22)/$$block/abstract/ || exit 1; \
	done && \
	cp $(GRADE_ECO22_START)/6_final.odb $(GRADE_ECO22_TOP)/eco22_start.odb && \
	cp $(GRADE_ECO22_START)/6_final.sdc $(GRADE_ECO22_TOP)/eco22_start.sdc && \
	cp $(GRADE_ECO22_START)/6_final.sdc $(GRADE_ECO22_TOP)/5_route.sdc && \
	cp $(GRADE_ECO22_START)/flow.sdc $(GRADE_ECO22_TOP)/flow.sdc; }

eco22_recipe_metal = { ECO22_START=$(abspath $(GRADE_ECO22_TOP))/eco22_start.odb \
	ECO22_SDC=$(abspath $(GRADE_ECO22_TOP))/eco22_start.sdc ECO22_LAYERS=$(GRADE_ECO22_LAYERS) \
	ECO22_FAST_LAYERS=$(GRADE_ECO22_FAST_LAYERS) \
	$(MAKE) --no-print-directory grade-eco22-run $(eco22_flow) ECO22_RUN_SCRIPT=$(GRADE_ECO22_SCRIPT) ECO22_RUN_LOG=eco22_metal \
	  > /dev/null || { tail -30 $(GRADE_ECO22_TOP)/logs/eco22_metal.log; exit 1; }; \
	grep -h 'FLW-22' $(GRADE_ECO22_TOP)/logs/eco22_metal.log; true; }

eco22_recipe_final = { cp $(GRADE_ECO22_TOP)/6_1_fill.sdc $(GRADE_ECO22_TOP)/6_final.sdc && \
	$(MAKE) --no-print-directory grade-eco22-orfs $(eco22_flow) ECO22_ORFS_TARGETS='do-6_report do-gds' \
	  > $(GRADE_ECO22_TOP)/logs/eco22_final.log 2>&1 || { tail -30 $(GRADE_ECO22_TOP)/logs/eco22_final.log; exit 1; }; }

eco22_recipe_abstract = { $(MAKE) --no-print-directory grade-eco22-abstract $(eco22_flow) \
	  > $(GRADE_ECO22_TOP)/logs/eco22_abstract.log 2>&1 || { tail -30 $(GRADE_ECO22_TOP)/logs/eco22_abstract.log; exit 1; }; }

$(eval $(call ECO22_STAGE,start,$(GRADE_ECO22_START)/stages/final.done $(GRADE_BUILD)/sce_lane/stages/abstract.done $(GRADE_BUILD)/sce_mac/stages/abstract.done))
$(eval $(call ECO22_STAGE,metal,$(GRADE_ECO22_STAGES)/start.done $(GRADE_ECO22_SCRIPT) flow/sce_top/config.mk flow/sce_top/config_1250.mk,$(GRADE_ECO22_LAYERS) $(GRADE_ECO22_FAST_LAYERS)))
$(eval $(call ECO22_STAGE,final,$(GRADE_ECO22_STAGES)/metal.done))
$(eval $(call ECO22_STAGE,abstract,$(GRADE_ECO22_STAGES)/final.done flow/scripts/write_abstract.tcl))

# Calls of the flow in the change's folder, with eco22_flow on the command line
.PHONY: grade-eco22-run grade-eco22-orfs grade-eco22-abstract
grade-eco22-run:
	$(call layout_run,sce_top,$(ECO22_RUN_SCRIPT),$(ECO22_RUN_LOG))

grade-eco22-orfs:
	$(call layout_orfs,sce_top,$(ECO22_ORFS_TARGETS))

grade-eco22-abstract:
	$(call layout_recipe_abstract,sce_top)

.PHONY: grade-eco22 grade-eco22-layout
grade-eco22-layout: $(GRADE_ECO22_STAGES)/abstract.done

grade-eco22: grade-layout
	$(MAKE) --no-print-directory grade-eco22-layout

# SYNTHESIS OF THE CHANGED RTL
# The reference of the sign-off's equivalence check of the changed top, beside
# the partitions' own, which the project's checks read with it
GRADE_R22_SYNTH := $(GRADE_R22)/synth

.PHONY: grade-r22-synth
grade-r22-synth: grade-r22-rtl
	$(MAKE) --no-print-directory GRADE=1250 GRADE_RTL_DIR=$(GRADE_R22_RTL) SYNTH_BUILD=$(GRADE_R22_SYNTH) \
	  $(GRADE_R22_SYNTH)/sce_top/synth.v
	for level in sce_lane sce_mac; do \
	  mkdir -p $(GRADE_R22_SYNTH)/$$level && cp $(GRADE_BUILD)/synth/$$level/synth.v $(GRADE_R22_SYNTH)/$$level/ || exit 1; \
	done

# RECORD OF THE CHANGE
# The changed top's DEF against release 2.1's: no cell or pin added, moved or
# changed, and each changed net with its wire by layer, which gives the mask
# list, with a DEF of the changed nets alone for the picture. The self-test
# moves one cell of the start and must fail.
.PHONY: eco22-record
eco22-record:
	@python3 scripts/eco22_record.py --changed-def $(GRADE_R22)/changed.def $(GRADE_ECO22_START)/6_final.def \
	  $(GRADE_ECO22_TOP)/6_final.def > $(GRADE_ECO22_TOP)/reports/eco22_record.txt || { tail -5 $(GRADE_ECO22_TOP)/reports/eco22_record.txt; exit 1; }
	@awk '/^COMPONENTS/ {inside = 1} inside && /PLACED \( [0-9]+ / && !done {sub(/PLACED \( [0-9]+ /, "PLACED ( 0 "); done = 1} {print}' \
	  $(GRADE_ECO22_TOP)/6_final.def > $(GRADE_R22)/moved_cell.def
	@if python3 scripts/eco22_record.py $(GRADE_ECO22_START)/6_final.def $(GRADE_R22)/moved_cell.def \
	  > $(GRADE_R22)/record_selftest.txt 2>&1; then echo "FAIL record selftest: a moved cell was not found"; exit 1; \
	else grep -q '^components .* 1 changed' $(GRADE_R22)/record_selftest.txt \
	  && echo "PASS record selftest: a moved cell fails" || { cat $(GRADE_R22)/record_selftest.txt; exit 1; }; fi
	@sed -n '1,3p;/^mask list/p' $(GRADE_ECO22_TOP)/reports/eco22_record.txt

# PICTURE AND PATHS OF THE CHANGE
# The changed nets alone over the cells, and the worst slack of each path class
# that the change makes or alters, release 2.1 against 2.2, from their sign-off
# runs' netlists and parasitics at SS (setup) and FF (hold)
GRADE_ECO22_IMAGE_AREA := 0 0 185 48

.PHONY: eco22-image eco22-paths
eco22-image: eco22-record
	ECO22_CHANGED_DEF=$(abspath $(GRADE_R22))/changed.def ECO22_IMAGE=$(abspath $(GRADE_R22))/sce_top_2.2_change.png \
	ECO22_IMAGE_AREA="$(GRADE_ECO22_IMAGE_AREA)" \
	$(MAKE) --no-print-directory grade-eco22-view $(eco22_flow) ECO22_RUN_SCRIPT=flow/scripts/eco22_image.tcl ECO22_RUN_LOG=eco22_image

.PHONY: grade-eco22-view
grade-eco22-view:
	$(call layout_view,sce_top,$(ECO22_RUN_SCRIPT),$(ECO22_RUN_LOG))

GRADE_R22_PATHS := $(GRADE_R22)/paths
eco22_paths_run = PATHS_NETLIST=$(2)/layout/final.v PATHS_SPEF=$(2)/parasitics/$(3).spef \
	PATHS_SDC=constraints/sce_top_1250_func.sdc PATHS_CORNER=$(3) \
	PATHS_LIBS="$(foreach block,sce_lane sce_mac,$(GRADE_BUILD)/$(block)/abstract/$(block)_$(if $(filter SS,$(3)),slow,fast).lib)" \
	PATHS_CLASSES=tests/eco22_path_classes.txt PATHS_TOP=sce_top PATHS_OUT=$(GRADE_R22_PATHS)/$(1)_$(3).tsv \
	$(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit scripts/timing_paths.tcl > $(GRADE_R22_PATHS)/$(1)_$(3).log 2>&1 \
	|| { tail -3 $(GRADE_R22_PATHS)/$(1)_$(3).log; exit 1; }

eco22-paths:
	@mkdir -p $(GRADE_R22_PATHS)
	@$(foreach corner,SS FF,$(call eco22_paths_run,r21,build/signoff/sce_top_1250,$(corner)) && \
	  $(call eco22_paths_run,r22,build/signoff/sce_top_1250_eco,$(corner)) && ) true
	@python3 scripts/eco22_paths_table.py $(GRADE_R22_PATHS) | tee $(GRADE_R22_PATHS)/table.txt
