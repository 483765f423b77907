include $(FLOW_ROOT)/sce_lane/config.mk

# SCAN
# The grade's spare flops are scan flops on the chains
export SCAN_EXCLUDE    =

# PLACEMENT
# Spare gates and scan flops by unit, in place of the 1,125 MHz lane's two
# groups for the parity change
include $(FLOW_ROOT)/grade_spares.mk
export UNIT_SPARE_SUBUNITS = u_probe?u_fence
# The SRAM wrappers hold only their clock gates, which make them no unit
export UNIT_SPARE_SKIP     = u_k0.* u_k1.* u_f0.* u_f1.*

# CLOCK TREE
# Each SRAM is clocked through its wrapper's clock gate, whose enable comes
# from the probe engine. The RVT gate needs about 60 ps of setup at SS and
# its enables kept 81 ps or more with the SLVT one (about 47 ps), so SLVT is
# not needed there.
export PRE_CTS_TCL     = $(FLOW_ROOT)/scripts/cts_detach_gates.tcl
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/cts_attach_gates.tcl
export MACRO_GATE_CELL = ICGx2_ASAP7_75t_R
