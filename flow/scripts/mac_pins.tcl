source $::env(FLOW_ROOT)/scripts/pin_plan.tcl

# MULTIPLY ARRAY PINS
# All on the south edge, on M5: the weight writes under the weight macros in
# the west, then control, the taps from the arbiter and the results for the
# pool, which sit under the datapath.
place_pin_groups bottom M5 {0.5 77.7} {
  {wr_valid wr_ready wr_data*}
  {clk rst_n scan_en scan_in* scan_out* cfg_bank cfg_run}
  {tap_valid tap_ready tap_data*}
  {out_valid out_ready out_data*}
}

set missing [unplaced_pins]
if { [llength $missing] > 0 } {
  utl::error FLW 902 "Ports without a place in the pin plan: $missing"
}
