# FLIP-CHIP BUMPS
# The chip's bump map gives each rail a 50 um square grid, with the VSS bumps
# halfway between the VDD bumps in both directions. A 16 um pad lands on every
# M9 strap of its own net beneath it, and each such strap is fed at three points
# across the pad. The result is the [power] sources table of the top's sign-off
# configuration.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]
set bump_pitch 50.0
set pad 16.0
set first_bump {8.68 9.071}

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $out "\[power\]"
set rail_index 0
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2 / $dbu }] \
          [expr { [$box yMin] / $dbu }] [expr { [$box yMax] / $dbu }]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]

  # Bump centres of this rail
  set shift [expr { $rail_index * $bump_pitch / 2 }]
  set points {}
  set bumps 0
  for { set bump_x [expr { [lindex $first_bump 0] + $shift }] } { $bump_x < $die_width } { set bump_x [expr { $bump_x + $bump_pitch }] } {
    for { set bump_y [expr { [lindex $first_bump 1] + $shift }] } { $bump_y + $pad / 2 <= $die_height } { set bump_y [expr { $bump_y + $bump_pitch }] } {
      set landed 0
      foreach strap $straps {
        lassign $strap x low high
        if { abs($x - $bump_x) > $pad / 2 || $bump_y - $pad / 3 < $low || $bump_y + $pad / 3 > $high } {
          continue
        }
        foreach offset [list [expr { -$pad / 3 }] 0 [expr { $pad / 3 }]] {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr { $bump_y + $offset }]]
        }
        set landed 1
      }
      incr bumps $landed
    }
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 940 "$net_name: $bumps bumps, [expr { [llength $points] / 3 }] strap landings on [llength $straps] M9 straps"
  incr rail_index
}
close $out
