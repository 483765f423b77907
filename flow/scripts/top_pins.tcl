source $::env(FLOW_ROOT)/scripts/pin_plan.tcl

# TOP PINS
# Control and test on the west edge, beside the strip, where the AXI
# register file sits. The scratchpad channels on the south edge either side of
# the clock and reset, at the centre, under the loader and drain.
place_pin_groups left M4 {2.0 48.0} {
  {test_mode scan_en scan_in* scan_out*}
  {axi_clk axi_rst_n}
  {s_axi_aw* s_axi_w* s_axi_b*}
  {s_axi_ar* s_axi_r* irq}
}

set block [ord::get_db_block]
set center [expr { [[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron] }]
place_pin_groups bottom M5 [list [expr { $center - 57.6 }] [expr { $center + 57.6 }]] {
  {ld_valid ld_ready ld_data*}
  {clk rst_n}
  {st_valid st_ready st_data*}
}

set missing [unplaced_pins]
if { [llength $missing] > 0 } {
  utl::error FLW 902 "Ports without a place in the pin plan: $missing"
}
