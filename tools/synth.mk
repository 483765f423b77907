# SYNTHESIS
# gatesyn at the slow corner (SS, 0.63 V, 100 C), one level at a time. The lane and
# the multiply array are built on their own; the top holds them as black boxes.

SYNTH_TOOL    ?= gatesyn
SYNTH_BUILD   ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= medium

# Any word here makes synthesis also write its inner stages to LEVEL/stages,
# which guide the equivalence check and leave the netlist as it is.
SYNTH_STAGES  ?=

# Vt flavours; the first one gives every flop
SYNTH_VT      ?= LVT RVT SLVT

SYNTH_LEVELS  := sce_lane sce_mac sce_top

SYNTH_RTL_sce_lane ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
SYNTH_RTL_sce_mac  ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mac/*.sv))
SYNTH_RTL_sce_top  ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                      rtl/lane/sce_lane.sv rtl/mac/sce_mac.sv
SYNTH_BOXES_sce_top := -blackbox sce_lane -blackbox sce_mac

# Each level's functional SDC sets the clock; a grade names its own
synth_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(1)_func.sdc)

# Kit cells and macros that the RTL instantiates, as models for lint
LINT_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

export SYNTH_THREADS SYNTH_EFFORT SYNTH_VT SYNTH_STAGES

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) synth-counts rtl-lint

synth: $(addprefix synth-,$(SYNTH_LEVELS))
	@cat $(foreach level,$(SYNTH_LEVELS),$(SYNTH_BUILD)/$(level)/counts.txt)

# $(1) level
define SYNTH_LEVEL_RULES
synth-$(1): $(SYNTH_BUILD)/$(1)/synth.v

$(SYNTH_BUILD)/$(1)/synth.v: tools/synth.tcl $(call synth_sdc,$(1)) $(SYNTH_RTL_$(1))
	@mkdir -p $(SYNTH_BUILD)/$(1)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(SYNTH_BUILD)/$(1) $(call synth_sdc,$(1)) \
	  $(SYNTH_BOXES_$(1)) $(SYNTH_RTL_$(1)) > $(SYNTH_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_BUILD)/$(1)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_BUILD)/$(1)/synth.log
	@cat $(SYNTH_BUILD)/$(1)/counts.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call SYNTH_LEVEL_RULES,$(level))))

rtl-lint:
	$(SYNTH_TOOL) lint --rules chip --top sce_top --threads $(SYNTH_THREADS) \
	  $(foreach model,$(LINT_MODELS),--ours $(model)) \
	  $(sort $(wildcard rtl/lib/*.sv rtl/lane/*.sv rtl/mac/*.sv rtl/top/*.sv))

# Setup and hold of each netlist in OpenSTA, per mode, with ideal clocks and no wires
STA_TOOL ?= sta

.PHONY: synth-timing
synth-timing: synth
	@for level in $(SYNTH_LEVELS); do for mode in func shift; do \
	  LEVEL=$$level MODE=$$mode NETLIST=$(SYNTH_BUILD)/$$level/synth.v REPORT=$(SYNTH_BUILD)/$$level/sta_$$mode.txt \
	    $(STA_TOOL) -threads $(SYNTH_THREADS) -no_splash -exit scripts/netlist_timing.tcl \
	    > $(SYNTH_BUILD)/$$level/sta_$$mode.log 2>&1 || exit 1; \
	  echo "$$level $$mode: $$(grep -h 'worst slack' $(SYNTH_BUILD)/$$level/sta_$$mode.txt | tr '\n' ' ')"; \
	done; done
