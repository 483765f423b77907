# LAYOUT TOOLS
# laypnr's .odb files open in laypnr only, so the stages also leave DEFs,
# from which OpenROAD draws the pictures and sign-off reads the layout.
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

# The tree builder trades skew for slack unless bounded, and port budgets
# count from the mean arrival, so skew is held to 25 ps. SLVT buffers keep
# the partitions' insertion under 200 ps (LVT gave 260 to 290).
LAYOUT_CTS_ARGS ?= -repair_clock_nets -max_skew 25 \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# laypnr's own repair settings for the top, sourced after its global placement
LAYOUT_TOP_PLACE_HOOK ?= tools/hooks/top_place.tcl

layout_dir     = $(LAYOUT_BUILD)/$(1)
layout_config  = $(or $(LAYOUT_CONFIG_$(1)),flow/$(1)/config.mk)
# A grade's config.mk includes the level's own and changes a few settings, so
# both count in its stage digests, the level's own first, with the files that
# LAYOUT_CONFIG_SHARED names for settings that several levels include
layout_configs = flow/$(1)/config.mk $(filter-out flow/$(1)/config.mk,$(call layout_config,$(1)) $(LAYOUT_CONFIG_SHARED))
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),build/synth/$(1)/synth.v)
layout_sdc     = $(or $(LAYOUT_SDC_$(1)),constraints/$(1)_func.sdc)
layout_stamp   = $(LAYOUT_BUILD)/$(1)/stages/$(2)

# The flow reads flow.sdc, the level's functional SDC with scan_en left
# free, so that the scan paths get hold repair too. Its setup paths are the
# shift mode's, which has ten times the period, so they are not timed here.
LAYOUT_SDC_EDIT := s/^set_case_analysis 0 \[get_ports scan_en\]/set_false_path -setup -from [get_ports scan_en]/

# One call of the stock flow for level $(1), target $(2)
layout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(call layout_config,$(1))) \
	FLOW_ROOT=$(abspath flow) LAYOUT_BUILD=$(abspath $(LAYOUT_BUILD)) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
	SDC_FILE=$(abspath $(call layout_dir,$(1)))/flow.sdc LEVEL_SDC=$(abspath $(call layout_dir,$(1)))/flow.sdc \
	ASAP7_USE_VT="$(LAYOUT_VT)" DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	WORK_HOME=$(abspath $(call layout_dir,$(1))) RESULTS_DIR=$(abspath $(call layout_dir,$(1))) \
	LOG_DIR=$(abspath $(call layout_dir,$(1)))/logs REPORTS_DIR=$(abspath $(call layout_dir,$(1)))/reports \
	OBJECTS_DIR=$(abspath $(call layout_dir,$(1)))/objects \
	LAYOUT_TOP_PLACE_HOOK=$(abspath $(LAYOUT_TOP_PLACE_HOOK)) \
	$(2)

# One script of our own in the flow's environment: level $(1), script $(2), log $(3)
layout_run = $(call layout_orfs,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3))

# The same in openroad, which draws pictures
layout_view = QT_QPA_PLATFORM=offscreen $(call layout_orfs,$(1),run OPENROAD_EXE=$$(command -v $(LAYOUT_VIEWER)) \
	RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3))

# DEF copies of stages $(2) of level $(1)
layout_defs = for stage in $(2); do \
	  STAGE=$$stage $(call layout_run,$(1),flow/scripts/write_stage_def.tcl,$${stage}_def) || exit 1; \
	done

# STAGE DIGESTS
# A stage reruns only when the content of its inputs changes, never for a
# date alone, so a fresh checkout or a restored build folder rebuilds nothing
# whose inputs are the same. stages/STAGE.inputs holds a digest of the
# previous stage's digest, the stage's section of the level's config.mk, the
# scripts that section names (and those they source), its other inputs and
# the settings on the flow's command line. The file is rewritten only when
# the digest differs. stages/STAGE.done holds the digest that the stage's
# results were built from.
LAYOUT_SETTINGS_synth = vt=$(LAYOUT_VT) dont_use=$(LAYOUT_DONT_USE) threads=$(LAYOUT_THREADS) sdc=$(LAYOUT_SDC_EDIT)
LAYOUT_SETTINGS_cts   = $(LAYOUT_CTS_ARGS)
LAYOUT_SETTINGS_place_sce_top = $(shell sha256sum $(LAYOUT_TOP_PLACE_HOOK))

# Sections of config.mk by stage, split by '|'; lines above the first
# heading go with LIBRARIES
LAYOUT_SECTIONS_synth     := LIBRARIES
LAYOUT_SECTIONS_floorplan := FLOORPLAN|SCAN
LAYOUT_SECTIONS_place     := PLACEMENT
LAYOUT_SECTIONS_cts       := CLOCK TREE
LAYOUT_SECTIONS_grt       := ROUTING
LAYOUT_SECTIONS_route     :=
LAYOUT_SECTIONS_final     := FINISH
LAYOUT_SECTIONS_abstract  := ABSTRACT

# $(1) config.mk files, $(2) section names: that text, then every script it names
layout_section = section=$$(awk -v want='$(2)' \
	  'BEGIN { split(want, names, "|"); for (i in names) wanted[names[i]] = 1 } FNR == 1 { current = "LIBRARIES" } \
	  /^\# [A-Z][A-Z ]*$$/ { current = substr($$0, 3) } current in wanted' $(1)); \
	printf '%s\n' "$$section"; \
	for script in $$(printf '%s\n' "$$section" | grep -o 'scripts/[a-z_]*\.tcl'); do \
	  cat flow/$$script; \
	  for inner in $$(grep -o 'scripts/[a-z_]*\.tcl' flow/$$script); do cat flow/$$inner; done; \
	done

# $(1) level, $(2) stage, $(3) previous stage, $(4) other input files. The
# stage's commands are layout_recipe_STAGE.
define LAYOUT_STAGE
$(call layout_stamp,$(1),$(2)).inputs: $(if $(3),$(call layout_stamp,$(1),$(3)).done) $(4) $(call layout_configs,$(1)) FORCE
	@mkdir -p $$(@D)
	@{ cat $(if $(3),$(call layout_stamp,$(1),$(3)).done) $(4) /dev/null; \
	  $$(call layout_section,$(call layout_configs,$(1)),$(LAYOUT_SECTIONS_$(2))); \
	  echo '$$(LAYOUT_SETTINGS_$(2))$$(if $$(LAYOUT_SETTINGS_$(2)_$(1)), $$(LAYOUT_SETTINGS_$(2)_$(1)))'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call layout_stamp,$(1),$(2)).done: $(call layout_stamp,$(1),$(2)).inputs
	@if cmp -s $$< $$@; then touch $$@; echo "$(1) $(2): inputs unchanged"; else \
	  echo "$(1) $(2)"; $$(call layout_recipe_$(2),$(1)) && cp $$< $$@; fi

.PHONY: $(1)-$(2)
$(1)-$(2): $(call layout_stamp,$(1),$(2)).done
endef

.PHONY: FORCE
FORCE:

# STAGES
# synth: the netlist into the database; floorplan: die, pins, macros, taps,
# grid, scan swap; place: global placement, scan stitch, repair, detailed
# placement; cts: clock tree and timing repair; grt: global route and repair;
# route: detailed route and filler cells; final: parasitics, DEF, netlist
# and GDS.
layout_recipe_synth = { sed '$(LAYOUT_SDC_EDIT)' $(call layout_sdc,$(1)) > $(call layout_dir,$(1))/flow.sdc && \
	$(call layout_orfs,$(1),do-yosys do-1_synth); }
layout_recipe_floorplan = { $(call layout_orfs,$(1),do-floorplan) && $(call layout_defs,$(1),2_floorplan); }
layout_recipe_place = { $(call layout_orfs,$(1),do-place) && $(call layout_defs,$(1),3_3_place_gp 3_place); }
layout_recipe_cts = { $(call layout_orfs,$(1),do-cts) && $(call layout_defs,$(1),4_cts); }
layout_recipe_grt = { $(call layout_orfs,$(1),do-grt); }
layout_recipe_route = { $(call layout_orfs,$(1),do-route); }
layout_recipe_final = { $(call layout_orfs,$(1),do-finish do-gds); }

# Stage reports: size, slack at both corners and the clock at the port
# registers. $(1) level, $(2) stage, $(3) its database
define LAYOUT_STAGE_REPORT
$(call layout_dir,$(1))/reports/$(3).rpt: $(call layout_stamp,$(1),$(2)).done flow/scripts/report_stage.tcl
	STAGE=$(3) $$(call layout_run,$(1),flow/scripts/report_stage.tcl,report_$(3))

$(1)-$(2): $(call layout_dir,$(1))/reports/$(3).rpt
endef

# $(1) level
define LAYOUT_LEVEL_RULES
$(call LAYOUT_STAGE,$(1),synth,,$(call layout_netlist,$(1)) $(call layout_sdc,$(1)) $(LAYOUT_SYNTH_INPUTS_$(1)))
$(call LAYOUT_STAGE,$(1),floorplan,synth,flow/scripts/write_stage_def.tcl)
$(call LAYOUT_STAGE,$(1),place,floorplan)
$(call LAYOUT_STAGE,$(1),cts,place)
$(call LAYOUT_STAGE,$(1),grt,cts)
$(call LAYOUT_STAGE,$(1),route,grt)
$(call LAYOUT_STAGE,$(1),final,route)
$(call LAYOUT_STAGE_REPORT,$(1),place,3_place)
$(call LAYOUT_STAGE_REPORT,$(1),cts,4_cts)
$(call LAYOUT_STAGE_REPORT,$(1),grt,5_1_grt)
$(call LAYOUT_STAGE_REPORT,$(1),final,6_final)

$(call layout_dir,$(1))/reports/place.rpt: $(call layout_stamp,$(1),place).done flow/scripts/report_place.tcl
	$$(call layout_run,$(1),flow/scripts/report_place.tcl,report_place)

$(call layout_dir,$(1))/reports/$(1)_place.png: $(call layout_stamp,$(1),place).done flow/scripts/save_image.tcl
	STAGE=3_place $$(call layout_view,$(1),flow/scripts/save_image.tcl,save_image)

$(call layout_dir,$(1))/reports/$(1)_route.png: $(call layout_stamp,$(1),final).done flow/scripts/save_image.tcl
	STAGE=6_final $$(call layout_view,$(1),flow/scripts/save_image.tcl,save_image_route)

.PHONY: $(1)-report $(1)-image $(1)-route-image $(1)-check $(1)-clean
$(1)-report: $(call layout_dir,$(1))/reports/place.rpt
$(1)-image: $(call layout_dir,$(1))/reports/$(1)_place.png
$(1)-route-image: $(call layout_dir,$(1))/reports/$(1)_route.png
$(1)-check: $(call layout_stamp,$(1),place).done
	$$(call layout_run,$(1),scripts/check_floorplan.tcl,check_floorplan)
$(1)-clean:
	rm -rf $(call layout_dir,$(1))

endef

# PARTITION ABSTRACTS
# From the routed partition. Each corner's Liberty is written in a session of
# its own, with no other corner loaded, so that no view takes another corner's
# clock-to-output. The SDC is the level's less its set_driving_cell lines,
# since the timing model would count the driver into every arc, and with
# scan_en free, so that the top can time shift through the views. The LEF
# comes with the slow one.
LAYOUT_CORNERS := slow,WC typical,TC fast,BC
layout_abstract = $(foreach corner,slow typical fast,$(call layout_dir,$(1))/abstract/$(1)_$(corner).lib) \
	$(call layout_dir,$(1))/abstract/$(1).lef

layout_recipe_abstract = { mkdir -p $(call layout_dir,$(1))/abstract && \
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^set_case_analysis 0 \[get_ports scan_en\]/d' $(call layout_sdc,$(1)) \
	  > $(call layout_dir,$(1))/abstract/$(1).sdc && \
	for pair in $(LAYOUT_CORNERS); do \
	  set -- $$(echo $$pair | tr , ' '); \
	  ABSTRACT_CORNER=$$1 $(call layout_run,$(1),flow/scripts/write_abstract.tcl,abstract_$$1) CORNER=$$2 CORNERS= || exit 1; \
	done; }

# The top gets the same views, for chip integration
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_STAGE,$(level),abstract,final,flow/scripts/write_abstract.tcl)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_abstract,$(level)): $(call layout_stamp,$(level),abstract).done))

# The top takes the partitions as their routed abstracts
LAYOUT_SYNTH_INPUTS_sce_top := $(foreach block,$(LAYOUT_BLOCKS),$(call layout_abstract,$(block)))

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL_RULES,$(level))))

# TOP REPORTS
# The top's congestion at the strip is judged by a global route of the placed top
$(call layout_dir,sce_top)/reports/congestion.rpt: $(call layout_stamp,sce_top,place).done flow/scripts/report_congestion.tcl
	$(call layout_run,sce_top,flow/scripts/report_congestion.tcl,report_congestion)

# Bump positions for the top's sign-off, as feed points on the M9 straps
$(call layout_dir,sce_top)/reports/power_sources.toml: $(call layout_stamp,sce_top,floorplan).done flow/scripts/top_bumps.tcl
	$(call layout_run,sce_top,flow/scripts/top_bumps.tcl,top_bumps)

.PHONY: sce_top-congestion sce_top-bumps layout-place layout-route layout-final layout-reports
sce_top-congestion: $(call layout_dir,sce_top)/reports/congestion.rpt
sce_top-bumps: $(call layout_dir,sce_top)/reports/power_sources.toml
layout-place: $(foreach level,$(LAYOUT_LEVELS),$(level)-place)
layout-route: $(foreach block,$(LAYOUT_BLOCKS),$(block)-final $(block)-abstract)
layout-final: layout-route sce_top-final sce_top-abstract
layout-reports: $(foreach level,$(LAYOUT_LEVELS),$(level)-report $(level)-image) sce_top-congestion
