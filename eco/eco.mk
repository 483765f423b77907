# PARITY CHANGE
# The frozen RTL and layout stay as they are. The change is a patch that is
# applied to a copy of rtl/ in ECO_BUILD; the patched lane is synthesized
# there, and the frozen lane's routed database takes it in a stage of its
# own. The commands of each stage are in tools/eco.mk.

ECO_BUILD     ?= build/eco
ECO_PATCH     := eco/parity.patch
ECO_RTL       := $(ECO_BUILD)/rtl
ECO_LANE      := $(ECO_BUILD)/sce_lane
ECO_NETLIST   := $(ECO_BUILD)/synth/sce_lane/synth.v

# The copy holds the same files as rtl/, so the lists are made from rtl/ itself.
ECO_RTL_FILES := $(sort $(wildcard rtl/*/*.sv))
ECO_LANE_RTL  := $(addprefix $(ECO_BUILD)/,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv)))

# The start is the frozen lane's routed database and its constraints. The
# top and the multiply array stay as they are; the top's GDS is merged again
# with the changed lane.
ECO_START     := $(call layout_dir,sce_lane)/6_final.odb
ECO_START_SDC := $(call layout_dir,sce_lane)/6_final.sdc
ECO_TOP       := $(call layout_dir,sce_top)
ECO_ARRAY     := $(call layout_dir,sce_mac)

.PHONY: eco eco-rtl eco-synth eco-lane eco-clean

# PATCHED RTL
# Fuzz is refused, so a hunk whose context no longer matches the frozen RTL fails
# here instead of landing in the wrong place.
eco-rtl: $(ECO_RTL)/.patched

# $(1) folder that gets the copy as rtl/, $(2) patches in the order they apply
define patched_rtl
	rm -rf $(1)/rtl
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for file in $(2); do \
	  patch -p1 -d $(1) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$file \
	    || { rm -rf $(1)/rtl; echo "$$file does not apply to rtl/"; exit 1; }; \
	done
	touch $(1)/rtl/.patched
endef

$(ECO_RTL)/.patched: $(ECO_PATCH) $(ECO_RTL_FILES)
	$(call patched_rtl,$(ECO_BUILD),$(ECO_PATCH))

# PATCHED LANE SYNTHESIS
# With its inner stages, which guide the equivalence check of the change
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL)/.patched tools/synth.tcl tools/synth.mk constraints/sce_lane_func.sdc
	$(MAKE) --no-print-directory -f tools/synth.mk $@ \
	  SYNTH_BUILD=$(ECO_BUILD)/synth SYNTH_RTL_sce_lane="$(ECO_LANE_RTL)" SYNTH_STAGES=1

# LAYOUT STAGES OF THE CHANGE
# In ECO_LANE, in the style of the frozen flow: a stage reruns only when the
# content of its inputs changes. stages/STAGE.inputs holds a digest of the
# previous stage's digest, the stage's scripts and other inputs and its
# settings; stages/STAGE.done the digest that its results were built from.
# The first stage counts the frozen lane by the digest of its final stage.
#
#   target   scan record of the start; the patched netlist with the start's
#            scan flops and chains, new registers on spare flops
#   netlist  the start takes the target's function; new parity trees on the
#            spare XOR2 gates (eco_1_netlist.odb, eco_changes.tsv)
#   place    new cells legalized, every other cell locked (eco_2_place.odb)
#   route    detailed route of the open nets (eco_3_route.odb)
#   repair   setup and hold at both corners on extracted wires, fill
#            (5_route.odb)
#   final    the frozen flow's final stage: 6_final.odb, .def, .v, .spef, .gds
#   abstract LEF and a Liberty view per corner, as for the frozen lane
#   equiv    the final netlist proved equal to the patched RTL
#   top      the frozen top read over the changed lane's abstract and
#            written to ECO_BUILD/sce_top, the array's views beside it, and
#            the top's GDS merged with the changed lane
#   top_abstract  the top's LEF and a Liberty view per corner over the
#            changed lane's and the array's views of that corner, from the
#            frozen top's parasitics, for chip integration
eco_stamp = $(or $(2),$(ECO_BUILD))/sce_lane/stages/$(1)

ECO_INPUTS_target   = $(call layout_stamp,sce_lane,final).done $(ECO_START_SDC) $(ECO_NETLIST) \
	flow/sce_lane/config.mk flow/scripts/eco_scan.tcl flow/scripts/eco_target.tcl
ECO_INPUTS_netlist  = flow/scripts/eco_netlist.tcl flow/scripts/eco_util.tcl
ECO_INPUTS_place    = flow/scripts/eco_place.tcl flow/scripts/eco_open.tcl
ECO_INPUTS_route    = flow/scripts/eco_route.tcl flow/scripts/eco_open.tcl
ECO_INPUTS_repair   = flow/scripts/eco_repair.tcl flow/scripts/eco_open.tcl flow/scripts/eco_util.tcl
ECO_INPUTS_final    = flow/scripts/report_stage.tcl
ECO_INPUTS_abstract = flow/scripts/write_abstract.tcl constraints/sce_lane_func.sdc
ECO_INPUTS_equiv    = tools/equiv_job.yaml scripts/ci_netlist.tcl designs/sce_lane_eco.json $(ECO_LANE_RTL)
ECO_INPUTS_top      = $(call layout_stamp,sce_top,final).done $(call layout_stamp,sce_mac,abstract).done \
	flow/sce_top/config.mk flow/scripts/eco_top.tcl
ECO_INPUTS_top_abstract = $(call layout_stamp,sce_top,final).done flow/scripts/write_abstract.tcl \
	constraints/sce_top_func.sdc

# $(1) stage, $(2) previous stage, $(3) the step's build folder (ECO_BUILD
# unless named). The recipe is eco_recipe_STAGE, and the flow's own macros
# find the folder through LAYOUT_BUILD, which the frozen levels' targets
# must not inherit.
define ECO_STAGE
$(call eco_stamp,$(1),$(3)).inputs: $(if $(2),$(call eco_stamp,$(2),$(3)).done) $(ECO_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ cat $(if $(2),$(call eco_stamp,$(2),$(3)).done) $(ECO_INPUTS_$(1)) /dev/null; \
	  echo '$$(ECO_SETTINGS_$(1))'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call eco_stamp,$(1),$(3)).done: private LAYOUT_BUILD = $(or $(3),$(ECO_BUILD))
$(call eco_stamp,$(1),$(3)).done: $(call eco_stamp,$(1),$(3)).inputs
	@if cmp -s $$< $$@; then touch $$@; echo "eco $(1): inputs unchanged"; else \
	  echo "eco $(1)"; $$(eco_recipe_$(1)) && cp $$< $$@; fi

.PHONY: eco-$(1)
eco-$(1): $(call eco_stamp,$(1),$(3)).done
endef

$(eval $(call ECO_STAGE,target,))
$(eval $(call ECO_STAGE,netlist,target))
$(eval $(call ECO_STAGE,place,netlist))
$(eval $(call ECO_STAGE,route,place))
$(eval $(call ECO_STAGE,repair,route))
$(eval $(call ECO_STAGE,final,repair))
$(eval $(call ECO_STAGE,abstract,final))
$(eval $(call ECO_STAGE,equiv,final))
# The frozen top over the changed lane's views (releases 1.0 and 1.1, whose
# commits build them as released); releases 1.3 and 2.3 lay their tops out anew
$(eval $(call ECO_STAGE,top,abstract))
$(eval $(call ECO_STAGE,top_abstract,top))

# SCAN STEP OF THE CHANGE
# The parity change left its six new registers on plain flops. A second step
# on the parity change's final database makes them scan flops and stitches
# them into the lane's chains, in ECO_SCAN_BUILD, so that the parity step
# and its results stay as they were released. The top is read over the
# lane of this step.
#
#   scan_stitch   registers in use with no scan input become scan flops in
#                 the chain link nearest to them (eco_1_netlist.odb, the new
#                 chain list in reports/scan_chains.txt)
#   scan_place, scan_route, scan_repair, scan_final, scan_abstract,
#   scan_equiv, scan_top, scan_top_abstract
#                 as the parity step's stages of the same name
ECO_SCAN_BUILD ?= $(ECO_BUILD)/scan
ECO_SCAN_LANE  := $(ECO_SCAN_BUILD)/sce_lane
ECO_SCAN_START := $(ECO_LANE)/6_final.odb

ECO_INPUTS_scan_stitch       = $(call eco_stamp,final).done flow/scripts/eco_scan_stitch.tcl
ECO_INPUTS_scan_place        = $(ECO_INPUTS_place)
ECO_INPUTS_scan_route        = $(ECO_INPUTS_route)
ECO_INPUTS_scan_repair       = $(ECO_INPUTS_repair)
ECO_INPUTS_scan_final        = $(ECO_INPUTS_final)
ECO_INPUTS_scan_abstract     = $(ECO_INPUTS_abstract)
ECO_INPUTS_scan_equiv        = $(ECO_INPUTS_equiv)
ECO_INPUTS_scan_top          = $(ECO_INPUTS_top)
ECO_INPUTS_scan_top_abstract = $(ECO_INPUTS_top_abstract)

$(eval $(call ECO_STAGE,scan_stitch,,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_place,scan_stitch,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_route,scan_place,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_repair,scan_route,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_final,scan_repair,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_abstract,scan_final,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_equiv,scan_final,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_top,scan_abstract,$(ECO_SCAN_BUILD)))
$(eval $(call ECO_STAGE,scan_top_abstract,scan_top,$(ECO_SCAN_BUILD)))

$(ECO_LANE_RTL): $(ECO_RTL)/.patched ;

include tools/eco.mk

# The parity step's lane through its abstract and equivalence, as released in
# 1.0 (with eco-top and eco-top_abstract, its top); the lane of both steps
# likewise, and the top over it
.PHONY: eco-scan-lane
eco-lane: eco-abstract eco-equiv
eco-scan-lane: eco-scan_abstract eco-scan_equiv
eco: eco-scan-lane eco-scan_top eco-scan_top_abstract

eco-clean:
	rm -rf $(ECO_BUILD)

# SIGN-OFF
# make signoff builds the change after the frozen levels and signs off the
# changed lane, then the frozen top on the changed lane's views.

# PATCHED TESTBENCH
# The bench, its SRAM model and the reference model are patched in copies beside the
# patched RTL, so the frozen bench still runs from its own files. The parity run's
# cases are generated there.
ECO_TB_PATCH    := eco/parity_tb.patch
ECO_MODEL_PATCH := eco/parity_model.patch
ECO_TB          := $(ECO_BUILD)/tb
ECO_CASES       := $(ECO_BUILD)/tests/cases
ECO_TB_FILES    := $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py tests/cases/generate.py))

.PHONY: eco-tb eco-bench eco-bench-build eco-bench-run

eco-tb: $(ECO_TB)/.patched

$(ECO_TB)/.patched: $(ECO_TB_PATCH) $(ECO_MODEL_PATCH) $(ECO_TB_FILES)
	rm -rf $(ECO_TB) $(ECO_BUILD)/model $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/model $(ECO_CASES)
	cp -r tb $(ECO_TB)
	cp model/*.py $(ECO_BUILD)/model/
	cp tests/cases/generate.py $(ECO_CASES)/
	for file in $(ECO_MODEL_PATCH) $(ECO_TB_PATCH); do \
	  patch -p1 -d $(ECO_BUILD) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$file \
	    || { rm -rf $(ECO_TB); echo "$$file does not apply to the bench"; exit 1; }; \
	done
	python3 $(ECO_CASES)/generate_parity.py $(ECO_CASES)
	touch $@

# PATCHED BENCH RUNS
# Every run of the frozen bench, then the parity run. ECO_BENCH_RTL=rtl runs the patched
# bench on the frozen RTL, where the parity run must fail.
ifndef BENCH_RUNS
include tb/bench.mk
endif

ECO_BENCH_BUILD  ?= $(ECO_BUILD)/bench
ECO_BENCH_RTL    ?= $(ECO_RTL)
ECO_BENCH_BINARY := $(ECO_BENCH_BUILD)/obj/Vsce_tb
ECO_BENCH_RUNS   := $(BENCH_RUNS) parity

BENCH_ARGS_parity := +test=parity +cases=$(ECO_CASES) +sram_fill=7

ECO_BENCH_SOURCES := $(ECO_TB)/.patched \
  $(if $(filter $(ECO_RTL),$(ECO_BENCH_RTL)),$(ECO_RTL)/.patched,$(wildcard $(ECO_BENCH_RTL)/*/*.sv))

# The file list is rewritten only when it changes, so that a switch of ECO_BENCH_RTL
# rebuilds the bench and a repeated call does not.
$(ECO_BENCH_BUILD)/sce_tb.f: $(ECO_BENCH_SOURCES) FORCE
	mkdir -p $(ECO_BENCH_BUILD)
	sed -e 's#^-y rtl/#-y $(ECO_BENCH_RTL)/#' -e 's#^tb/#$(ECO_TB)/#' $(ECO_TB)/sce_tb.f > $@.new
	echo +incdir+$(ECO_TB) >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BENCH_BINARY): $(ECO_BENCH_BUILD)/sce_tb.f $(ECO_BENCH_SOURCES)
	$(call bench_compile,sce_tb,$<,$(ECO_BENCH_BUILD))

eco-bench-build: $(ECO_BENCH_BINARY)

eco-bench: eco-bench-build
	@$(call bench_loop,$(ECO_BENCH_BINARY),+verilator+quiet +period_ns=$(BENCH_PERIOD),$(ECO_BENCH_RUNS),$(ECO_BENCH_BUILD))

# make eco-bench-run RUN=parity
eco-bench-run: eco-bench-build
	$(ECO_BENCH_BINARY) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD)

FORCE:

# PROJECT CHECKS ON THE CHANGE
# Scan shift, the four-state reset check, the IR sum and flat timing on the changed
# lane, with the array and the top as they are. IR and flat timing read the whole
# sign-off runs of sce_lane_eco and sce_top_eco.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHECK_SETTINGS := CHECK_BUILD=$(ECO_CHECKS) CHECK_DEF_sce_lane=$(ECO_SCAN_LANE)/6_final.def \
	CHECK_SCAN_LIST_sce_lane=$(ECO_SCAN_LANE)/reports/scan_chains.txt \
	CHECK_SIGNOFF_sce_lane=build/signoff/sce_lane_eco CHECK_SIGNOFF_sce_top=build/signoff/sce_top_eco \
	CHECK_RESET_LIST=$(ECO_CHECKS)/reset_tb.f

ECO_CHECK_TARGETS := check-scan-sce_lane check-scan-sce_top check-reset check-ir check-flat

.PHONY: checks-eco
checks-eco: eco-rtl
	@mkdir -p $(ECO_CHECKS)
	@sed -e 's#^-y rtl/#-y $(ECO_RTL)/#' tests/scan/reset_tb.f > $(ECO_CHECKS)/reset_tb.f
	@failed=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_SETTINGS) || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	echo "change: $$(( $(words $(ECO_CHECK_TARGETS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0


# HAND-OFF VIEWS OF THE CHANGE
# The changed lane's views, the top's GDS merged with it and the top's views written
# over it. The top's own netlist, parasitics and constraints are the frozen ones,
# since its layout did not change.
.PHONY: handoff-eco
handoff-eco: eco
	@mkdir -p $(HANDOFF)/eco/sce_lane $(HANDOFF)/eco/sce_top
	@cp $(ECO_SCAN_LANE)/6_final.gds $(ECO_SCAN_LANE)/6_final.v $(ECO_SCAN_LANE)/6_final.spef \
	  $(ECO_SCAN_LANE)/abstract/sce_lane.lef $(ECO_SCAN_LANE)/abstract/sce_lane_slow.lib \
	  $(ECO_SCAN_LANE)/abstract/sce_lane_typical.lib $(ECO_SCAN_LANE)/abstract/sce_lane_fast.lib \
	  $(ECO_SCAN_LANE)/reports/scan_chains.txt constraints/sce_lane_func.sdc constraints/sce_lane_shift.sdc \
	  $(HANDOFF)/eco/sce_lane/
	@cp $(ECO_SCAN_BUILD)/sce_top/6_final.gds $(ECO_SCAN_BUILD)/sce_top/6_final.v build/sce_top/6_final.spef \
	  $(ECO_SCAN_BUILD)/sce_top/abstract/sce_top.lef $(ECO_SCAN_BUILD)/sce_top/abstract/sce_top_slow.lib \
	  $(ECO_SCAN_BUILD)/sce_top/abstract/sce_top_typical.lib $(ECO_SCAN_BUILD)/sce_top/abstract/sce_top_fast.lib \
	  constraints/sce_top_func.sdc constraints/sce_top_shift.sdc $(HANDOFF)/eco/sce_top/
	@for level in sce_lane sce_top; do echo "eco/$$level: $$(ls $(HANDOFF)/eco/$$level | tr '\n' ' ')"; done

