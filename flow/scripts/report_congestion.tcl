# STRIP CONGESTION
# Global route of the placed top, then a count of the routes that cross
# vertical cuts through the strip: beside the multiply array, where the lane
# buses to the crossbar pile up, and through the middle of lanes 1 and 2.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set guides $::env(REPORTS_DIR)/top_place.guide
global_route -guide_file $guides -congestion_report_file $::env(REPORTS_DIR)/congestion_markers.rpt \
  -allow_congestion -verbose

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set strip_low [[$block getCoreArea] yMin]
set strip_high [expr { round($::env(TOP_STRIP) * $dbu) }]
set mac [[$block findInst u_mac] getBBox]
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set cuts [list \
  "middle of LANE1" [expr { ([$lane1 xMin] + [$lane1 xMax]) / 2 }] \
  "west of MAC" [expr { ([$lane1 xMax] + [$mac xMin]) / 2 }] \
  "east of MAC" [expr { ([$mac xMax] + [$lane2 xMin]) / 2 }] \
  "middle of LANE2" [expr { ([$lane2 xMin] + [$lane2 xMax]) / 2 }]]

# nets whose guides cross each cut inside the strip, by layer
set crossing [dict create]
set file [open $guides]
set net ""
while { [gets $file line] >= 0 } {
  set words [split [string trim $line]]
  if { [llength $words] == 1 && $line ni {( )} } {
    set net $line
    continue
  }
  if { [llength $words] != 5 } {
    continue
  }
  lassign $words x0 y0 x1 y1 layer
  if { $y1 <= $strip_low || $y0 >= $strip_high } {
    continue
  }
  foreach {name x} $cuts {
    if { $x0 < $x && $x1 > $x } {
      dict set crossing $name $layer $net 1
    }
  }
}
close $file

set out [open $::env(REPORTS_DIR)/congestion.rpt w]
puts $out "STRIP CUTS (global route guides crossing each cut between y [expr { $strip_low / $dbu }] and [expr { $strip_high / $dbu }] um)"
puts $out [format "  %-16s %6s %8s %8s %6s" cut layer nets tracks use]
set height [expr { ($strip_high - $strip_low) / $dbu }]
foreach {name x} $cuts {
  foreach layer_name {M2 M4 M6} {
    set nets 0
    if { [dict exists $crossing $name $layer_name] } {
      set nets [dict size [dict get $crossing $name $layer_name]]
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [expr { int($height * $dbu / [$layer getPitchY]) }]
    puts $out [format "  %-16s %6s %8d %8d %5.0f%%" $name $layer_name $nets $tracks [expr { 100.0 * $nets / $tracks }]]
  }
}

# overflow markers, in the strip and elsewhere
set markers 0
set in_strip 0
if { [file exists $::env(REPORTS_DIR)/congestion_markers.rpt] } {
  set file [open $::env(REPORTS_DIR)/congestion_markers.rpt]
  while { [gets $file line] >= 0 } {
    if { [regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      incr markers
      if { $y0 * $dbu < $strip_high } {
        incr in_strip
      }
    }
  }
  close $file
}
puts $out "\nOVERFLOW\n  congested gcells reported: $markers, in the strip: $in_strip"
close $out
