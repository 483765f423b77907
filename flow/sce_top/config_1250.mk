include $(FLOW_ROOT)/sce_top/config.mk

# FLOORPLAN
# Five M5 straps from 180 to 223 um and two M6 straps at 39 and 50 um around
# the clock root (200, 52.4 um), halfway between the regular ones
export PDN_TCL         = $(FLOW_ROOT)/scripts/top_root_pdn.tcl
export TOP_ROOT_STRAPS = 178.5 5 38.313 2

# PLACEMENT
# The scratchpad port's handshake registers and the store register's clock
# gate stand beside their pins, with the reset gates of top_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/top_port_place.tcl
export TOP_PORT_CELLS  = ld_ready u_load_port.ready_reg* st_valid u_drain.st_valid* \
	st_ready u_drain.u_store_gate.*
export TOP_STORE_GATE  = u_drain.u_store_gate.u_icg ICGx4_ASAP7_75t_SL
