# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macros have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests into the fence compare, 65% inside
set fence_inputs [get_ports {req_in_valid req_in_data[*]}]
set_input_delay {*}$outside -max 280 $fence_inputs
set_input_delay {*}$outside -min 0 $fence_inputs

# every other input, 40% inside
set inputs [get_ports {rst_n scan_en scan_in[*] cfg_* wr_valid wr_pool wr_last wr_data[*]
  req_out_ready rsp_out_ready rsp_in_valid rsp_in_data[*] tap_ready drain_ready}]
set_input_delay {*}$outside -max 480 $inputs
set_input_delay {*}$outside -min 0 $inputs

# outputs, 35% inside
set outputs [all_outputs]
set_output_delay {*}$outside -max 520 $outputs
set_output_delay {*}$outside -min 0 $outputs
