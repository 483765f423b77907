# PARTITION CLOCK BALANCE
# A partition's registers see the clock at its clk pin's arrival plus its own
# insertion, which its timing view states as min and max clock tree paths.
# Both are taken midway, as the port budgets count arrival, and set against
# the mean arrival at the top's own registers of clk. Sourced where a design
# is loaded and timed, with the clocks propagated.
proc liberty_tree_paths { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set paths [dict create]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]*)"\)} $text -> index
    dict set paths $kind [list [split $index ,] [split $values ,]]
  }
  return $paths
}

proc table_at { table slew } {
  lassign $table index values
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $slew > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

proc midway_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc rise_slew { pin scene } {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
  return $slew
}

# dict: scene -> mean, and scene -> partition -> {pin slew own_min own_max registers offset}
proc partition_clock_offsets { } {
  set block [ord::get_db_block]
  set libraries [dict create]
  foreach corner $::env(CORNERS) {
    foreach lib [split $::env([string toupper $corner]_LIB_FILES)] {
      foreach name {sce_lane sce_mac} {
        if { [string match *${name}_$corner.lib $lib] } {
          dict set libraries $corner $name [liberty_tree_paths $lib]
        }
      }
    }
  }
  set result [dict create]
  foreach scene $::env(CORNERS) {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if { [get_property [$pin instance] is_macro] } {
        continue
      }
      set time [midway_arrival $pin $scene]
      if { $time != "" } {
        lappend times $time
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set result $scene mean $mean
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set arrival [midway_arrival $pin $scene]
      set slew [rise_slew $pin $scene]
      set paths [dict get $libraries $scene [[$inst getMaster] getName]]
      set low [table_at [dict get $paths min] $slew]
      set high [table_at [dict get $paths max] $slew]
      set registers [expr { $arrival + ($low + $high) / 2.0 }]
      dict set result $scene partitions [$inst getName] \
        [list $arrival $slew $low $high $registers [expr { $registers - $mean }]]
    }
  }
  return $result
}

proc partition_clock_balance { out } {
  set offsets [partition_clock_offsets]
  puts $out [format "%-6s %-9s %9s %7s %9s %9s %10s %8s" corner partition "pin (ps)" slew "own min" "own max" registers offset]
  foreach scene $::env(CORNERS) {
    dict for {name values} [dict get $offsets $scene partitions] {
      puts $out [format "%-6s %-9s %9.1f %7.1f %9.1f %9.1f %10.1f %+8.1f" $scene $name {*}$values]
    }
    puts $out [format "%-6s mean arrival at the top's registers of clk: %.1f ps" $scene [dict get $offsets $scene mean]]
  }
}
