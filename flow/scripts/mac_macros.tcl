# WEIGHT MACROS
# The two weight banks are stacked against the west edge from the north end,
# mirrored so that their pins (on the macro's own west edge) face the
# multipliers to the east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

set y $core_top
foreach {bank pattern} $::env(MACRO_GROUPS) {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 903 "Expected one macro matching $pattern, found [llength $found]"
  }
  set macro [lindex $found 0]
  set height [expr { [[$macro getMaster] getHeight] / double($dbu) }]

  # lower edges on 0.048 um keep the M4 pins on their tracks
  set y [expr { floor(($y - $height) / 0.048) * 0.048 }]
  place_macro -macro_name [$macro getName] -location [list $core_left $y] -orientation MY -exact
  $macro setPlacementStatus FIRM

  # abutting banks leave no M4 spacing for a wire to the pins at the seam
  set y [expr { $y - $::env(MACRO_STACK_GAP) }]
}
