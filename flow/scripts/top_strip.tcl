# STRIP ONLY
# The top's own cells stay in the strip. Once the grid is built over the
# whole core, the rows above the strip (in the channels and margins beside the
# partitions) are removed with their taps, so that nothing can be placed there.
set block [ord::get_db_block]
set strip_top [expr { round($::env(TOP_STRIP) * [$block getDbUnitsPerMicron]) }]
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [[$inst getBBox] yMin] >= $strip_top } {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set rows 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $strip_top } {
    odb::dbRow_destroy $row
    incr rows
  }
}
utl::info FLW 907 "$rows rows and $taps taps above the strip removed"

source $::env(FLOW_ROOT)/scripts/scan_swap.tcl
