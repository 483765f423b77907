# SCAN CHAINS
# Chains are stitched by location after global placement. SCAN_CHAINS pairs
# each chain index with the clock that all of its flops take. Chains of one
# clock split its flops by position across the scan ports' edge, and each one
# snakes through bands of about 5 um, an even number of them, so that it
# starts and ends near its ports. The scan flops have QN only, so every stage
# inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
            set next [$input getNet]
          }
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_edge { name } {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set die [$block getDieArea]
  if { [$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] } {
    return vertical
  }
  return horizontal
}

# Flops of one chain in snake order. Along is the axis of the ports' edge:
# bands stand across it and are walked one after the other along it.
proc snake_order { flops along } {
  set points {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    if { $along == "horizontal" } {
      lappend points [list $inst $x $y]
    } else {
      lappend points [list $inst $y $x]
    }
  }
  set points [lsort -real -index 1 $points]
  set low [lindex $points 0 1]
  set high [lindex $points end 1]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bands [expr { max(2, 2 * int(round(($high - $low) / (10.0 * $dbu)))) }]
  set width [expr { max(1.0, ($high - $low + 1) / double($bands)) }]
  set ordered {}
  for { set band 0 } { $band < $bands } { incr band } {
    set members {}
    foreach point $points {
      if { min($bands - 1, int(([lindex $point 1] - $low) / $width)) == $band } {
        lappend members $point
      }
    }
    if { $band % 2 == 0 } {
      set members [lsort -real -index 2 $members]
    } else {
      set members [lsort -real -decreasing -index 2 $members]
    }
    foreach point $members {
      lappend ordered [lindex $point 0]
    }
  }
  return $ordered
}

proc flop_output_net { inst suffix } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_$suffix]
    $qn connect $net
  }
  return $net
}

# A chain must not end on a flop whose output already leaves on a port, nor on
# a synchronizer's first stage, which would look like a crossing at the port.
proc good_last_flop { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach pattern [expr { [info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {} }] {
    if { [string match $pattern [$inst getName]] } {
      return 0
    }
  }
  return 1
}

# Drivers left without loads when scan_out leaves its tie: the tie cell and
# any buffers in between
proc remove_unloaded_driver { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if { $driver == "NULL" } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

# FLOPS BY CLOCK
set by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend by_clock $clock $inst
}
set chains_of [dict create]
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains_of $clock $index
}
foreach {index clock} $::env(SCAN_CHAINS) {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    if { [$block findBTerm $port] == "NULL" } {
      utl::error FLW 924 "Scan chain $index has no port $port"
    }
  }
}
foreach clock [dict keys $by_clock] {
  if { ![dict exists $chains_of $clock] } {
    utl::error FLW 920 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
dict for {clock indices} $chains_of {
  set flops [expr { [dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {} }]
  set count [llength $indices]
  set first_port scan_in\[[lindex $indices 0]\]
  set along [port_edge $first_port]

  # split across the edge's axis, one share for each chain
  set keyed {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend keyed [list $inst [expr { $along == "horizontal" ? $x : $y }]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set ports_in_order {}
  foreach index $indices {
    set box [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
    lappend ports_in_order [list $index [expr { $along == "horizontal" ? [$box xMin] : [$box yMin] }]]
  }
  set ports_in_order [lsort -real -index 1 $ports_in_order]

  set share [expr { int(ceil([llength $keyed] / double($count))) }]
  set position 0
  foreach port $ports_in_order {
    set index [lindex $port 0]
    set members {}
    foreach item [lrange $keyed $position [expr { $position + $share - 1 }]] {
      lappend members [lindex $item 0]
    }
    incr position $share
    if { [llength $members] == 0 } {
      utl::error FLW 921 "Scan chain $index on $clock has no flops"
    }
    set chain [snake_order $members $along]

    while { ![good_last_flop [lindex $chain end]] } {
      set moved 0
      for { set i [expr { [llength $chain] - 2 }] } { $i >= 0 } { incr i -1 } {
        if { [good_last_flop [lindex $chain $i]] } {
          set inst [lindex $chain $i]
          set chain [concat [lreplace $chain $i $i] [list $inst]]
          set moved 1
          break
        }
      }
      if { !$moved } {
        utl::error FLW 922 "Scan chain $index has no flop that may end it"
      }
    }

    set scan_in [$block findBTerm scan_in\[$index\]]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block scan_in_net_$index]
      $scan_in connect $previous
    }
    set stage 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [flop_output_net $inst ${index}_$stage]
      puts $listing "$index $stage [$inst getName]"
      incr stage
    }

    # scan_out leaves through a buffer of its own, like every other port
    set old [$scan_out getNet]
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    $scan_out disconnect
    $scan_out connect $port_net
    remove_unloaded_driver $old

    puts $report [format "%-6s %-10s %7d  %s ... %s" $index $clock $stage \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
puts $report "Every stage inverts (QN to SI), so a chain of N flops inverts N times."
close $report
close $listing

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Whatever buffers and
# inverter pairs placement put on it are taken out, and a tree is built anew in which each buffer
# drives at most 16 loads that lie together, so that its slew holds in shift
# mode whatever the functional mode's case analysis lets repair see.
proc split_by_place { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  set axis [expr { ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr { ([llength $sorted] + $limit - 1) / $limit }]
  set half [expr { (($groups + 1) / 2) * $limit }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tree_cells {}
set sinks {}
set frontier [list [list $scan_enable 0]]
while { [llength $frontier] > 0 } {
  set further {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master] } {
        lappend tree_cells $inst
        lappend further [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [string match INV* $master] }]]
      } elseif { $inverted } {
        utl::error FLW 925 "[$inst getName] takes scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $further
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $output != "NULL" && $output != $scan_enable } {
    odb::dbNet_destroy $output
  }
}
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set fanout 16
set level 0
set buffers 0
while { 1 } {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center_of [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= $fanout } {
    break
  }
  set groups [split_by_place $loads $fanout]
  set group_index 0
  foreach group $groups {
    set name scan_en_buffer_${level}_$group_index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block scan_en_net_${level}_$group_index]
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr { $x + [lindex $item 1] }]
      set y [expr { $y + [lindex $item 2] }]
    }
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    incr group_index
    incr buffers
  }
  incr level
}
global_connect
utl::info FLW 923 "Scan chains stitched; scan_en tree of $buffers buffers in $level levels, [llength $tree_cells] cells of the old one removed"
