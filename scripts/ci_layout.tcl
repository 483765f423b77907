set def_file [expr { [info exists ::env(CI_CHECK_DEF)] ? $::env(CI_CHECK_DEF) : "$::env(RESULTS_DIR)/3_place.def" }]
set mode $::env(CI_CHECK_MODE)
set sdc_file $::env(CI_CHECK_SDC)
set check_layout [expr { [info exists ::env(CI_CHECK_LAYOUT)] && $::env(CI_CHECK_LAYOUT) }]

set passed 0
set failed 0
proc verdict { ok item detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc sample { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr { [llength $items] > 3 ? ", ..." : "" }])"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# CONSTRAINTS
# Every object that the SDC names must exist. The reader only warns about a
# missing one and goes on, so its report is captured and searched.
utl::teeStringBegin
read_sdc $sdc_file
set text [utl::teeStringEnd]
set missing [regexp -all -line -inline {^.*not found.*$} $text]
verdict [expr { [llength $missing] == 0 }] sdc_objects:$mode \
  "[llength $missing] objects not found in [file tail $sdc_file][sample $missing]"

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set gaps [regexp -all -line -inline {^Warning: .*$} $text]
set unconstrained [regexp -all -line -inline {^Warning: .*unconstrained endpoint.*$} $text]
verdict [expr { [llength $unconstrained] == 0 }] unconstrained:$mode \
  "[expr { [llength $unconstrained] ? [lindex $unconstrained 0] : "no unconstrained endpoint" }]"
verdict [expr { [llength $gaps] == 0 }] check_setup:$mode "[llength $gaps] warnings[sample $gaps]"

if { !$check_layout } {
  puts "[$block getName] layout check ($mode): $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# FLOW LOGS
# The flow read the SDC itself in its first stages, and its logs must not
# hold the same warning.
set flow_missing {}
set logs [lsort [glob -nocomplain $::env(LOG_DIR)/\[1-9\]_*.log]]
foreach log $logs {
  set stream [open $log]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\[WARNING [A-Z]+-[0-9]+\] .*not found} $line] } {
      lappend flow_missing "[file tail $log]: $line"
    }
  }
  close $stream
}
verdict [expr { [llength $logs] > 0 && [llength $flow_missing] == 0 }] flow_sdc_objects \
  "[llength $flow_missing] objects not found in [llength $logs] logs of the flow[sample $flow_missing]"

# MACROS
# A macro must be fixed, inside the core, on the site grid of the rows, with
# its signal pins on the tracks of their layers, and clear of every other.
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]

set tracks [dict create]
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set positions [$track_grid getGridY]
  } else {
    set positions [$track_grid getGridX]
  }
  set lookup [dict create]
  foreach position $positions {
    dict set lookup $position 1
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $lookup]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] macros "[llength $macros] macros in the layout"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y

  set status [$inst getPlacementStatus]
  verdict [expr { $status in {FIRM LOCKED COVER} }] macro_fixed:$name "placement status $status"

  verdict [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax] }] macro_in_core:$name \
    "([$box xMin] [$box yMin]) to ([$box xMax] [$box yMax]) in a core of ([$core xMin] [$core yMin]) to ([$core xMax] [$core yMax])"

  verdict [expr { $x % $grid == 0 && $y % $grid == 0 && ($x - $row_x) % $site_width == 0 }] macro_site_grid:$name \
    "origin ($x $y), sites of $site_width from x $row_x"

  set off_track {}
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { ![dict exists $tracks [$layer getName]] } {
        continue
      }
      lassign [dict get $tracks [$layer getName]] direction lookup
      if { $direction == "HORIZONTAL" } {
        set centre [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
      } else {
        set centre [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
      }
      incr pins
      if { ![dict exists $lookup $centre] } {
        lappend off_track "[[$iterm getMTerm] getName] on [$layer getName] at $centre"
      }
    }
  }
  verdict [expr { $pins > 0 && [llength $off_track] == 0 }] macro_pin_tracks:$name \
    "[llength $off_track] of $pins pin shapes off their layer's tracks[sample $off_track]"
}

set overlaps {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] \
      && [$other yMax] > [$box yMin] } {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict [expr { [llength $overlaps] == 0 }] macro_overlap "[llength $overlaps] overlapping pairs[sample $overlaps]"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"

set report [file rootname [file tail $def_file]]_placement.rpt
set reports_dir [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]
file mkdir $reports_dir
set failure [catch { check_placement -verbose -report_file_name $reports_dir/$report } message]
verdict [expr { !$failure }] check_placement [expr { $failure ? $message : "legal" }]

# SUPPLY
# Every instance's power pins on VDD and ground pins on VSS, then the grid
# itself connected from its pins to every instance.
set supply_net [dict create POWER VDD GROUND VSS]
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ![dict exists $supply_net $type] } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != [dict get $supply_net $type] || [$net getSigType] != $type } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { $supply_pins > 0 && [llength $loose] == 0 }] supply_pins \
  "[llength $loose] of $supply_pins supply pins off VDD and VSS[sample $loose]"

foreach net [dict values $supply_net] {
  if { [$block findNet $net] == "NULL" } {
    verdict 0 power_grid:$net "no net $net"
    continue
  }
  set errors $reports_dir/power_grid_$net.rpt
  file delete $errors
  set failure [catch { check_power_grid -net $net -error_file $errors } message]
  verdict [expr { !$failure && ![file exists $errors] }] power_grid:$net \
    [expr { $failure ? $message : [file exists $errors] ? "faults in [file tail $errors]" : "connected" }]
}

puts "[$block getName] layout check ($mode): $passed passed, $failed failed"
exit [expr { $failed > 0 }]
