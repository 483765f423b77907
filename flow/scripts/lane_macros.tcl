# LANE MACROS
# K0 and K1 hold the parent entries, F0 and F1 the features and pooled
# results. They form a 2x2 block at the north end. The west column is
# mirrored, so that the pins of all four (on the macro's own west edge) face
# the channel where the probe engine and the feature path sit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 903 "Expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set banks {}
foreach {bank pattern} $::env(MACRO_GROUPS) {
  dict set banks $bank [find_macro $pattern]
}
set master [[dict get $banks K0] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# The macros' M4 pins stay on the M4 tracks when each lower edge is on a
# multiple of 0.048 um. The east column stands on the site grid of the rows.
# Abutting rows of banks leave no M4 spacing for a wire to the pins at the
# seam, so MACRO_STACK_GAP stands between them.
set site [expr { 0.054 }]
set west $core_left
set east [expr { $core_left + floor(($core_right - $core_left - $width) / $site) * $site }]
set north [expr { floor(($core_top - $height) / 0.048) * 0.048 }]
set south [expr { $north - $height - $::env(MACRO_STACK_GAP) }]
lassign $::env(LANE_BANK_ROWS) upper lower

place_macro -macro_name [[dict get $banks ${upper}0] getName] -location [list $west $north] -orientation MY -exact
place_macro -macro_name [[dict get $banks ${upper}1] getName] -location [list $east $north] -orientation R0 -exact
place_macro -macro_name [[dict get $banks ${lower}0] getName] -location [list $west $south] -orientation MY -exact
place_macro -macro_name [[dict get $banks ${lower}1] getName] -location [list $east $south] -orientation R0 -exact

foreach bank {K0 K1 F0 F1} {
  [dict get $banks $bank] setPlacementStatus FIRM
}
utl::info FLW 904 "Key and feature banks placed, channel [format %.3f [expr { $east - $west - $width }]] um"
