# PLACEMENT REPORT
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set report_path $::env(REPORTS_DIR)/place.rpt
set out [open $report_path w]

proc microns { value } {
  return [format %.2f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc area_um2 { box } {
  set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [expr { ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu }]
}

# UTILIZATION
set core [$block getCoreArea]
set cell_area 0
set tap_area 0
set macro_area 0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match ENDCAP* [$master getType]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
      incr flops
    }
  }
}
set core_area [area_um2 $core]
puts $out "UTILIZATION"
puts $out [format "  die               %s x %s um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $out [format "  core area         %10.1f um2" $core_area]
puts $out [format "  macros            %10.1f um2" $macro_area]
puts $out [format "  standard cells    %10.1f um2  (%d cells, %d flops)" $cell_area $cells $flops]
puts $out [format "  taps              %10.1f um2" $tap_area]
puts $out [format "  utilization       %10.1f %%  (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
set row_area 0
foreach row [$block getRows] {
  set row_area [expr { $row_area + [area_um2 [$row getBBox]] }]
}
puts $out [format "  cell density      %10.1f %%  (cells and taps over the rows)" \
  [expr { 100.0 * ($cell_area + $tap_area) / $row_area }]]

# SETUP AT THE SLOW CORNER
puts $out "\nSETUP (slow corner, placement parasitics, ideal clocks)"
puts $out [format "  WNS  %8.1f ps" [sta::worst_slack -max]]
puts $out [format "  TNS  %8.1f ps" [sta::total_negative_slack -max]]
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report_path
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report_path

# MACRO GROUPS
# Worst paths into and out of each macro group
proc path_slack { args } {
  set paths [find_timing_paths -path_delay max {*}$args]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
if { [info exists ::env(MACRO_GROUPS)] } {
  set out [open $report_path a]
  puts $out "\nMACRO PATHS (worst slack in ps)"
  puts $out [format "  %-4s %-30s %12s %12s" group instance "out of" "into"]
  foreach {group pattern} $::env(MACRO_GROUPS) {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
        set name [$inst getName]
        puts $out [format "  %-4s %-30s %12s %12s" $group $name \
          [path_slack -through [get_pins $name/rd_out*]] \
          [path_slack -to [get_pins [list $name/addr_in* $name/ce_in $name/we_in $name/wd_in*]]]]
      }
    }
  }
  close $out
}

# PROBE LOOP
# The loop runs from a key bank's read data through the read register,
# compare, next-probe select and grant back to the banks' address pins. Its
# cells belong in the channel between K0 and K1.
if { [info exists ::env(CHANNEL_CELLS)] } {
  set banks [dict create]
  foreach {group pattern} $::env(MACRO_GROUPS) {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
        dict set banks $group $inst
      }
    }
  }
  set west [[dict get $banks K0] getBBox]
  set east [[dict get $banks K1] getBBox]
  set bottom [expr { min([$west yMin], [[[dict get $banks F0] getBBox] yMin]) }]
  set top [expr { max([$west yMax], [[[dict get $banks F0] getBBox] yMax]) }]
  set channel [list [$west xMax] $bottom [$east xMin] $top]
  proc in_channel { inst channel } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign $channel x0 y0 x1 y1
    return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
  }

  proc matches { name patterns } {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return 1
      }
    }
    return 0
  }

  # the fence compare belongs to the probe module but sits at the south end
  set inside 0
  set between_keys 0
  set total 0
  set fence_south 0
  set fence_total 0
  set banks_bottom $bottom
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [matches $name $::env(SOUTH_CELLS)] } {
      incr fence_total
      if { [[$inst getBBox] yMax] <= $banks_bottom } {
        incr fence_south
      }
    } elseif { [matches $name $::env(CHANNEL_CELLS)] && ![matches $name $::env(CHANNEL_EXCLUDE)] } {
      incr total
      if { [in_channel $inst $channel] } {
        incr inside
        if { [[$inst getBBox] yMin] >= [$west yMin] && [[$inst getBBox] yMax] <= [$west yMax] } {
          incr between_keys
        }
      }
    }
  }

  set key_pins {}
  foreach group {K0 K1} {
    set name [[dict get $banks $group] getName]
    lappend key_pins {*}[get_pins [list $name/addr_in* $name/ce_in]]
  }
  set read_pins {}
  foreach group {K0 K1} {
    lappend read_pins {*}[get_pins [[dict get $banks $group] getName]/rd_out*]
  }

  set out [open $report_path a]
  puts $out "\nPROBE LOOP"
  puts $out [format "  channel           x %s to %s um, y %s to %s um" \
    [microns [lindex $channel 0]] [microns [lindex $channel 2]] \
    [microns [lindex $channel 1]] [microns [lindex $channel 3]]]
  puts $out [format "  probe cells       %d of %d in the channel, %d of them between K0 and K1 (%s less %s)" \
    $inside $total $between_keys $::env(CHANNEL_CELLS) $::env(CHANNEL_EXCLUDE)]
  puts $out [format "  fence cells       %d of %d south of the banks (%s)" $fence_south $fence_total $::env(SOUTH_CELLS)]
  puts $out "  worst read        [path_slack -through $read_pins] ps (bank read data into the read registers)"
  puts $out "  worst grant       [path_slack -to $key_pins] ps (read register to bank address and enable)"

  # cells on the worst grant paths, and whether they sit in the channel
  set seen {}
  set on_path 0
  set off_path {}
  foreach path [find_timing_paths -path_delay max -to $key_pins -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst_name [get_full_name [get_property $pin instance]]
      if { [dict exists $seen $inst_name] } {
        continue
      }
      dict set seen $inst_name 1
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      incr on_path
      if { ![in_channel $inst $channel] } {
        set box [$inst getBBox]
        lappend off_path "$inst_name ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
  puts $out "  cells on the 20 worst grant paths: $on_path, outside the channel: [llength $off_path]"
  foreach line [lrange $off_path 0 19] {
    puts $out "    $line"
  }
  close $out
  report_checks -path_delay max -to $key_pins -fields {fanout capacitance} -digits 1 >> $report_path
}

# SCAN
set out [open $report_path a]
puts $out "\nSCAN"
if { [file exists $::env(REPORTS_DIR)/scan_chains.rpt] } {
  set chains [open $::env(REPORTS_DIR)/scan_chains.rpt]
  puts $out [read $chains]
  close $chains
}

# scan_en tree: buffers, depth and the largest fanout below the port
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
set sinks 0
while { [llength $level_nets] > 0 } {
  set next {}
  foreach net $level_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  set level_nets $next
  incr depth
}
puts $out "  scan_en tree: $sinks pins, $buffers buffers and inverters, $depth levels, largest fanout $widest"
close $out
