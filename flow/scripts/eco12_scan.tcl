# RELEASE 1.2 SCAN
# The new flops go on chain 10 (clk) or 11 (axi_clk), each between the two
# neighbouring chain flops where it adds the least wire. Every other chain
# keeps its flops. The chain list is written from the stitched netlist.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO12_CLOCK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO12_SCRIPTS)/eco_query.tcl
set report [open $::env(REPORTS_DIR)/eco12_scan.rpt w]

# CHAINS
# From scan_in through each flop's QN to the next SI, to scan_out. Returns
# the flops in order and the polarity at scan_out against scan_in.
proc trace_chain { index } {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set polarity 0
  set flops {}
  while { 1 } {
    set next NULL
    foreach pair [polarity_nets $net] {
      lassign $pair candidate candidate_polarity
      foreach bterm [$candidate getBTerms] {
        if { [$bterm getName] eq "scan_out\[$index\]" } {
          return [list $flops [expr { $polarity ^ $candidate_polarity }]]
        }
      }
      foreach iterm [$candidate getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal] } {
          set next [list [$iterm getInst] $candidate_polarity]
        }
      }
    }
    if { $next == "NULL" } {
      utl::error FLW 2451 "chain $index ends after [llength $flops] flops without scan_out"
    }
    lassign $next flop link_polarity
    if { [lsearch -exact $flops $flop] >= 0 || [llength $flops] > 10000 } {
      utl::error FLW 2452 "chain $index loops at [plain [$flop getName]]"
    }
    lappend flops $flop
    set polarity [expr { $polarity ^ $link_polarity ^ 1 }]
    set net [net_at $flop QN]
  }
}

proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

set chains [dict create]
foreach index {10 11} {
  lassign [trace_chain $index] flops polarity
  dict set chains $index $flops
  puts $report [format "chain %d before: %d flops, %s at the port" $index [llength $flops] \
    [expr { $polarity ? "inverted" : "true" }]]
}

# STITCHING
# A new flop is one whose SI is open. It takes the SI net of the flop after
# it, which then takes the new flop's QN. A link to a flop on another leaf
# counts ECO12_LEAF_PENALTY um more.
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] != "NULL" } {
    continue
  }
  set clock_root [plain [[net_at $inst CLK] getName]]
  set index [expr { [string match *axi_clk* $clock_root] ? 11 : 10 }]
  set flops [dict get $chains $index]
  set best {}
  for { set position 1 } { $position < [llength $flops] } { incr position } {
    set before [lindex $flops [expr { $position - 1 }]]
    set after [lindex $flops $position]
    set added [expr { [distance $before $inst] + [distance $inst $after] - [distance $before $after] }]
    # a link between leaves carries their skew into the shift's hold
    if { [net_at $after CLK] != [net_at $inst CLK] } {
      set added [expr { $added + $::env(ECO12_LEAF_PENALTY) * $::dbu }]
    }
    if { ![llength $best] || $added < [lindex $best 0] } {
      set best [list $added $position]
    }
  }
  lassign $best added position
  set after [lindex $flops $position]
  set after_si [$after findITerm SI]
  set link [$after_si getNet]
  $si connect $link
  $after_si disconnect
  $after_si connect [net_at $inst QN]
  [$inst findITerm SE] connect [net_at $after SE]
  dict set chains $index [linsert $flops $position $inst]
  incr stitched
  puts $report [format "stitch %-36s chain %d before %-40s +%.2f um" [plain [$inst getName]] $index \
    [plain [$after getName]] [expr { double($added) / $dbu }]]
}

# CHAIN LIST
# Traced again from the stitched netlist, in the start's list format
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index {10 11} {
  lassign [trace_chain $index] flops polarity
  if { [llength $flops] != [llength [dict get $chains $index]] } {
    utl::error FLW 2453 "chain $index traced with [llength $flops] flops, stitched with [llength [dict get $chains $index]]"
  }
  set position 0
  foreach flop $flops {
    puts $listing "$index $position [$flop getName]"
    incr position
  }
  puts $report [format "chain %d after: %d flops, %s at the port" $index [llength $flops] \
    [expr { $polarity ? "inverted" : "true" }]]
}
close $listing
close $report
utl::info FLW 2450 "$stitched new flops stitched into chains 10 and 11"
write_db $::env(RESULTS_DIR)/eco12_4_scan.odb
