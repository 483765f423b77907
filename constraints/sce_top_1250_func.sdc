# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name axi_clk -period 1600 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PIN PHASE
# The chip delivers clk and axi_clk with their rising edges in phase at the
# pins within 20 ps either way, so every path between the two clocks carries
# that on top of the clocks' own uncertainty.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 47 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the test bypass and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axi_clk]

# CONTROL PORTS
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$control -max 800 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$control -max 800 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# SCRATCHPAD PORTS
set load_inputs [get_ports {ld_data[*] ld_valid st_ready}]
set_input_delay {*}$core -max 578 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs

set store_outputs [get_ports {ld_ready st_data[*] st_valid}]
set_output_delay {*}$core -max 578 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# TEST PORTS
# Static in this mode (the tester drives them only in shift, at 10 ns), so 10% of the period outside
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max 80 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$control -max 160 [get_ports {scan_in[11]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[11]}]

set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -max 80 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_output_delay {*}$control -max 160 [get_ports {scan_out[11]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[11]}]

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# Both reset pins are asynchronous and enter their own two-stage synchronizer as data.
# The bound keeps each first stage beside its pin.
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# An asynchronous input has no hold check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
