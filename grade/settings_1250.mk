# SETTINGS OF THE 1,250 MHZ GRADE
# Read ahead of the flow's rules when make runs with GRADE=1250, so that every
# level of the grade is synthesized and laid out by the same rules as the
# 1,125 MHz design, in a folder of its own.
GRADE_LEVELS := sce_lane sce_mac sce_top
GRADE_RTL_DIR := build/g1250/rtl

SYNTH_BUILD := build/g1250/synth
SYNTH_RTL_sce_lane := $(addprefix $(GRADE_RTL_DIR)/lib/,$(notdir $(sort $(wildcard rtl/lib/*.sv)))) \
	$(addprefix $(GRADE_RTL_DIR)/lane/,$(notdir $(sort $(wildcard rtl/lane/*.sv))))
SYNTH_RTL_sce_mac := $(addprefix $(GRADE_RTL_DIR)/lib/,$(notdir $(sort $(wildcard rtl/lib/*.sv)))) \
	$(addprefix $(GRADE_RTL_DIR)/mac/,$(notdir $(sort $(wildcard rtl/mac/*.sv))))
SYNTH_RTL_sce_top := $(addprefix $(GRADE_RTL_DIR)/lib/,$(notdir $(sort $(wildcard rtl/lib/*.sv)))) \
	$(addprefix $(GRADE_RTL_DIR)/top/,$(notdir $(sort $(wildcard rtl/top/*.sv)))) \
	$(GRADE_RTL_DIR)/lane/sce_lane.sv $(GRADE_RTL_DIR)/mac/sce_mac.sv

LAYOUT_BUILD := build/g1250
$(foreach level,$(GRADE_LEVELS),$(eval SYNTH_SDC_$(level) := constraints/$(level)_1250_func.sdc))
$(foreach level,$(GRADE_LEVELS),$(eval LAYOUT_SDC_$(level) := constraints/$(level)_1250_func.sdc))
$(foreach level,$(GRADE_LEVELS),$(eval LAYOUT_NETLIST_$(level) := $(SYNTH_BUILD)/$(level)/synth.v))
$(foreach level,$(GRADE_LEVELS),$(eval LAYOUT_CONFIG_$(level) := flow/$(level)/config_1250.mk))
LAYOUT_CONFIG_SHARED := flow/grade_spares.mk
