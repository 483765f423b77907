# LAYOUT TOOLS
# laypnr's .odb files open in laypnr only, so every stage also leaves a DEF,
# from which OpenROAD draws the pictures.
LAYOUT_TOOL     ?= /usr/local/bin/laypnr
LAYOUT_VIEWER   ?= openroad
LAYOUT_THREADS  ?= 4
LAYOUT_BUILD    ?= build
LAYOUT_LEVELS   := sce_lane sce_mac sce_top
LAYOUT_BLOCKS   := sce_lane sce_mac

# Vt flavours as synthesis uses them: the first one gives taps, ties and hold buffers
LAYOUT_VT       ?= $(or $(SYNTH_VT),LVT RVT SLVT)

# The platform's list, plus the flops without a scan twin. It must be given on
# make's command line, since the platform's config.mk overwrites it.
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

layout_dir     = $(LAYOUT_BUILD)/$(1)
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),build/synth/$(1)/synth.v)
layout_sdc     = $(or $(LAYOUT_SDC_$(1)),constraints/$(1)_func.sdc)

# One call of the stock flow for level $(1), target $(2)
layout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	FLOW_ROOT=$(abspath flow) LAYOUT_BUILD=$(abspath $(LAYOUT_BUILD)) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
	SDC_FILE=$(abspath $(call layout_sdc,$(1))) LEVEL_SDC=$(abspath $(call layout_sdc,$(1))) \
	ASAP7_USE_VT="$(LAYOUT_VT)" DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	WORK_HOME=$(abspath $(call layout_dir,$(1))) RESULTS_DIR=$(abspath $(call layout_dir,$(1))) \
	LOG_DIR=$(abspath $(call layout_dir,$(1)))/logs REPORTS_DIR=$(abspath $(call layout_dir,$(1)))/reports \
	OBJECTS_DIR=$(abspath $(call layout_dir,$(1)))/objects \
	$(2)

# One script of our own in the flow's environment: level $(1), script $(2), log $(3)
layout_run = $(call layout_orfs,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3))

LAYOUT_SCRIPTS := $(wildcard flow/scripts/*.tcl)

# STAGES
# $(1) level
define LAYOUT_LEVEL_RULES

$(call layout_dir,$(1))/1_synth.odb: $(call layout_netlist,$(1)) $(call layout_sdc,$(1)) flow/$(1)/config.mk
	$$(call layout_orfs,$(1),do-yosys do-1_synth)

$(call layout_dir,$(1))/2_floorplan.odb: $(call layout_dir,$(1))/1_synth.odb $(LAYOUT_SCRIPTS)
	$$(call layout_orfs,$(1),do-floorplan)
	STAGE=2_floorplan $$(call layout_run,$(1),flow/scripts/write_stage_def.tcl,2_floorplan_def)

$(call layout_dir,$(1))/3_place.odb: $(call layout_dir,$(1))/2_floorplan.odb
	$$(call layout_orfs,$(1),do-place)
	for stage in 3_3_place_gp 3_place; do \
	  STAGE=$$$$stage $$(call layout_run,$(1),flow/scripts/write_stage_def.tcl,$$$${stage}_def) || exit 1; \
	done

$(call layout_dir,$(1))/reports/place.rpt: $(call layout_dir,$(1))/3_place.odb flow/scripts/report_place.tcl
	$$(call layout_run,$(1),flow/scripts/report_place.tcl,report_place)

$(call layout_dir,$(1))/reports/$(1)_place.png: $(call layout_dir,$(1))/3_place.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen STAGE=3_place \
	  $$(call layout_orfs,$(1),run OPENROAD_EXE=$$$$(command -v $(LAYOUT_VIEWER)) \
	  RUN_SCRIPT=$(abspath flow/scripts/save_image.tcl) RUN_LOG_NAME_STEM=save_image)

.PHONY: $(1)-floorplan $(1)-place $(1)-report $(1)-image $(1)-check $(1)-clean
$(1)-floorplan: $(call layout_dir,$(1))/2_floorplan.odb
$(1)-place: $(call layout_dir,$(1))/3_place.odb
$(1)-report: $(call layout_dir,$(1))/reports/place.rpt
$(1)-image: $(call layout_dir,$(1))/reports/$(1)_place.png
$(1)-check: $(call layout_dir,$(1))/3_place.odb
	$$(call layout_run,$(1),scripts/check_floorplan.tcl,check_floorplan)
$(1)-clean:
	rm -rf $(call layout_dir,$(1))

endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL_RULES,$(level))))

# PARTITION ABSTRACTS
# Each corner's Liberty is written in a session of its own, so that no view
# takes another corner's clock-to-output. The LEF comes with the slow one.
LAYOUT_CORNERS := slow:WC typ:TC fast:BC

define LAYOUT_ABSTRACT_RULES
$(call layout_dir,$(1))/abstract/$(1).lef: $(call layout_dir,$(1))/3_place.odb flow/scripts/write_abstract.tcl
	mkdir -p $(call layout_dir,$(1))/abstract
	grep -v '^[[:space:]]*set_driving_cell' $(call layout_sdc,$(1)) > $(call layout_dir,$(1))/abstract/$(1).sdc
	for corner in $(LAYOUT_CORNERS); do \
	  ABSTRACT_CORNER=$$$${corner%%:*} $$(call layout_run,$(1),flow/scripts/write_abstract.tcl,abstract_$$$${corner%%:*}) \
	    CORNER=$$$${corner##*:} || exit 1; \
	done

.PHONY: $(1)-abstract
$(1)-abstract: $(call layout_dir,$(1))/abstract/$(1).lef
endef

$(foreach block,$(LAYOUT_BLOCKS),$(eval $(call LAYOUT_ABSTRACT_RULES,$(block))))

$(call layout_dir,sce_top)/1_synth.odb: $(foreach block,$(LAYOUT_BLOCKS),$(call layout_dir,$(block))/abstract/$(block).lef)

# The top's congestion at the strip is judged by a global route of the placed top
$(call layout_dir,sce_top)/reports/congestion.rpt: $(call layout_dir,sce_top)/3_place.odb flow/scripts/report_congestion.tcl
	$(call layout_run,sce_top,flow/scripts/report_congestion.tcl,report_congestion)

# Bump positions for the top's sign-off, as feed points on the M9 straps
$(call layout_dir,sce_top)/reports/power_sources.toml: $(call layout_dir,sce_top)/2_floorplan.odb flow/scripts/top_bumps.tcl
	$(call layout_run,sce_top,flow/scripts/top_bumps.tcl,top_bumps)

.PHONY: sce_top-congestion sce_top-bumps layout-place layout-reports
sce_top-congestion: $(call layout_dir,sce_top)/reports/congestion.rpt
sce_top-bumps: $(call layout_dir,sce_top)/reports/power_sources.toml
layout-place: $(foreach level,$(LAYOUT_LEVELS),$(level)-place)
layout-reports: $(foreach level,$(LAYOUT_LEVELS),$(level)-report $(level)-image) sce_top-congestion
