# RELEASE 1.2
# The 1,125 MHz line's top at register map revision 1.1, as a functional
# change with new cells on release 1.1's routed top. Its RTL is release 1.1's
# (rtl/ with the parity change) with the change of the register file, the
# status unit and the top's wiring that release 2.2 made: the two lines' files
# agree there, so the patch is the grade's own text. rtl/ and every earlier
# folder stay as they are, so that releases 1.1, 2.1 and 2.2 build as released.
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

include eco/eco12_bench.mk eco/eco12_trace.mk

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

# One layout stage: $(1) the stage's name in flow/scripts/eco12_$(1).tcl and
# its log, $(2) its own settings, $(3) the log lines to show
define r12_stage
	SCRIPTS_DIR=$(FLOW_HOME)/scripts ECO12_SCRIPTS=$(abspath flow/scripts) \
	  REPORTS_DIR=$(abspath $(R12_LAYOUT))/reports RESULTS_DIR=$(abspath $(R12_LAYOUT)) $(2) \
	  $(LAYOUT_TOOL) -threads $(SIGNOFF_THREADS) -exit flow/scripts/eco12_$(1).tcl > $(R12_LAYOUT)/logs/eco12_$(1).log 2>&1 \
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
.PHONY: r12-scan
r12-scan:
	$(call r12_stage,scan,ECO12_CLOCK_DB=$(abspath $(R12_LAYOUT))/eco12_3_clock.odb ECO12_LEAF_PENALTY=20,FLW-2450)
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
