# FLIP-CHIP BUMPS
# Bumps sit on the M9 straps, 50 um apart on each rail, with the VSS bumps
# halfway between the VDD bumps in both directions. Each bump feeds its strap at three points
# across its 16 um pad. The result is the [power] sources table of the top's
# sign-off configuration.
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set bump_pitch 50.0
set pad 16.0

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
  set points {}
  set column 0
  foreach strap $straps {
    lassign $strap x low high
    # every other strap of the rail carries bumps, VDD on the even ones and
    # VSS on the odd ones, so that the two rails' bumps form a checkerboard
    if { $column % 2 == $rail_index } {
      set y [expr { $low + $pad / 2 + $rail_index * $bump_pitch / 2 }]
      while { $y + $pad / 2 <= $high } {
        foreach offset [list [expr { -$pad / 3 }] 0 [expr { $pad / 3 }]] {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $offset }]]
        }
        set y [expr { $y + $bump_pitch }]
      }
    }
    incr column
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 940 "$net_name: [expr { [llength $points] / 3 }] bumps on [llength $straps] M9 straps"
  incr rail_index
}
close $out
