export DESIGN_NAME     = sce_top
export DESIGN_NICKNAME = sce_top
export PLATFORM        = asap7

# LIBRARIES
# The partitions enter as their routed abstracts, with a timing view for
# each corner
PARTITIONS             = sce_lane sce_mac
export CORNER          = WC
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block)_slow.lib)
export ADDITIONAL_GDS  = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/6_final.gds)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/scripts/set_rc.tcl

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block)_slow.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block)_fast.lib)

# FLOORPLAN
# 961 sites of 0.432 um across, 823 rows high. The partitions stand in one
# row along the north, south edges aligned, over a strip for the top's logic.
export DIE_AREA        = 0 0 415.152 222.21
export CORE_AREA       = 1.08 1.08 414.072 221.13
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/release_registers.tcl
export TOP_STRIP       = 54.54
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/top_place.tcl

# CLOCK TREE
# The top's registers wait for the partitions, whose clock pins sit up to
# 180 um from the clk pin and whose own trees take 160 to 175 ps: delay
# stages go in front of the register branches until no partition is more
# than 8 ps late, and a partition more than 8 ps early gets a buffer at its
# pin (top_cts_post.tcl)
export POST_CTS_TCL    = $(FLOW_ROOT)/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 8
export TOP_CLOCK_DELAY_CELL = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_TRIM_CELL  = BUFx2_ASAP7_75t_SL
export TOP_CLOCK_LATE  = 8
export TOP_CLOCK_EARLY = 8
export TOP_CLOCK_LIMIT = 300
export TOP_CONTROL_DELAY_CELL = BUFx12f_ASAP7_75t_SL
# Sign-off read the gap between the two trees of release 1.2's routed top at
# 229.5 ps at SS, where the placement estimate reads 215.5
export TOP_CONTROL_SCALE = 1.065

# ROUTING
# Clock wires keep to M5 and above, whose resistance the tree was built for
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/scripts/top_final.tcl

# ABSTRACT
# Each corner's timing view of the top is written over the partitions' views
# of the same corner, so that its fast view carries no slow delay of a lane
# or the array. The other stages read the slow views as above.
ifdef ABSTRACT_CORNER
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(LAYOUT_BUILD)/$(block)/abstract/$(block)_$(ABSTRACT_CORNER).lib)
endif
