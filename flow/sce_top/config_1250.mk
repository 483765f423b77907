include $(FLOW_ROOT)/sce_top/config.mk

# FLOORPLAN
# Five M5 straps from 180 to 223 um and two M6 straps at 39 and 50 um around
# the clock root (200, 52.4 um), halfway between the regular ones
export PDN_TCL         = $(FLOW_ROOT)/scripts/top_root_pdn.tcl
export TOP_ROOT_STRAPS = 178.5 5 38.313 2

# PLACEMENT
# Spare gates and scan flops by unit, as in the partitions. The spares are made
# first and top_port_place.tcl then runs the top's placement hook, which
# stitches the chains.
include $(FLOW_ROOT)/grade_spares.mk
export UNIT_SPARE_STITCH_TCL = $(FLOW_ROOT)/scripts/top_port_place.tcl
export UNIT_SPARE_SUBUNITS = u_xbar?u_request u_xbar?u_response
export UNIT_SPARE_CLOCKS = u_csr axi_clk

# The reset synchronizers get no spares, since their flops stay off the chains
# and their cells move to the pins. The load pin registers do not count for
# the load port, so that its spare flops stay off the pin registers' leaves of
# the clock tree, which hold the thinnest margins of the port.
export UNIT_SPARE_SKIP = u_core_reset?* u_control_reset?* u_load_port?pin_*

# The scratchpad port's handshake registers and the store register's clock
# gate stand beside their pins, with the reset gates of top_place.tcl
export TOP_PORT_CELLS  = ld_ready u_load_port.ready_reg* st_valid u_drain.st_valid* \
	st_ready u_drain.u_store_gate.*
export TOP_STORE_GATE  = u_drain.u_store_gate.u_icg ICGx4_ASAP7_75t_SL

# CLOCK TREE
# Sign-off read the gap between the two trees of release 2.3's first layout
# at 203 ps at SS, where the estimate at the tree read 212.4
export TOP_CONTROL_SCALE = 0.955

# ROUTING
# Hold is repaired once more after detailed routing, on the extracted wires.
# Sign-off times an input against the register nearest the mean arrival at
# each corner, and read st_ready's hold into the drain 15 ps worse at FF than
# the flow (release 2.3's first layout), so input paths get a wider margin.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_ROOT)/scripts/route_hold_repair.tcl
export ROUTE_HOLD_MARGIN      = 8
export ROUTE_PORT_HOLD_MARGIN = 25
export ROUTE_PORT_HOLD_CELL   = BUFx2_ASAP7_75t_R
export ROUTE_PORT_SETUP_KEEP  = 40
export ROUTE_HOLD_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
