# SCAN FOR THE CHANGE'S REGISTERS
# The parity change put its new registers on plain flops: spare flops, whose
# D lost its tie, and new flops beside the gather. Each becomes the mux-D
# scan twin of its own edge, drive and Vt, as the flow's scan swap does, and
# goes into the chain link whose two flops lie nearest to it.
read_db $::env(ECO_SCAN_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

# Scan inputs that a net reaches through buffers and inverters
proc scan_sinks { net } {
  set found {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found $iterm
        } elseif { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $further
  }
  return $found
}

# CHAINS OF THE START
# Each chain from its scan input, one scan flop after the other
set chains [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set flops {}
  set net [$bterm getNet]
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] == 0 } {
      break
    }
    if { [llength $sinks] > 1 } {
      utl::error FLW 990 "chain $index forks after [llength $flops] flops"
    }
    set inst [[lindex $sinks 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $index $flops
}
set lengths_before [dict create]
dict for {index flops} $chains {
  dict set lengths_before $index [llength $flops]
}

# REGISTERS OFF SCAN
# Flops in use with no scan input: their D is driven by logic, not by a tie
set off_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { [$inst findITerm SI] != "NULL" } {
    continue
  }
  set tied 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { !$tied } {
    lappend off_scan $inst
  }
}
set off_scan [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $off_scan]
if { [llength $off_scan] == 0 } {
  utl::error FLW 991 "no register in use is off scan"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/eco_scan_chains.rpt w]
set record [open $::env(RESULTS_DIR)/eco_changes.tsv w]
puts $report [format "%-44s %-22s %5s %8s  %s" register cell chain position "between"]

foreach inst $off_scan {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    utl::error FLW 992 "$name is a $master_name, which has no mux-D scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  set place [center_of $inst]

  # The link between two flops with the least detour. Chain ends stay as
  # stitched, so a chain still ends on the flop that was chosen to end it.
  set best ""
  dict for {index flops} $chains {
    for { set position 1 } { $position < [llength $flops] } { incr position } {
      set before [lindex $flops [expr { $position - 1 }]]
      set after [lindex $flops $position]
      set detour [expr { [distance [center_of $before] $place] + [distance $place [center_of $after]] \
        - [distance [center_of $before] [center_of $after]] }]
      if { $best eq "" || $detour < [lindex $best 0] } {
        set best [list $detour $index $position]
      }
    }
  }
  lassign $best detour index position
  set flops [dict get $chains $index]
  set before [lindex $flops [expr { $position - 1 }]]
  set after [lindex $flops $position]

  # odb swaps no masters of other pin counts, so the flop is rebuilt under
  # its own name, in its own place, with its connections
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }

  # SI takes the link into the next flop, and the next flop takes QN. SE
  # comes from the next flop's branch of the scan_en tree.
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$after findITerm SE] getNet]
  dict set chains $index [linsert $flops $position $flop]

  puts $record "removed\t$name\t$master_name"
  puts $record "added\t$name\t[$scan_master getName]"
  puts $report [format "%-44s %-22s %5d %8d  %s and %s, %.1f um more" $name [$scan_master getName] $index $position \
    [$before getName] [$after getName] [expr { $detour / double([$block getDbUnitsPerMicron]) }]]
  utl::info FLW 993 "$name is $master_name to [$scan_master getName], chain $index position $position"
}
close $record

puts $report ""
puts $report [format "%-6s %8s %8s" chain before after]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index flops} $chains {
  puts $report [format "%-6s %8d %8d" $index [dict get $lengths_before $index] [llength $flops]]
  set stage 0
  foreach flop $flops {
    puts $listing "$index $stage [$flop getName]"
    incr stage
  }
}
puts $report "Every stage inverts (QN to SI), so each added flop turns its chain's polarity."
close $listing
close $report

global_connect
write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
