# RELEASE 1.2 PLACEMENT
# Every new cell goes into the fill of the start's rows, beside the cells that
# it connects, and every spare group beside its unit. No start cell moves:
# only the fill under a new cell is taken out, and the gaps left beside it
# are filled again.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO12_NETLIST_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO12_SCRIPTS)/eco_query.tcl
set report [open $::env(REPORTS_DIR)/eco12_place.rpt w]

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [master_of $inst]]
}

# FREE SPACE
# Each row as intervals of fill, in sites: {x0 x1 {fill cells}}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_of_y [dict create]
foreach entry $rows {
  dict set row_of_y [lindex $entry 1] $entry
}
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  if { [is_fill $inst] } {
    dict lappend fills_by_row [[$inst getBBox] yMin] $inst
  }
}
set free [dict create]
dict for {y cells} $fills_by_row {
  set sorted [lsort -integer -index 0 [lmap inst $cells { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst }]]
  set intervals {}
  foreach cell $sorted {
    lassign $cell x0 x1 inst
    if { [llength $intervals] && [lindex $intervals end 1] == $x0 } {
      lset intervals end 1 $x1
      lset intervals end 2 [concat [lindex $intervals end 2] [list $inst]]
    } else {
      lappend intervals [list $x0 $x1 [list $inst]]
    }
  }
  dict set free $y $intervals
}

# The nearest free place of a width to a point, outside the x bands given
proc nearest_free { width x y bands } {
  global free
  set best {}
  dict for {row_y intervals} $free {
    set dy [expr { abs($row_y - $y) }]
    if { [llength $best] && $dy >= [lindex $best 0] } {
      continue
    }
    set site [lindex [dict get $::row_of_y $row_y] 4]
    set row_x [lindex [dict get $::row_of_y $row_y] 2]
    foreach interval $intervals {
      lassign $interval x0 x1
      set low $x0
      set high [expr { $x1 - $width }]
      foreach band $bands {
        lassign $band band_low band_high
        if { $low < $band_high && $high + $width > $band_low } {
          if { $x < ($band_low + $band_high) / 2 } {
            set high [expr { min($high, $band_low - $width) }]
          } else {
            set low [expr { max($low, $band_high) }]
          }
        }
      }
      if { $high < $low } {
        continue
      }
      set want [expr { min(max($x - $width / 2, $low), $high) }]
      set want [expr { $row_x + (($want - $row_x) / $site) * $site }]
      if { $want < $low } {
        set want [expr { $want + $site }]
      }
      if { $want > $high } {
        continue
      }
      set distance [expr { abs($want + $width / 2 - $x) + $dy }]
      if { ![llength $best] || $distance < [lindex $best 0] } {
        set best [list $distance $row_y $want]
      }
    }
  }
  return $best
}

# Takes the place: the fill under it goes, and the interval is split
proc take { inst row_y x } {
  global free block removed
  set width [[$inst getMaster] getWidth]
  set intervals {}
  foreach interval [dict get $free $row_y] {
    lassign $interval x0 x1 cells
    if { $x >= $x1 || $x + $width <= $x0 } {
      lappend intervals $interval
      continue
    }
    set left {}
    set right {}
    foreach cell $cells {
      set box [$cell getBBox]
      if { [$box xMax] <= $x } {
        lappend left $cell
      } elseif { [$box xMin] >= $x + $width } {
        lappend right $cell
      } else {
        lappend removed [list [$cell getName] [master_of $cell] [$box xMin] [$box yMin]]
        odb::dbInst_destroy $cell
      }
    }
    if { $x > $x0 } {
      lappend intervals [list $x0 $x $left]
    }
    if { $x + $width < $x1 } {
      lappend intervals [list [expr { $x + $width }] $x1 $right]
    }
  }
  dict set free $row_y $intervals
  set entry [dict get $::row_of_y $row_y]
  $inst setOrient [lindex $entry 5]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# NEW CELLS OF THE CHANGE
# Each at the mean of the placed cells on its nets, taken in rounds so that a
# cell whose neighbours are all new follows them
set removed {}
set pending {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] && ![string match spare_* [$inst getName]] } {
    lappend pending $inst
  }
}
# A register stands by its next-state logic, whose clock domain it shares,
# rather than by the far loads of its output
proc neighbour_mean { inst } {
  set xs {}
  set ys {}
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40 } {
      continue
    }
    if { $sequential && [[$iterm getMTerm] getName] ne "D" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell != $inst && [$cell isPlaced] && ![[$cell getMaster] isBlock] } {
        lassign [centre $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}
while { [llength $pending] } {
  set waiting {}
  foreach inst $pending {
    set target [neighbour_mean $inst]
    if { ![llength $target] } {
      lappend waiting $inst
      continue
    }
    lassign $target x y
    set place [nearest_free [[$inst getMaster] getWidth] $x $y {}]
    if { ![llength $place] } {
      utl::error FLW 2431 "no free place for [$inst getName]"
    }
    lassign $place distance row_y place_x
    take $inst $row_y $place_x
    puts $report [format "cell  %-40s %-22s (%8.3f, %7.3f) %6.2f um from its neighbours' mean" [plain [$inst getName]] \
      [master_of $inst] [expr { double($place_x) / $dbu }] [expr { double($row_y) / $dbu }] [expr { double($distance) / $dbu }]]
  }
  if { [llength $waiting] == [llength $pending] } {
    utl::error FLW 2432 "[llength $waiting] new cells have no placed neighbour"
  }
  set pending $waiting
}

# SPARE GROUPS
# A group stands at its unit's cell nearest the mean of the unit's named cells.
# The crossbar's, the arbiter's and the pool's groups keep out of the band
# under the multiply array.
set band [list [list [expr { round($::env(ECO12_BAND_LOW) * $dbu) }] [expr { round($::env(ECO12_BAND_HIGH) * $dbu) }]]]
set band_units $::env(ECO12_BAND_UNITS)
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] && [regexp {^spare_(u_[A-Za-z0-9_]+?)_(flop|xor|nand|nor|inv|ao|tie)} [$inst getName] -> label] } {
    dict lappend groups $label $inst
  }
}
puts $report [format "%-14s %6s %18s %18s %9s %9s" group cells "unit (um)" "group mean (um)" "distance" "farthest"]
dict for {label members} $groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && ![is_fill $inst]
         && ([string match $label.* $name] || [string match "u_xbar.$label.*" $name]) } {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } {
    utl::error FLW 2433 "no placed cell of unit $label"
  }
  set mean_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set mean_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set nearest {}
  foreach x $xs y $ys {
    set distance [expr { hypot($x - $mean_x, $y - $mean_y) }]
    if { ![llength $nearest] || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $x $y]
    }
  }
  lassign $nearest -> unit_x unit_y
  set bands [expr { $label in $band_units ? $band : {} }]
  set placed_x {}
  set placed_y {}
  set farthest 0
  foreach inst $members {
    set place [nearest_free [[$inst getMaster] getWidth] $unit_x $unit_y $bands]
    if { ![llength $place] } {
      utl::error FLW 2434 "no free place for [$inst getName]"
    }
    lassign $place distance row_y place_x
    take $inst $row_y $place_x
    lappend placed_x $place_x
    lappend placed_y $row_y
    set farthest [expr { max($farthest, $distance) }]
  }
  set group_x [expr { [tcl::mathop::+ {*}$placed_x] / [llength $placed_x] }]
  set group_y [expr { [tcl::mathop::+ {*}$placed_y] / [llength $placed_y] }]
  puts $report [format "%-14s %6d %8.2f %8.2f  %8.2f %8.2f  %8.2f  %8.2f" $label [llength $members] \
    [expr { $unit_x / double($dbu) }] [expr { $unit_y / double($dbu) }] [expr { $group_x / double($dbu) }] \
    [expr { $group_y / double($dbu) }] [expr { (abs($group_x - $unit_x) + abs($group_y - $unit_y)) / double($dbu) }] \
    [expr { $farthest / double($dbu) }]]
}

# FILL
# Only the gaps beside the new cells are empty; the fill goes back there
puts $report "fill removed: [llength $removed]"
foreach entry $removed {
  puts $report [format "fill  %-24s %-24s (%8.3f, %7.3f)" {*}[lrange $entry 0 1] \
    [expr { double([lindex $entry 2]) / $dbu }] [expr { double([lindex $entry 3]) / $dbu }]]
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO12_FILL_ $::env(ECO12_FILL_CELLS)
puts $report "fill added: [expr { [llength [$block getInsts]] - $before }]"
close $report
# the database keeps no connection rules, so the supplies are named again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
utl::info FLW 2430 "[llength $removed] fill cells taken out, [expr { [llength [$block getInsts]] - $before }] put back"
write_db $::env(RESULTS_DIR)/eco12_2_place.odb
