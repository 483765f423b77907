export DESIGN_NAME     = sce_top
export DESIGN_NICKNAME = sce_top
export PLATFORM        = asap7

# LIBRARIES
# The partitions enter as their placed abstracts
PARTITIONS             = sce_lane sce_mac
export CORNER          = WC
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block)_slow.lib)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/scripts/set_rc.tcl

# FLOORPLAN
# 961 sites of 0.432 um across, 760 rows high. The partitions stand in one
# row along the north, south edges aligned, over a strip for the top's logic.
export DIE_AREA        = 0 0 415.152 205.2
export CORE_AREA       = 1.08 1.08 414.072 204.12
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/release_registers.tcl
export TOP_STRIP       = 51.84
export TOP_CHANNEL     = 10.8
export TOP_ORDER       = u_lane0 u_lane1 u_mac u_lane2 u_lane3
export IO_CONSTRAINTS  = $(FLOW_ROOT)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/top_macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL         = $(FLOW_ROOT)/scripts/top_pdn.tcl
export POST_PDN_TCL    = $(FLOW_ROOT)/scripts/top_strip.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS     = 10 clk 11 axi_clk
export SCAN_EXCLUDE    = *u_core_reset?u_sync?* *u_control_reset?u_sync?*
export SCAN_SYNC_FIRST = *u_sync?first_stage*
export SCAN_BUFFER     = BUFx4f_ASAP7_75t_R

# PLACEMENT
# The strip's cells spread further than the stock 0.60: at 0.45 the crossbar
# hops lose half as much, with no more global-route overflow
export PLACE_DENSITY   = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl

# CLOCK TREE
export PRE_CTS_TCL     = $(FLOW_ROOT)/scripts/cts_detach_macros.tcl
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/cts_attach_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
