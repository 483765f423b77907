source [file dirname [info script]]/sta_setup.tcl

set corner [need flat FLAT_CORNER]
set mode [need flat FLAT_MODE]
set top_netlist [need flat FLAT_TOP_NETLIST]
set top_spef [need flat FLAT_TOP_SPEF]
set blocks [need flat FLAT_BLOCKS]
set label "$corner $mode"
set sdc constraints/sce_top_$mode.sdc
if { [info exists ::env(FLAT_SDC_$mode)] } {
  set sdc $::env(FLAT_SDC_$mode)
}

set inputs [list $top_netlist $top_spef $sdc]
foreach { module netlist spef } $blocks {
  lappend inputs $netlist $spef
}
foreach file $inputs {
  if { ![file readable $file] } {
    puts "FAIL flat $label: $file is missing"
    exit 1
  }
}
# A netlist that lacks its module would link as an empty black box
foreach { module netlist spef } $blocks {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if { ![regexp "module\\s+$module\\M" $text] } {
    puts "FAIL flat $label: $netlist holds no module $module"
    exit 1
  }
}

# LIBRARIES
read_kit_libraries $corner

# NETLISTS
read_verilog $top_netlist
foreach { module netlist spef } $blocks {
  read_verilog $netlist
}
if { ![link_design sce_top] } {
  puts "FAIL flat $label: the netlists do not link"
  exit 1
}
foreach { module netlist spef } $blocks {
  if { [llength [get_cells -quiet -filter "ref_name == $module" *]] == 0 } {
    puts "FAIL flat $label: no instance of $module in the top"
    exit 1
  }
  if { [llength [get_lib_cells -quiet */$module]] > 0 } {
    puts "FAIL flat $label: $module is linked as a library cell, not as its netlist"
    exit 1
  }
}

# PARASITICS
# The SDC is read after them, since a load set before the SPEF is timed wrongly
read_spef $top_spef
set annotated {}
foreach { module netlist spef } $blocks {
  foreach instance [get_cells -filter "ref_name == $module" *] {
    read_spef -path [get_full_name $instance] $spef
    lappend annotated [get_full_name $instance]
  }
}

# CONSTRAINTS
set ::clock_tree_built [expr { [info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) == "propagated" }]
read_sdc $sdc
# The partitions' own SDCs derate their typical-only macros by 10%, which the top's
# SDC does not, since the top holds none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# REPORT
set report_dir [need flat FLAT_REPORTS]
file mkdir $report_dir
set report $report_dir/${corner}_${mode}.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_parasitic_annotation >> $report

set setup_wns [expr { min(0.0, [sta::worst_slack_cmd max]) / 1e-12 }]
set setup_tns [expr { [sta::total_negative_slack_cmd max] / 1e-12 }]
set hold_wns [expr { min(0.0, [sta::worst_slack_cmd min]) / 1e-12 }]
set hold_tns [expr { [sta::total_negative_slack_cmd min] / 1e-12 }]
set setup_worst [expr { [sta::worst_slack_cmd max] / 1e-12 }]
set hold_worst [expr { [sta::worst_slack_cmd min] / 1e-12 }]
set ok [expr { $setup_worst >= 0 && $hold_worst >= 0 }]
puts [format "%s flat %s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps (worst slack %.1f and %.1f ps; %s clocks; %d partitions; %s)" \
  [expr { $ok ? "PASS" : "FAIL" }] $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $setup_worst $hold_worst \
  [expr { $::clock_tree_built ? "propagated" : "ideal" }] [llength $annotated] \
  [expr { [info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "extracted parasitics" }]]

# The top's own sign-off times the partitions by their views: its figures beside these
if { [info exists ::env(FLAT_SIGNOFF_REPORT)] && [file readable $::env(FLAT_SIGNOFF_REPORT)] } {
  set handle [open $::env(FLAT_SIGNOFF_REPORT)]
  set text [read $handle]
  close $handle
  set figures {}
  foreach check {setup hold} {
    set pattern "\"${check}_slack_${mode}_${corner}_ns\":\\s*.\\s*\"value\":\\s*(\[-0-9.eE+\]+)"
    if { [regexp $pattern $text -> value] } {
      lappend figures [format "%s %.1f ps" $check [expr { $value * 1000 }]]
    } else {
      lappend figures "$check not in the report"
    }
  }
  puts "INFO flat $corner $mode: the top's sign-off gives worst slack [join $figures {, }]"
}
exit [expr { $ok ? 0 : 1 }]
