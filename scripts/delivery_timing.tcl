# Timing of the top under the clock delivery that the integration notes state:
# clk and axi_clk reach the pins early by one insertion, and every port budget
# counts from the chip's clock edge. The mode's SDC is read with its ports
# taken off the registers' mean arrival, and the pins get the delivery as
# source latency; the SDC's own uncertainty between the two clocks holds the
# tolerance on their phase. Environment: DELIVERY_NETLIST, DELIVERY_SPEF,
# DELIVERY_SDC, DELIVERY_CORNER (SS, TT or FF), DELIVERY_MODE, DELIVERY_LIBS
# (the partitions' views of that corner), DELIVERY_INSERTION (ps), DELIVERY_OUT
# (a table), and DELIVERY_CONTROL_INSERTION to deliver axi_clk early by another
# insertion than clk. A group with a negative slack fails, and so does a group
# with no timed path, but for the test ports in the functional mode.
source [file dirname [info script]]/sta_setup.tcl

set netlist [need delivery DELIVERY_NETLIST]
set spef [need delivery DELIVERY_SPEF]
set sdc [need delivery DELIVERY_SDC]
set corner [need delivery DELIVERY_CORNER]
set mode [need delivery DELIVERY_MODE]
set libs [need delivery DELIVERY_LIBS]
set insertion [need delivery DELIVERY_INSERTION]
set control_insertion [expr { [info exists ::env(DELIVERY_CONTROL_INSERTION)] ? $::env(DELIVERY_CONTROL_INSERTION) : $insertion }]
set out [need delivery DELIVERY_OUT]
foreach file [concat $netlist $spef $sdc $libs] {
  if { ![file readable $file] } {
    puts "FAIL delivery: $file is missing"
    exit 1
  }
}
read_kit_libraries $corner
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design sce_top] } {
  puts "FAIL delivery: $netlist does not link as sce_top"
  exit 1
}
read_spef $spef

# PORTS ON THE CHIP'S EDGE
# Both port groups of the SDC name their clock by the mean arrival; here they
# name the clock alone, with its source latency counted in the budget
set handle [open $sdc]
set text [read $handle]
close $handle
set edits 0
foreach clock {clk axi_clk} {
  incr edits [regsub -all "\\\[at_mean_arrival $clock\\\]" $text "\[list -clock $clock -source_latency_included\]" text]
}
if { $edits != 2 } {
  puts "FAIL delivery: $sdc names the mean arrival $edits times, not once for each clock"
  exit 1
}
set edited [file rootname $out]_$mode.sdc
set handle [open $edited w]
puts -nonewline $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $edited

# MEAN ARRIVAL AT THE REGISTERS
# Before the delivery's latency, from the pins
set means [dict create]
foreach clock {clk axi_clk} {
  dict set means $clock [mean_clock_arrival $clock]
}

# GROUPS
# Each port group against its clock, and each direction of crossing
set groups [list \
  control_inputs [list -from [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]] \
  control_outputs [list -to [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]] \
  load_inputs [list -from [get_ports {ld_data[*] ld_valid st_ready}]] \
  store_outputs [list -to [get_ports {ld_ready st_data[*] st_valid}]] \
  test_inputs [list -from [get_ports {test_mode scan_en scan_in[*]}]] \
  test_outputs [list -to [get_ports {scan_out[*]}]] \
  axi_clk_to_clk [list -from [get_clocks axi_clk] -to [get_clocks clk]] \
  clk_to_axi_clk [list -from [get_clocks clk] -to [get_clocks axi_clk]] \
]

set result [open $out w]
puts $result "corner\tmode\tgroup\tcheck\tslack_ps\tstartpoint\tendpoint"
set failed 0
set_clock_latency -source [expr { -$insertion }] [get_clocks clk]
set_clock_latency -source [expr { -$control_insertion }] [get_clocks axi_clk]
foreach { group arguments } $groups {
  foreach { check delay } { setup max hold min } {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      puts $result "$corner\t$mode\t$group\t$check\tnone\t-\t-"
      # the test ports are held by case analysis in the functional mode
      if { !($mode eq "func" && [string match test_* $group]) } {
        puts "FAIL delivery $corner $mode: no $check path in $group"
        set failed 1
      }
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $result [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner $mode $group $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if { $slack < 0 } {
      puts [format "FAIL delivery %s %s: %s %s slack %.1f ps" $corner $mode $group $check $slack]
      set failed 1
    }
  }
}
close $result
puts [format "delivery %s %s: mean arrival clk %.1f ps, axi_clk %.1f ps, pins early by %s ps and %s ps" \
  $corner $mode [dict get $means clk] [dict get $means axi_clk] $insertion $control_insertion]
if { $failed } {
  puts "FAIL delivery $corner $mode: see $out"
  exit 1
}
puts "PASS delivery $corner $mode"
