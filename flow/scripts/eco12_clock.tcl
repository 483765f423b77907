# RELEASE 1.2 CLOCK
# Each new flop joins the nearest free-running leaf of its domain's tree. The
# tree's cells, places and wires stay; the router later adds the new sink's
# branch to the leaf's wire. The leaves of the load and store pin registers
# and of chain 10's head take no new sink.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO12_PLACE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO12_SCRIPTS)/eco_query.tcl
set report [open $::env(REPORTS_DIR)/eco12_clock.rpt w]

# LEAVES
# A leaf is a net of clock pins driven by a buffer or inverter whose input
# goes back to a clock port through buffers and inverters only
proc clock_root { net } {
  set seen 0
  while { $seen < 64 } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || !([is_buffer $driver] || [is_inverter $driver] || [string match CKINV* [master_of $driver]]) } {
      return ""
    }
    set net [net_at $driver A]
    incr seen
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  set net [$clock getNet]
  if { ![dict exists $leaves [$net getName]] } {
    dict set leaves [$net getName] [list $net [clock_root $net] {}]
  }
  set entry [dict get $leaves [$net getName]]
  lset entry 2 [concat [lindex $entry 2] [list $inst]]
  dict set leaves [$net getName] $entry
}

# EXCLUDED LEAVES
# The load and store pin registers: D straight from an ld_ or st_ port, or QN
# straight to one, through buffers and inverters. Chain 10's head: the first
# flop that scan_in[10] reaches.
proc touches_port { net } {
  foreach pair [polarity_nets $net] {
    foreach bterm [[lindex $pair 0] getBTerms] {
      if { [regexp {^(ld|st)_} [$bterm getName]] } {
        return 1
      }
    }
  }
  return 0
}
set excluded [dict create]
dict for {name entry} $leaves {
  foreach inst [lindex $entry 2] {
    set d [$inst findITerm D]
    set q [$inst findITerm QN]
    if { ($d != "NULL" && [$d getNet] != "NULL" && [touches_port [$d getNet]])
         || ($q != "NULL" && [$q getNet] != "NULL" && [touches_port [$q getNet]]) } {
      dict set excluded $name "pin register [plain [$inst getName]]"
      break
    }
  }
}
set head_net [[$block findBTerm {scan_in[10]}] getNet]
set head NULL
foreach pair [polarity_nets $head_net] {
  foreach iterm [[lindex $pair 0] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set head [$iterm getInst]
    }
  }
}
if { $head == "NULL" } {
  utl::error FLW 2441 "no flop behind scan_in\[10\]"
}
dict set excluded [[net_at $head CLK] getName] "chain 10's head [plain [$head getName]]"
foreach name [lsort [dict keys $excluded]] {
  puts $report [format "excluded %-28s %s" $name [dict get $excluded $name]]
}

# NEW SINKS
# The domain of a new flop is axi_clk for the register file and its spare
# group, clk for the rest. A leaf takes at most ECO12_LEAF_NEW new sinks.
set limit $::env(ECO12_LEAF_NEW)
set added [dict create]
puts $report [format "%-40s %-8s %-28s %6s %10s" flop domain leaf sinks "stub (um)"]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] != "NULL" } {
    continue
  }
  set name [plain [$inst getName]]
  set domain [expr { [string match u_csr.* $name] || [string match spare_u_csr_* $name] ? "axi_clk" : "clk" }]
  lassign [centre $inst] x y
  set best {}
  dict for {leaf entry} $leaves {
    lassign $entry net root sinks
    if { $root ne $domain || [dict exists $excluded $leaf] } {
      continue
    }
    if { [dict exists $added $leaf] && [dict get $added $leaf] >= $limit } {
      continue
    }
    foreach sink $sinks {
      lassign [centre $sink] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { ![llength $best] || $distance < [lindex $best 0] } {
        set best [list $distance $leaf $net]
      }
    }
  }
  if { ![llength $best] } {
    utl::error FLW 2442 "no leaf of $domain for $name"
  }
  lassign $best distance leaf net
  $clock connect $net
  dict incr added $leaf
  puts $report [format "%-40s %-8s %-28s %6d %10.2f" $name $domain $leaf \
    [llength [lindex [dict get $leaves $leaf] 2]] [expr { double($distance) / $dbu }]]
}
puts $report "leaves touched: [dict size $added]"
dict for {leaf count} $added {
  puts $report [format "leaf %-28s %3d sinks before, %d new" $leaf [llength [lindex [dict get $leaves $leaf] 2]] $count]
}
close $report
utl::info FLW 2440 "[tcl::mathop::+ 0 {*}[dict values $added]] new sinks on [dict size $added] leaves, [dict size $excluded] leaves excluded"
write_db $::env(RESULTS_DIR)/eco12_3_clock.odb
