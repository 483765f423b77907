# Places the ports of each group, in the order given and bit by bit, on every
# few tracks of one layer along one edge. Groups keep their order along the
# edge, with the spare tracks shared out between them.
#   edge    bottom (west to east) or left (south to north)
#   span    {begin end} along the edge in microns
#   groups  a list of lists of port name patterns
proc place_pin_groups { edge layer_name span groups } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge == "bottom" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $span begin end
  set first [expr { int(ceil(($begin * $dbu - $origin) / double($step))) }]
  set last [expr { int(floor(($end * $dbu - $origin) / double($step))) }]
  set tracks [expr { $last - $first + 1 }]

  # ports of each group, buses in ascending bit order
  set ordered {}
  set total 0
  foreach group $groups {
    set ports {}
    foreach pattern $group {
      set matched {}
      foreach bterm [$block getBTerms] {
        if { [string match $pattern [$bterm getName]] && [lsearch -exact $ports [$bterm getName]] < 0 } {
          lappend matched [$bterm getName]
        }
      }
      foreach name [lsort -dictionary $matched] {
        lappend ports $name
      }
    }
    lappend ordered $ports
    incr total [llength $ports]
  }

  set stride [expr { max(2, ($tracks - 4 * ([llength $groups] - 1)) / $total) }]
  set gap [expr { ($tracks - $stride * $total) / max(1, [llength $groups] - 1) }]
  if { $gap < $stride } {
    utl::error FLW 901 "$total pins do not fit on $layer_name along $edge $begin-$end"
  }

  set track $first
  foreach ports $ordered {
    foreach name $ports {
      set along [expr { double($origin + $track * $step) / $dbu }]
      if { $edge == "bottom" } {
        set location [list $along 0]
      } else {
        set location [list 0 $along]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
      incr track $stride
    }
    incr track [expr { $gap - $stride }]
  }
}

# Ports that no group named
proc unplaced_pins { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      lappend names [$bterm getName]
    }
  }
  return $names
}
