# RELEASE 1.2
# The 1,125 MHz line's top at register map revision 1.1, as a functional
# change with new cells on release 1.1's routed top. Its RTL is release 1.1's
# (rtl/ with the parity change) with the change of the register file, the
# status unit and the top's wiring that release 2.2 made: the two lines' files
# agree there, so the patch is the grade's own text. Release 1.3 keeps this
# RTL, its synthesis and its benches.
#
# The layout stages below (make r12) and their record build release 1.2 as
# released at commit e1b3091. Since the synthesis script lost its reset false
# path, the frozen top that they start from is laid out from another netlist,
# so they are outside make signoff and CI; release 1.3 lays its top out anew
# (flow/releases.mk).
R12         ?= $(ECO_BUILD)/r12
R12_RTL     := $(R12)/rtl
R12_PATCHES := $(ECO_PATCH) grade/rtl_eco22.patch

.PHONY: r12-rtl
r12-rtl: $(R12_RTL)/.patched

$(R12_RTL)/.patched: $(R12_PATCHES) $(ECO_RTL_FILES)
	$(call patched_rtl,$(R12),$(R12_PATCHES))

# SYNTHESIS OF THE CHANGED TOP
# By the 1,125 MHz top's rules, with the partitions as boxes: the reference of
# the equivalence check and the target of the netlist change
R12_SYNTH     := $(R12)/synth
R12_TOP_RTL   := $(addprefix $(R12)/,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	rtl/lane/sce_lane.sv rtl/mac/sce_mac.sv)
R12_NETLIST   := $(R12_SYNTH)/sce_top/synth.v

.PHONY: r12-synth
r12-synth: $(R12_NETLIST)

$(R12_NETLIST): $(R12_RTL)/.patched tools/synth.tcl tools/synth.mk constraints/sce_top_func.sdc
	$(MAKE) --no-print-directory -f tools/synth.mk $@ SYNTH_BUILD=$(R12_SYNTH) SYNTH_RTL_sce_top="$(R12_TOP_RTL)"

$(R12_TOP_RTL): $(R12_RTL)/.patched ;

include eco/eco12_bench.mk eco/eco12_trace.mk eco/eco12_review.mk

# WEIGHT PORT'S SPARE ENTRY
# The mutant check's survivor in sce_skid's spare data, at the weight port: the
# array's beat port never stalls a beat that the skid offers, so the spare entry
# never fills. The proof compares the skid with the mutant on free inputs ahead
# of the beat port; its self-test lets the beat port's queue stall and must fail.
# The mutant is made from the RTL, and both of its edits must take.
R12_PROOF := $(R12)/proof

# $(1) task, $(2) verdict it must reach, $(3) what that verdict means
define r12_proof_task
	@cd $(R12_PROOF) && sby -f weight_port.sby $(1) > $(1).log 2>&1; \
	if grep -q 'DONE ($(2)' $(1).log; then echo "PASS weight port $(1): $(3)"; \
	else tail -3 $(1).log; echo "FAIL weight port $(1): it did not end in $(2)"; exit 1; fi
endef

.PHONY: proof-weight-port
proof-weight-port: $(R12_RTL)/.patched
	@rm -rf $(R12_PROOF) && mkdir -p $(R12_PROOF)
	@cp $(R12_RTL)/lib/sce_fifo.sv $(R12_RTL)/mac/mac_input.sv $(R12_RTL)/top/sce_skid.sv \
	  tests/formal/weight_port_miter.sv tests/formal/weight_port.sby $(R12_PROOF)/
	@sed -e 's/^module sce_skid #(/module sce_skid_mutant #(/' -e "s/^    if (!spare_valid)$$/    if (!1'b1)/" \
	  $(R12_PROOF)/sce_skid.sv > $(R12_PROOF)/sce_skid_mutant.sv
	@test $$(diff $(R12_PROOF)/sce_skid.sv $(R12_PROOF)/sce_skid_mutant.sv | grep -c '^>') -eq 2 \
	  || { echo "FAIL weight port: the mutant's two edits do not both apply to sce_skid.sv"; exit 1; }
	$(call r12_proof_task,prove,PASS,the spare entry's mutant equals the skid)
	$(call r12_proof_task,stall_selftest,FAIL,with a stalling beat port the mutant differs)
	$(call r12_proof_task,cover,PASS,a beat moves on while the next is taken)

# NETLIST STAGE
# The comparison of release 1.1's final top with the changed RTL's synthesis
# for the registers whose next state changes, then the stage that makes those
# edits and the spare groups on the routed start
R12_LAYOUT  := $(R12)/layout/sce_top
R12_START   := $(ECO_SCAN_BUILD)/sce_top
R12_CHANGED := u_csr.ctrl[[]3]* u_csr.w_data[[]3]* u_status.clear_seen* u_status.sticky[[]*]* \
	u_csr.s_axi_rdata[[]0]* u_csr.s_axi_rdata[[]3]*

# The stages run at a fixed thread count, since the router's result depends on it
R12_THREADS := 8

# One layout stage: $(1) the stage's name in flow/scripts/eco12_$(1).tcl and
# its log, $(2) its own settings, $(3) the log lines to show
define r12_stage
	SCRIPTS_DIR=$(FLOW_HOME)/scripts ECO12_SCRIPTS=$(abspath flow/scripts) \
	  REPORTS_DIR=$(abspath $(R12_LAYOUT))/reports RESULTS_DIR=$(abspath $(R12_LAYOUT)) $(2) \
	  $(LAYOUT_TOOL) -threads $(R12_THREADS) -exit flow/scripts/eco12_$(1).tcl > $(R12_LAYOUT)/logs/eco12_$(1).log 2>&1 \
	  || { tail -5 $(R12_LAYOUT)/logs/eco12_$(1).log; exit 1; }
	@grep -h '$(3)' $(R12_LAYOUT)/logs/eco12_$(1).log
endef

# The spare groups take the grade top's kinds and sizes from its settings
r12_grade_spare = $(shell sed -n 's/^export UNIT_SPARE_$(1) *= *//p' flow/grade_spares.mk)
r12_spares = UNIT_SPARE_GATES="$(call r12_grade_spare,GATES)" UNIT_SPARE_TIE=$(call r12_grade_spare,TIE) \
	UNIT_SPARE_EVERY=$(call r12_grade_spare,EVERY) UNIT_SPARE_LEAST=$(call r12_grade_spare,LEAST) \
	UNIT_SPARE_SUBUNITS="u_xbar?u_request u_xbar?u_response" \
	UNIT_SPARE_SKIP="u_core_reset?* u_control_reset?* u_load_port?pin_*"

# Hold delays from the misses at FF and SS of runs r12-first and r12-second:
# input, buffers
R12_HOLD_BUFFER := BUFx2_ASAP7_75t_R
R12_TAP_BUFFER  := BUFx4_ASAP7_75t_R
R12_HOLD_DELAYS := u_status.clear_seen$$_DFF_P_/D 9 u_status.sticky[3]$$_DFF_P_/D 6 \
	u_status.sticky[0]$$_DFF_P_/D 1 u_status.sticky[1]$$_DFF_P_/D 1 u_csr.w_data[3]$$_DFFE_PP_/D 1

.PHONY: r12-netlist
r12-netlist: $(R12_NETLIST)
	@rm -rf $(R12_LAYOUT) && mkdir -p $(R12_LAYOUT)/reports $(R12_LAYOUT)/logs
	python3 scripts/eco12_compare.py $(R12_START)/6_final.v $(R12_NETLIST) --tcl $(R12_LAYOUT)/eco12_changes.tcl \
	  --registers $(foreach pattern,$(R12_CHANGED),'$(pattern)') | tee $(R12_LAYOUT)/reports/eco12_compare.txt | cut -c1-200
	$(call r12_stage,netlist,ECO12_START=$(abspath $(R12_START))/6_final.odb \
	  ECO12_CHANGES=$(abspath $(R12_LAYOUT))/eco12_changes.tcl $(r12_spares) ECO12_HOLD_DELAYS='$(R12_HOLD_DELAYS)' \
	  ECO12_HOLD_BUFFER=$(R12_HOLD_BUFFER) ECO12_TAP_BUFFER=$(R12_TAP_BUFFER),FLW-2410)

# EQUIVALENCE TRIAL OF THE NETLIST STAGE
# Until the clock and scan stages exist, the netlist stage's database with
# its new flops hung on their domains' clock nets, judged by sign-off's
# equivalence check alone against the synthesis of the changed RTL
R12_TRIAL := $(R12)/trial

.PHONY: r12-equiv-trial
r12-equiv-trial:
	@mkdir -p $(R12_TRIAL) && touch $(R12_TRIAL)/6_final.gds
	ECO12_NETLIST_DB=$(abspath $(R12_LAYOUT))/eco12_1_netlist.odb ECO12_SCRIPTS=$(abspath flow/scripts) \
	  ECO12_TRIAL_DEF=$(abspath $(R12_TRIAL))/6_final.def \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco12_trial_clocks.tcl > $(R12_TRIAL)/trial.log 2>&1 || { tail -5 $(R12_TRIAL)/trial.log; exit 1; }
	signoff run signoff/sce_top_eco2.toml --only equiv -j $(SIGNOFF_THREADS) -D layout=$(R12_TRIAL) --out $(R12_TRIAL)/signoff

# PLACEMENT STAGE
# The new cells and spare groups into the start's fill; the crossbar's,
# arbiter's and pool's groups keep out of the strip's band under the array.
R12_BAND       := 125 275
R12_BAND_UNITS := u_request u_response u_mac_arb u_pool
R12_FILL_CELLS := $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

.PHONY: r12-place
r12-place:
	$(call r12_stage,place,ECO12_NETLIST_DB=$(abspath $(R12_LAYOUT))/eco12_1_netlist.odb \
	  ECO12_BAND_LOW=$(word 1,$(R12_BAND)) ECO12_BAND_HIGH=$(word 2,$(R12_BAND)) ECO12_BAND_UNITS="$(R12_BAND_UNITS)" \
	  ECO12_FILL_CELLS="$(R12_FILL_CELLS)",FLW-2430\|DPL)

# CLOCK STAGE
# Each new flop on the nearest free-running leaf of its domain, at most
# R12_LEAF_NEW new sinks a leaf
R12_LEAF_NEW := 4

.PHONY: r12-clock
r12-clock:
	$(call r12_stage,clock,ECO12_PLACE_DB=$(abspath $(R12_LAYOUT))/eco12_2_place.odb ECO12_LEAF_NEW=$(R12_LEAF_NEW),FLW-2440)

# SCAN STAGE
# A flop joins a chain beside a chain flop of its own leaf where one lies within
# the penalty of the nearest, so that a shift link stays on one leaf
R12_LEAF_PENALTY := 20

.PHONY: r12-scan
r12-scan:
	$(call r12_stage,scan,ECO12_CLOCK_DB=$(abspath $(R12_LAYOUT))/eco12_3_clock.odb ECO12_LEAF_PENALTY=$(R12_LEAF_PENALTY),FLW-2450)
	@grep -h '^chain' $(R12_LAYOUT)/reports/eco12_scan.rpt

# ROUTING STAGE
# The changed nets within the top's routing layers, the clock tree's other
# wires fixed
R12_NEW_REGISTERS := u_csr.ctrl[3]$$_DFFE_PP_ u_csr.w_data[3]$$_DFFE_PP_ u_status.clear_seen$$_DFF_P_

.PHONY: r12-route
r12-route:
	$(call r12_stage,route,ECO12_SCAN_DB=$(abspath $(R12_LAYOUT))/eco12_4_scan.odb \
	  ECO12_SIGNAL_LAYERS=M2-M7 ECO12_CLOCK_LAYERS=M2-M7 ECO12_LAYERS=M2-M7 \
	  ECO12_NEW_REGISTERS='$(R12_NEW_REGISTERS)',FLW-246)

# FINAL STAGE
# The flow's final report and GDS on the routed change, in a layout folder
# that holds release 1.1's changed lane and the array beside the top
r12_flow = LAYOUT_BUILD=$(R12)/layout LAYOUT_NETLIST_sce_top=$(R12_NETLIST)

.PHONY: r12-final r12-orfs
r12-final:
	@for block in sce_lane sce_mac; do \
	  source=$$( [ $$block = sce_lane ] && echo $(ECO_SCAN_LANE) || echo $(call layout_dir,sce_mac) ); \
	  mkdir -p $(R12)/layout/$$block/abstract && cp $$source/6_final.gds $(R12)/layout/$$block/ && \
	  cp $$source/abstract/* $(R12)/layout/$$block/abstract/ || exit 1; \
	done
	cp $(R12_LAYOUT)/eco12_5_route.odb $(R12_LAYOUT)/6_1_fill.odb
	cp $(call layout_dir,sce_top)/6_final.sdc $(R12_LAYOUT)/6_1_fill.sdc
	cp $(call layout_dir,sce_top)/6_final.sdc $(R12_LAYOUT)/6_final.sdc
	cp $(call layout_dir,sce_top)/flow.sdc $(R12_LAYOUT)/flow.sdc
	$(MAKE) --no-print-directory r12-orfs $(r12_flow) R12_ORFS_TARGETS='do-6_report do-gds' \
	  > $(R12_LAYOUT)/logs/eco12_final.log 2>&1 || { tail -30 $(R12_LAYOUT)/logs/eco12_final.log; exit 1; }
	@ls -la $(R12_LAYOUT)/6_final.def $(R12_LAYOUT)/6_final.gds

r12-orfs:
	$(call layout_orfs,sce_top,$(R12_ORFS_TARGETS))

# PICTURE OF THE CHANGE
# The changed nets alone over the cells of the strip, from a comparison of the
# changed top's DEF with the start's
R12_IMAGE_AREA := 0 0 415 50

.PHONY: r12-image r12-view
r12-image:
	-python3 scripts/eco22_record.py --changed-def $(R12)/changed.def $(R12_START)/6_final.def \
	  $(R12_LAYOUT)/6_final.def > $(R12_LAYOUT)/reports/eco12_compare_def.txt
	ECO22_CHANGED_DEF=$(abspath $(R12))/changed.def ECO22_IMAGE=$(abspath $(R12))/sce_top_1.2_change.png \
	ECO22_IMAGE_AREA="$(R12_IMAGE_AREA)" \
	$(MAKE) --no-print-directory r12-view $(r12_flow) R12_VIEW_SCRIPT=flow/scripts/eco22_image.tcl R12_VIEW_LOG=eco12_image

r12-view:
	$(call layout_view,sce_top,$(R12_VIEW_SCRIPT),$(R12_VIEW_LOG))

# TOP'S VIEWS
# Liberty at each corner over the partitions' views of that corner, and the
# abstract LEF, which must equal release 1.1's
.PHONY: r12-abstract r12-abstract-run
r12-abstract:
	$(MAKE) --no-print-directory r12-abstract-run $(r12_flow) > $(R12_LAYOUT)/logs/eco12_abstract.log 2>&1 \
	  || { tail -30 $(R12_LAYOUT)/logs/eco12_abstract.log; exit 1; }
	@ls $(R12_LAYOUT)/abstract

r12-abstract-run:
	$(call layout_recipe_abstract,sce_top)

# STAGES IN ORDER
# From release 1.1's final top to the change's views. A stage runs again only
# when the digest of its inputs' content and its settings changes.
R12_STAGES := $(R12)/stages

R12_INPUTS_netlist  = $(call eco_stamp,scan_top,$(ECO_SCAN_BUILD)).done $(R12_NETLIST) scripts/eco12_compare.py \
	flow/scripts/eco12_netlist.tcl flow/scripts/eco_query.tcl flow/grade_spares.mk
R12_INPUTS_place    = flow/scripts/eco12_place.tcl flow/scripts/eco_query.tcl
R12_INPUTS_clock    = flow/scripts/eco12_clock.tcl flow/scripts/eco_query.tcl
R12_INPUTS_scan     = flow/scripts/eco12_scan.tcl flow/scripts/eco_query.tcl
R12_INPUTS_route    = flow/scripts/eco12_route.tcl flow/scripts/eco_query.tcl
R12_INPUTS_final    = $(call eco_stamp,scan_abstract,$(ECO_SCAN_BUILD)).done $(call layout_stamp,sce_mac,abstract).done \
	$(call layout_stamp,sce_top,final).done flow/sce_top/config.mk
R12_INPUTS_abstract = flow/scripts/write_abstract.tcl constraints/sce_top_func.sdc flow/sce_top/config.mk

R12_SETTINGS_netlist = $(R12_THREADS) $(R12_CHANGED) $(R12_HOLD_DELAYS) $(R12_HOLD_BUFFER) $(R12_TAP_BUFFER) $(r12_spares)
R12_SETTINGS_place   = $(R12_BAND) $(R12_BAND_UNITS) $(R12_FILL_CELLS)
R12_SETTINGS_clock   = $(R12_LEAF_NEW)
R12_SETTINGS_scan    = $(R12_LEAF_PENALTY)
R12_SETTINGS_route   = $(R12_NEW_REGISTERS)

# $(1) stage, $(2) the stage before
define R12_STAGE
$(R12_STAGES)/$(1).inputs: $(if $(2),$(R12_STAGES)/$(2).done) $(R12_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ cat $(if $(2),$(R12_STAGES)/$(2).done) $(R12_INPUTS_$(1)) /dev/null; \
	  echo '$$(R12_SETTINGS_$(1))'; } | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(R12_STAGES)/$(1).done: $(R12_STAGES)/$(1).inputs
	@if cmp -s $$< $$@; then touch $$@; echo "release 1.2 $(1): inputs unchanged"; else \
	  echo "release 1.2 $(1)"; $(MAKE) --no-print-directory r12-$(1) && cp $$< $$@; fi
endef

$(eval $(call R12_STAGE,netlist,))
$(eval $(call R12_STAGE,place,netlist))
$(eval $(call R12_STAGE,clock,place))
$(eval $(call R12_STAGE,scan,clock))
$(eval $(call R12_STAGE,route,scan))
$(eval $(call R12_STAGE,final,route))
$(eval $(call R12_STAGE,abstract,final))

# make r12 builds release 1.1 with its parity change, the changed RTL's
# synthesis, and the stages
.PHONY: r12 r12-layout
r12-layout: $(R12_STAGES)/abstract.done

r12: eco r12-synth
	$(MAKE) --no-print-directory r12-layout

# RECORD OF THE CHANGE
# The changed top against release 1.1's final top: cells, pins and each changed
# net with its reason, with sign-off's counts of the changed top, and a DEF of
# the changed nets for the picture. The self-test moves one start cell and must
# fail.
R12_RECORD        := $(R12)/record
R12_SIGNOFF       ?= build/signoff/sce_top_eco2
R12_SIGNOFF_START ?= build/signoff/sce_top_eco
r12_record_run = python3 scripts/eco12_record.py $(1) $(2) --registers $(foreach register,$(R12_NEW_REGISTERS),'$(register)')

.PHONY: r12-record
r12-record:
	@mkdir -p $(R12_RECORD)
	@$(call r12_record_run,$(R12_START)/6_final.def,$(R12_LAYOUT)/6_final.def) --signoff-report $(R12_SIGNOFF)/report.json \
	  --changed-def $(R12_RECORD)/changed.def > $(R12_RECORD)/record.txt; code=$$?; \
	sed -n '1,5p' $(R12_RECORD)/record.txt; grep -h '^\(PASS\|FAIL\) record' $(R12_RECORD)/record.txt || echo "FAIL record: no result"; \
	test $$code -eq 0
	@awk '/^COMPONENTS/ {inside = 1} inside && /^ *- _/ && /PLACED \( [0-9]+ / && !done {sub(/PLACED \( [0-9]+ /, "PLACED ( 0 "); done = 1} {print}' \
	  $(R12_LAYOUT)/6_final.def > $(R12_RECORD)/moved_cell.def
	@if $(call r12_record_run,$(R12_START)/6_final.def,$(R12_RECORD)/moved_cell.def) > $(R12_RECORD)/selftest.txt 2>&1; then \
	  echo "FAIL record selftest: a moved start cell was not found"; exit 1; \
	elif grep -q '^FAIL record: start cell .* changed' $(R12_RECORD)/selftest.txt; then \
	  echo "PASS record selftest: a moved start cell fails"; \
	else tail -3 $(R12_RECORD)/selftest.txt; echo "FAIL record selftest: it failed for another reason"; exit 1; fi

# CLOCKS AND PATHS BEFORE AND AFTER
# From the sign-off runs of release 1.1's top and the changed top, through the
# partitions' views of each corner: each domain's insertion and skew, the slew
# and hold slack at every sink of the leaves that took new sinks, and the worst
# slack of each changed path class, at SS and FF in both modes. The clock
# read's self-test adds 200 ps of hold uncertainty and must fail.
r12_view_libs = $(ECO_SCAN_LANE)/abstract/sce_lane_$(1).lib $(call layout_dir,sce_mac)/abstract/sce_mac_$(1).lib
r12_corner_view = $(if $(filter SS,$(1)),slow,fast)

# $(1) side, $(2) sign-off run, $(3) corner, $(4) mode, $(5) SDC
r12_clock_read = READ_NETLIST=$(2)/layout/final.v READ_SPEF=$(2)/parasitics/$(3).spef READ_SDC=$(5) \
	READ_CORNER=$(3) READ_MODE=$(4) READ_LIBS="$(call r12_view_libs,$(call r12_corner_view,$(3)))" \
	READ_LEAVES="$$leaves" READ_OUT=$(R12_RECORD)/clocks/$(1) \
	$(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit scripts/eco12_clock_read.tcl > $(R12_RECORD)/clocks/$(1)_$(3)_$(4).log 2>&1

r12_paths = PATHS_NETLIST=$(2)/layout/final.v PATHS_SPEF=$(2)/parasitics/$(3).spef PATHS_SDC=constraints/sce_top_$(4).sdc \
	PATHS_CORNER=$(3) PATHS_LIBS="$(call r12_view_libs,$(call r12_corner_view,$(3)))" PATHS_CLASSES=tests/eco12_path_classes.txt \
	PATHS_TOP=sce_top PATHS_OUT=$(R12_RECORD)/paths/$(1)_$(3)_$(4).tsv \
	$(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit scripts/timing_paths.tcl > $(R12_RECORD)/paths/$(1)_$(3)_$(4).log 2>&1

.PHONY: r12-timing
r12-timing:
	@rm -rf $(R12_RECORD)/clocks $(R12_RECORD)/paths $(R12_RECORD)/selftest
	@mkdir -p $(R12_RECORD)/clocks $(R12_RECORD)/paths
	@leaves="$$(awk '/^leaf clknet/ {print $$2}' $(R12_LAYOUT)/reports/eco12_clock.rpt)"; \
	test -n "$$leaves" || { echo "FAIL clock read: no touched leaf in $(R12_LAYOUT)/reports/eco12_clock.rpt"; exit 1; }; \
	failed=0; \
	for corner in SS FF; do for mode in func shift; do \
	  $(call r12_clock_read,before,$(R12_SIGNOFF_START),$${corner},$${mode},constraints/sce_top_$${mode}.sdc); \
	  grep -h '^\(PASS\|FAIL\) clock_read' $(R12_RECORD)/clocks/before_$${corner}_$$mode.log \
	    || { echo "FAIL clock read before $$corner $$mode: no result"; failed=1; }; \
	  $(call r12_clock_read,after,$(R12_SIGNOFF),$${corner},$${mode},constraints/sce_top_$${mode}.sdc) || failed=1; \
	  grep -h '^\(PASS\|FAIL\) clock_read' $(R12_RECORD)/clocks/after_$${corner}_$$mode.log \
	    || { echo "FAIL clock read after $$corner $$mode: no result"; failed=1; }; \
	  for side in before after; do \
	    run=$$([ $$side = before ] && echo $(R12_SIGNOFF_START) || echo $(R12_SIGNOFF)); \
	    $(call r12_paths,$${side},$${run},$${corner},$${mode}) || { tail -2 $(R12_RECORD)/paths/$${side}_$${corner}_$$mode.log; failed=1; }; \
	  done; \
	done; done; \
	mkdir -p $(R12_RECORD)/selftest; \
	{ cat constraints/sce_top_func.sdc; echo 'set_clock_uncertainty -hold 200 [all_clocks]'; } > $(R12_RECORD)/selftest/hold.sdc; \
	$(call r12_clock_read,selftest,$(R12_SIGNOFF),FF,func,$(R12_RECORD)/selftest/hold.sdc); \
	if grep -q '^FAIL clock_read FF func: [0-9]* sinks miss hold' $(R12_RECORD)/clocks/selftest_FF_func.log; then \
	  echo "PASS clock read selftest: 200 ps of hold uncertainty fails"; \
	else echo "FAIL clock read selftest: 200 ps of hold uncertainty did not fail"; failed=1; fi; \
	python3 scripts/eco12_tables.py $(R12_RECORD) > $(R12_RECORD)/tables.txt || failed=1; \
	tail -1 $(R12_RECORD)/tables.txt; \
	rm -rf $(R12)/tables_selftest && mkdir -p $(R12)/tables_selftest && \
	cp -r $(R12_RECORD)/clocks $(R12_RECORD)/paths $(R12)/tables_selftest/ && \
	sed -i '0,/\thold\t[0-9.]*\t/s//\thold\t-1.0\t/' $(R12)/tables_selftest/paths/after_FF_func.tsv; \
	if python3 scripts/eco12_tables.py $(R12)/tables_selftest > $(R12)/tables_selftest.txt 2>&1; then \
	  echo "FAIL tables selftest: a negative hold slack passed"; failed=1; \
	else grep -q '^FAIL tables: .* hold FF func: -1.0 ps' $(R12)/tables_selftest.txt \
	  && echo "PASS tables selftest: a negative hold slack fails" \
	  || { echo "FAIL tables selftest: it failed for another reason"; failed=1; }; fi; \
	rm -rf $(R12)/tables_selftest; \
	test $$failed -eq 0

# PROJECT CHECKS ON RELEASE 1.2
# Scan shift of the changed top's final netlist through release 1.1's lane and
# the array, the four-state reset check on the changed RTL, the top's layout
# targets, the summed IR drop and flat timing from the whole sign-off runs of
# sce_lane_eco, sce_mac and sce_top_eco2; then the change's own checks.
R12_CHECKS := $(R12)/checks
R12_CHECK_SETTINGS = CHECK_BUILD=$(R12_CHECKS) CHECK_LAYOUT_BUILD=$(R12)/layout CHECK_SYNTH_BUILD=$(R12_SYNTH) \
	CHECK_DEF_sce_lane=$(ECO_SCAN_LANE)/6_final.def CHECK_DEF_sce_mac=$(call layout_dir,sce_mac)/6_final.def \
	CHECK_DEF_sce_top=$(R12_LAYOUT)/6_final.def CHECK_SCAN_LIST_sce_top=$(R12_LAYOUT)/reports/scan_chains.txt \
	CHECK_SIGNOFF_sce_lane=build/signoff/sce_lane_eco CHECK_SIGNOFF_sce_top=$(R12_SIGNOFF) \
	CHECK_RESET_LIST=$(R12_CHECKS)/reset_tb.f

R12_CHECK_TARGETS := check-scan-sce_top check-reset check-layout-sce_top check-ir check-flat
R12_OWN_CHECKS    := r12-record r12-timing r12-views bench-r12 bench-r12-on-r11 bench-r12-chain check-trace-r12 \
	check-trace-lines bench-r12-review bench-r12-review-on-r11 proof-weight-port check-chain-table-r12

.PHONY: checks-r12
checks-r12: r12-rtl r12-tb
	@mkdir -p $(R12_CHECKS)
	@sed -e 's#^-y rtl/#-y $(R12_RTL)/#' tests/scan/reset_tb.f > $(R12_CHECKS)/reset_tb.f
	@failed=0; \
	for target in $(R12_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(R12_CHECK_SETTINGS) || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	for target in $(R12_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "$$target failed"; }; \
	done; \
	echo "release 1.2: $$(( $(words $(R12_CHECK_TARGETS) $(R12_OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# VIEWS
# The changed top's abstract LEF must equal release 1.1's byte for byte, and
# its SDC the one that release 1.1's views were written with
.PHONY: r12-views
r12-views:
	@for file in sce_top.lef sce_top.sdc; do \
	  cmp -s $(R12_LAYOUT)/abstract/$$file $(R12_START)/abstract/$$file \
	    && echo "PASS views: $$file equals release 1.1's" \
	    || { echo "FAIL views: $$file differs from release 1.1's"; exit 1; }; \
	done

# HAND-OFF VIEWS
# The changed top's GDS, netlist, SPEF, LEF, Liberty at three corners, the
# constraints and the chain list, with the change's database, DEF and record
.PHONY: handoff-r12
handoff-r12: r12
	@mkdir -p $(HANDOFF)/r12/sce_top/change
	@cp $(R12_LAYOUT)/6_final.gds $(R12_LAYOUT)/6_final.v $(R12_LAYOUT)/6_final.spef \
	  $(R12_LAYOUT)/abstract/sce_top.lef $(R12_LAYOUT)/abstract/sce_top_slow.lib \
	  $(R12_LAYOUT)/abstract/sce_top_typical.lib $(R12_LAYOUT)/abstract/sce_top_fast.lib \
	  $(R12_LAYOUT)/reports/scan_chains.txt constraints/sce_top_func.sdc constraints/sce_top_shift.sdc \
	  $(HANDOFF)/r12/sce_top/
	@cp $(R12_LAYOUT)/6_final.odb $(R12_LAYOUT)/6_final.def $(R12_LAYOUT)/reports/eco12_netlist.rpt \
	  $(R12_LAYOUT)/reports/eco12_place.rpt $(R12_LAYOUT)/reports/eco12_clock.rpt $(R12_LAYOUT)/reports/eco12_scan.rpt \
	  $(HANDOFF)/r12/sce_top/change/
	@for folder in sce_top sce_top/change; do echo "r12/$$folder: $$(ls $(HANDOFF)/r12/$$folder | tr '\n' ' ')"; done


# PICTURE OF THE WHOLE TOP
# Every cell of the changed top from its DEF, the change's own cells in red and
# the spare groups in blue, drawn with the klayout Python module, since the
# layout tool draws no highlight without its window
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
R12_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(R12)/layout/sce_lane/abstract/sce_lane.lef $(R12)/layout/sce_mac/abstract/sce_mac.lef

.PHONY: r12-top-image
r12-top-image:
	$(PICTURE_PYTHON) scripts/eco12_picture.py $(R12_LAYOUT)/6_final.def $(R12)/sce_top_1.2_cells.png $(R12_PICTURE_LEFS) \
	  --new 'eco12_*' --registers $(foreach register,$(R12_NEW_REGISTERS),'$(register)')

# RECORD FILES
# The lists behind the change's record, copied into runs/ with a first line
# that names the rule and script that wrote each
R12_RUNS := runs/eco-1.2
r12_runs_file = { echo "Generated by make $(2) ($(3)); do not edit."; cat $(1); } > $(R12_RUNS)/$(notdir $(1)) || exit 1;

.PHONY: r12-runs-files
r12-runs-files:
	@mkdir -p $(R12_RUNS)
	@$(call r12_runs_file,$(R12_LAYOUT)/reports/eco12_netlist.rpt,r12-netlist,flow/scripts/eco12_netlist.tcl)
	@$(call r12_runs_file,$(R12_LAYOUT)/reports/eco12_place.rpt,r12-place,flow/scripts/eco12_place.tcl)
	@$(call r12_runs_file,$(R12_LAYOUT)/reports/eco12_clock.rpt,r12-clock,flow/scripts/eco12_clock.tcl)
	@$(call r12_runs_file,$(R12_LAYOUT)/reports/eco12_scan.rpt,r12-scan,flow/scripts/eco12_scan.tcl)
	@$(call r12_runs_file,$(R12_RECORD)/record.txt,r12-record,scripts/eco12_record.py)
	@$(call r12_runs_file,$(R12_RECORD)/tables.txt,r12-timing,scripts/eco12_tables.py)
	@ls $(R12_RUNS)
