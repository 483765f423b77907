# SPARE CELLS BY UNIT
# Every unit of the level gets spare gates and spare scan flops for later
# metal-only changes. The flops are made before the chains are stitched, so
# that they join the chains like every other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits cells {inst x y} into parts of about equal count, halving across
# the longer side each time
proc split_by_place { cells parts } {
  if { $parts <= 1 } {
    return [list $cells]
  }
  set xs [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
  set ys [lsort -integer [lmap cell $cells { lindex $cell 2 }]]
  set axis [expr { ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $cells]
  set first [expr { $parts / 2 }]
  set cut [expr { [llength $sorted] * $first / $parts }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr { $parts - $first }]]]
}

# UNITS
# Synthesis names the registers, clock gates and kept cells of a unit but not
# its gates, so a unit is measured and found by its named cells. The sub-units
# in UNIT_SPARE_SUBUNITS are taken out of their parent and get groups of their
# own. Cells that match UNIT_SPARE_SKIP count for no unit.
set subunits $::env(UNIT_SPARE_SUBUNITS)
set skipped [expr { [info exists ::env(UNIT_SPARE_SKIP)] ? $::env(UNIT_SPARE_SKIP) : {} }]
set units [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] || ![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] } {
    continue
  }
  set skip 0
  foreach pattern $skipped {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    continue
  }
  foreach subunit $subunits {
    if { [string match $subunit?* $name] } {
      set unit $subunit
    }
  }
  lassign [centre_of $inst] x y
  dict lappend units $unit [list $inst $x $y]
}

# COUNTS
# One set of UNIT_SPARE_GATES and one flop for every UNIT_SPARE_EVERY named
# cells, at least UNIT_SPARE_LEAST of each. A unit of more than
# UNIT_SPARE_GROUP named cells is split by place into groups that share them.
# Groups are named after the unit's instance (spare_u_gather_1_flop_0), apart
# from the 1,125 MHz lane's spare_probe_* and spare_writer_*, which the scan
# check excuses from the chains while they are unused.
set every $::env(UNIT_SPARE_EVERY)
set least $::env(UNIT_SPARE_LEAST)
set group_cells $::env(UNIT_SPARE_GROUP)
set groups {}
dict for {unit cells} $units {
  set count [llength $cells]
  set parts [expr { int(ceil($count / double($group_cells))) }]
  set sets [expr { max($least, $parts, int(round($count / double($every)))) }]
  regexp {u_[A-Za-z0-9_]+$} $unit label
  set part 0
  foreach share [split_by_place $cells $parts] {
    set name [expr { $parts > 1 ? "${label}_$part" : $label }]
    set share_sets [expr { $sets * ($part + 1) / $parts - $sets * $part / $parts }]
    lappend groups [list $name $unit $share $share_sets]
    incr part
  }
}

# GROUP PLACES
# A group stands at the unit cell nearest to the mean of its share, so that a
# unit wrapped around a macro does not put its spares on the macro. Cells go on
# a grid of 2.16 um by four rows, and detailed placement legalizes them.
set pitch_x [expr { round(2.16 * $dbu) }]
set pitch_y [expr { round(1.08 * $dbu) }]
set gate_masters [lmap name $::env(UNIT_SPARE_GATES) { $db findMaster $name }]
set flop_master [$db findMaster $::env(UNIT_SPARE_FLOP)]
set tie_master [$db findMaster $::env(UNIT_SPARE_TIE)]
set clocks [expr { [info exists ::env(UNIT_SPARE_CLOCKS)] ? $::env(UNIT_SPARE_CLOCKS) : {} }]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads_per_tie 16
set kept {}
set spare_flops 0
set report [open $::env(REPORTS_DIR)/unit_spares.rpt w]
puts $report [format "%-12s %-16s %6s %6s %6s %5s  %s" group unit cells gates flops ties "place (um)"]

foreach group $groups {
  lassign $group name unit cells sets
  set mean_x 0.0
  set mean_y 0.0
  foreach cell $cells {
    set mean_x [expr { $mean_x + [lindex $cell 1] }]
    set mean_y [expr { $mean_y + [lindex $cell 2] }]
  }
  set mean_x [expr { $mean_x / [llength $cells] }]
  set mean_y [expr { $mean_y / [llength $cells] }]
  set nearest [lindex [lsort -real -index 0 [lmap cell $cells {
    list [expr { hypot([lindex $cell 1] - $mean_x, [lindex $cell 2] - $mean_y) }] [lindex $cell 1] [lindex $cell 2]
  }]] 0]
  lassign $nearest -> centre_x centre_y

  # clk, or the clock that UNIT_SPARE_CLOCKS gives the unit's registers
  set clock_port [expr { [dict exists $clocks $unit] ? [dict get $clocks $unit] : "clk" }]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set members {}
  for { set index 0 } { $index < $sets } { incr index } {
    foreach master $gate_masters {
      lappend members $master
    }
  }
  for { set index 0 } { $index < $sets } { incr index } {
    lappend members $flop_master
  }
  set total [llength $members]
  set columns [expr { int(ceil(sqrt($total * 2.0))) }]
  set rows [expr { int(ceil(double($total) / $columns)) }]

  set tie_net NULL
  set loads 0
  set ties 0
  set gates 0
  set flops 0
  set index 0
  foreach master $members {
    set x [expr { $centre_x - $columns * $pitch_x / 2 + ($index % $columns) * $pitch_x }]
    set y [expr { $centre_y - $rows * $pitch_y / 2 + ($index / $columns) * $pitch_y }]
    incr index
    if { $master == $flop_master } {
      set inst [odb::dbInst_create $block $master spare_${name}_flop_$flops]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      set inputs {D}
      incr flops
    } else {
      regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
      set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $kind]_$gates]
      set inputs {}
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
          lappend inputs [$mterm getName]
        }
      }
      lappend kept $inst
      incr gates
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    foreach pin $inputs {
      if { $tie_net == "NULL" || $loads >= $loads_per_tie } {
        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$ties]
        set tie_net [odb::dbNet_create $block spare_${name}_low_$ties]
        [$tie findITerm L] connect $tie_net
        $tie setLocation [expr { $x + $pitch_x / 2 }] $y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        incr ties
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
  }
  incr spare_flops $flops
  set place [format "%.2f %.2f" [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
  puts $report [format "%-12s %-16s %6d %6d %6d %5d  %s" $name $unit [llength $cells] $gates $flops $ties $place]
}
close $report
global_connect
utl::info FLW 941 "[llength $groups] spare groups in [dict size $units] units: [llength $kept] gates and ties, $spare_flops scan flops"

# CHAINS
# A level whose own placement script runs the stitcher names that script in
# UNIT_SPARE_STITCH_TCL, so that the chains are stitched once, with the spares
if { [info exists ::env(UNIT_SPARE_STITCH_TCL)] } {
  source $::env(UNIT_SPARE_STITCH_TCL)
} else {
  source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl
}

# Gates and ties are dont_touch so that repair keeps them, and only now,
# because odb refuses to connect a dont_touch cell. The flops stay free, since
# the tree builder stops on a dont_touch sink.
foreach inst $kept {
  $inst setDoNotTouch 1
}
