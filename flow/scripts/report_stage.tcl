# STAGE REPORT
# Size, slack at both corners, and the clock at the registers that the ports
# reach, for the stage named by STAGE. The final stage is timed on its
# extracted parasitics, read for each corner, the global route on its routes,
# earlier stages on placement estimates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(LAYER_PARASITICS_FILE)
if { $stage == "6_final" } {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set parasitics "extracted, read for each corner"
} elseif { $stage == "5_1_grt" } {
  set_propagated_clock [all_clocks]
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set report_path $::env(REPORTS_DIR)/$stage.rpt
set out [open $report_path w]

# SIZE
set cell_area 0
set tap_area 0
set macro_area 0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master isFiller] || [regexp {^(FILLER|DECAP)} $name] } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [regexp {^(BUF|HB)} $name] } {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
puts $out "SIZE"
puts $out [format "  die               %.3f x %.3f um" [expr { [[$block getDieArea] dx] / $dbu }] [expr { [[$block getDieArea] dy] / $dbu }]]
puts $out [format "  cells             %d (%d buffers), %.1f um2" $cells $buffers $cell_area]
puts $out [format "  macros            %.1f um2" $macro_area]
puts $out [format "  taps              %.1f um2" $tap_area]
puts $out [format "  utilization       %.1f %%  (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]

# SLACK
proc worst { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}
proc failing { delay scene } {
  return [llength [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
}
puts $out "\nSLACK ($parasitics)"
puts $out [format "  setup at slow     WNS %7.1f ps, TNS %9.1f ps, %d ends failing" \
  [worst max slow] [sta::total_negative_slack -max] [failing max slow]]
puts $out [format "  hold at fast      WNS %7.1f ps, %d ends failing" [worst min fast] [failing min fast]]
puts $out [format "  hold at slow      WNS %7.1f ps" [worst min slow]]

# CLOCK AT THE REGISTERS
# Arrival is taken midway between early and late, as the port budgets count it
proc arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}
# Scan ports are left out: in the functional mode scan_en holds them off
set port_registers [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![string match scan_* [get_full_name $port]] } {
    lappend inputs $port
  }
}
foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
set outputs {}
foreach port [all_outputs] {
  if { ![string match scan_* [get_full_name $port]] } {
    lappend outputs $port
  }
}
foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
puts $out "\nCLOCK (clk, midway between early and late arrival)"
foreach scene $::env(CORNERS) {
  set all {}
  set ports {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] } {
      continue
    }
    set time [arrival $pin $scene]
    if { $time == "" } {
      continue
    }
    lappend all $time
    if { [dict exists $port_registers [get_full_name $inst]] } {
      lappend ports $time
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  set low [tcl::mathfunc::min {*}$ports]
  set high [tcl::mathfunc::max {*}$ports]
  puts $out [format "  %-5s registers %5d: insertion %.1f to %.1f ps, mean %.1f ps" $scene [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
  puts $out [format "  %-5s port registers %4d: %.1f to %.1f ps, skew %.1f ps, farthest from the mean %.1f ps" \
    $scene [llength $ports] $low $high [expr { $high - $low }] \
    [expr { max($high - $mean, $mean - $low) }]]
}

close $out
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_path
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_path
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $report_path
report_checks -path_delay min -scenes fast -digits 1 >> $report_path
