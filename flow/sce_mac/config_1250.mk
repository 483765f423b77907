include $(FLOW_ROOT)/sce_mac/config.mk

# PLACEMENT
# Spare gates and scan flops by unit
include $(FLOW_ROOT)/grade_spares.mk
export UNIT_SPARE_SUBUNITS =

# CLOCK TREE
# Each weight bank is clocked through its wrapper's clock gate, whose enable
# is a register of the bank's port
export PRE_CTS_TCL     = $(FLOW_ROOT)/scripts/cts_detach_gates.tcl
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/cts_attach_gates.tcl
export MACRO_GATE_CELL = ICGx2_ASAP7_75t_R
