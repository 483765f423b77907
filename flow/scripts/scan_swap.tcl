# SCAN FLOPS
# Every flop becomes its mux-D scan twin (DFFHQN to SDFH, DFFLQN to SDFL, same
# drive and Vt), with SE on scan_en and SI left open until the chains are
# stitched after global placement. odb refuses to swap masters whose pin counts
# differ, so each flop is rebuilt under its own name with its connections.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      set keep 1
    }
  }
  if { $keep } {
    lappend excluded $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 910 "No scan twin for $master_name ($name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "scan flops: $swapped"
puts $report "kept off scan: [llength $excluded]"
foreach name $excluded {
  puts $report "  $name"
}
close $report
utl::info FLW 911 "$swapped flops swapped for scan flops, [llength $excluded] kept off scan"
