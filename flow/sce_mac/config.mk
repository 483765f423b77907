export DESIGN_NAME     = sce_mac
export DESIGN_NICKNAME = sce_mac
export PLATFORM        = asap7

# LIBRARIES
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/scripts/set_rc.tcl

# Repair and the clock tree see both ends of the range. The banks have a
# typical view only, which stands in both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# 181 sites of 0.432 um across, 575 rows high (569 in the core) for 55%
# utilization
export DIE_AREA        = 0 0 78.192 155.25
export CORE_AREA       = 0.216 1.08 77.976 154.71
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/release_registers.tcl
export IO_CONSTRAINTS  = $(FLOW_ROOT)/scripts/mac_pins.tcl
export MACRO_GROUPS    = W0 *g_bank*0?*u_macro W1 *g_bank*1?*u_macro
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/mac_macros.tcl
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
export SCAN_EXCLUDE    =
export SCAN_BUFFER     = BUFx4f_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY   = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl

# CLOCK TREE
export PRE_CTS_TCL     = $(FLOW_ROOT)/scripts/cts_detach_macros.tcl
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/cts_attach_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired 8 ps past the limit at both corners, for the 4 to 6 ps
# that a block loses in flat timing at the top. 20 ps took over 4,000
# buffers on the scan paths.
export HOLD_SLACK_MARGIN = 8
