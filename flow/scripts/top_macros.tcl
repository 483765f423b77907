# PARTITIONS
# LANE0 LANE1 MAC LANE2 LANE3 from west to east, TOP_CHANNEL apart, with their
# south edges (where all their ports are) on the top of the strip. The
# multiply array sits in the middle, over the crossbar, arbiter and pool.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set widths 0
set partitions {}
foreach name $::env(TOP_ORDER) {
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    utl::error FLW 905 "No partition instance $name"
  }
  lappend partitions $inst
  set widths [expr { $widths + [[$inst getMaster] getWidth] }]
}

# the row is centred on the die, on the 0.432 um grid of sites and M5 tracks
set grid [expr { round(0.432 * $dbu) }]
set channel [expr { round($::env(TOP_CHANNEL) * $dbu) }]
set row_width [expr { $widths + $channel * ([llength $partitions] - 1) }]
set x [expr { (([[$block getDieArea] dx] - $row_width) / 2 / $grid) * $grid }]
set y [expr { round($::env(TOP_STRIP) * $dbu) }]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr { $x + [[$inst getMaster] getWidth] + $channel }]
}

utl::info FLW 906 "Partitions placed over a strip of [format %.2f [expr { ($y - [$core yMin]) / double($dbu) }]] um"
