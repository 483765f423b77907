source $::env(FLOW_ROOT)/scripts/pin_plan.tcl

# LANE PINS
# Every port sits on the south edge, on M5, grouped by interface from west to
# east: the writer's port under F0, the search networks in the middle beside
# the fence registers, then gather, drain and status under F1.
place_pin_groups bottom M5 {0.5 70.3} {
  {wr_valid wr_ready wr_pool wr_last wr_data*}
  {rsp_out_valid rsp_out_ready rsp_out_dest* rsp_out_data*}
  {req_in_valid req_in_ready req_in_data*}
  {clk rst_n scan_en scan_in* scan_out* cfg_load cfg_run cfg_drain}
  {req_out_valid req_out_ready req_out_dest* req_out_data*}
  {rsp_in_valid rsp_in_data*}
  {cfg_split_keys*}
  {tap_valid tap_ready tap_data*}
  {drain_valid drain_ready drain_data* stat_*}
}

set missing [unplaced_pins]
if { [llength $missing] > 0 } {
  utl::error FLW 902 "Ports without a place in the pin plan: $missing"
}
