export DESIGN_NAME     = sce_lane
export DESIGN_NICKNAME = sce_lane
export PLATFORM        = asap7

# LIBRARIES
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/scripts/set_rc.tcl

# Repair and the clock tree see both ends of the range. The banks have a
# typical view only, which stands in both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# 164 sites of 0.432 um across, 617 rows high (611 in the core) for 52%
# utilization; the south margin keeps the core's M5 straps clear of the pins
export DIE_AREA        = 0 0 70.848 166.59
export CORE_AREA       = 0.216 1.08 70.632 166.05
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/release_registers.tcl
export IO_CONSTRAINTS  = $(FLOW_ROOT)/scripts/lane_pins.tcl
export MACRO_GROUPS    = K0 *u_k0?u_macro K1 *u_k1?u_macro F0 *u_f0?u_macro F1 *u_f1?u_macro
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/lane_macros.tcl
export LANE_BANK_ROWS  = K F
export MACRO_STACK_GAP = 0.48
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL         = $(FLOW_ROOT)/scripts/partition_pdn.tcl
export POST_PDN_TCL    = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
export SCAN_CHAINS     = 0 clk 1 clk
export SCAN_EXCLUDE    = spare_probe_* spare_writer_*
export SCAN_BUFFER     = BUFx4f_ASAP7_75t_R

# PLACEMENT
# No region: timing-driven placement puts the probe engine in the channel and
# most of the fence compare under the request inputs by itself, and either
# region cost slack at placement (see the floorplan document). The hook
# stays for "fence" and "channel" once the clock tree shifts the balance.
export PLACE_DENSITY   = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/scripts/lane_regions.tcl
export LANE_REGIONS    = none
export CHANNEL_CELLS   = *u_probe?*
export CHANNEL_EXCLUDE = *u_probe?u_fence?* *u_probe?request_* *u_probe?u_response?*
export SOUTH_CELLS     = *u_probe?u_fence?* *u_probe?request_*
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/lane_spares.tcl
export SPARE_GROUPS    = probe 128 4 writer 64 4
export SPARE_GATE      = XOR2x1_ASAP7_75t_L
export SPARE_FLOP      = DFFHQNx1_ASAP7_75t_L
export SPARE_TIE       = TIELOx1_ASAP7_75t_L

# CLOCK TREE
export PRE_CTS_TCL     = $(FLOW_ROOT)/scripts/cts_detach_macros.tcl
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/cts_attach_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired 8 ps past the limit at both corners, for the 4 to 6 ps
# that a block loses in flat timing at the top. 20 ps took over 4,000
# buffers on the scan paths.
export HOLD_SLACK_MARGIN = 8
