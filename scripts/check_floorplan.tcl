# The placed DEF is read with the flow's LEF files, so that any OpenROAD-based
# tool can run this. CHECK_DEF names another DEF to check.
set level $::env(DESIGN_NAME)
set def_file [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/3_place.def" }]

# TARGETS
set targets {
  sce_lane {
    utilization 52.0
    max_layer M6
    supply_layer M6
    chains {0 clk 1 clk}
    pins {* bottom}
  }
  sce_mac {
    utilization 55.0
    max_layer M6
    supply_layer M6
    chains {0 clk 1 clk}
    pins {* bottom}
  }
  sce_top {
    max_layer M7
    supply_layer M9
    chains {10 clk 11 axi_clk}
    pins {
      {s_axi_* axi_clk axi_rst_n irq test_mode scan_en scan_in* scan_out*} left
      {ld_* st_* clk rst_n} bottom
    }
    aspect {1.8 2.2}
    channel 12.0
    clock_offset 10.0
  }
}
set target [dict get $targets $level]
set utilization_tolerance 5.0 ;# points either side, until the outlines are frozen
set halo 1.0                  ;# um between a macro and the nearest cell
set scan_fanout 40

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

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [format %.2f [expr { $value / $::dbu }]]
}

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } else {
    lappend cells $inst
    if { ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]] } {
      set cell_area [expr { $cell_area + $area }]
    }
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict [expr { $unplaced == 0 }] placement "$unplaced instances unplaced"

# UTILIZATION
if { [dict exists $target utilization] } {
  set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set goal [dict get $target utilization]
  verdict [expr { abs($utilization - $goal) <= $utilization_tolerance }] utilization \
    [format "%.1f%% counting macros, plan %.0f%% +- %.0f" $utilization $goal $utilization_tolerance]
}

# OUTLINE
if { [dict exists $target aspect] } {
  lassign [dict get $target aspect] low high
  set aspect [expr { double([$die dx]) / [$die dy] }]
  verdict [expr { $aspect >= $low && $aspect <= $high }] outline \
    [format "%s x %s um, aspect %.2f, long side south" [um [$die dx]] [um [$die dy]] $aspect]
}

# MACROS
# Every macro inside the core, clear of the others and of the cells by the
# halo. In a partition, every SRAM's pin edge (its own west edge) faces the
# middle of the core, where its logic sits.
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  verdict [expr { [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] \
    && [$box yMax] <= [$die yMax] }] macro:$name "inside the die at ([um [$box xMin]], [um [$box yMin]])"
  if { $level != "sce_top" } {
    set orient [$inst getOrient]
    set pin_edge [expr { $orient in {MY R180} ? [$box xMax] : [$box xMin] }]
    set far_edge [expr { $orient in {MY R180} ? [$box xMin] : [$box xMax] }]
    verdict [expr { abs($pin_edge - $core_middle) < abs($far_edge - $core_middle) }] orientation:$name \
      "$orient, pins at x [um $pin_edge] toward the middle at [um $core_middle]"
  }
}
set crowded 0
set examples {}
set reach [expr { round($halo * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if { $other != $inst } {
      set o [$other getBBox]
      if { [$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin] } {
        verdict 0 overlap "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  foreach cell $cells {
    if { [[$cell getMaster] getType] == "CORE_WELLTAP" || [string match ENDCAP* [[$cell getMaster] getType]] } {
      continue
    }
    set c [$cell getBBox]
    if { [$c xMin] < [$box xMax] + $reach && [$c xMax] > [$box xMin] - $reach \
      && [$c yMin] < [$box yMax] + $reach && [$c yMax] > [$box yMin] - $reach } {
      incr crowded
      if { [llength $examples] < 3 } {
        lappend examples [$cell getName]
      }
    }
  }
}
verdict [expr { $crowded == 0 }] keepout "$crowded cells within $halo um of a macro $examples"

# Top: partitions in one row, channels no wider than the plan's, cells in the strip
if { $level == "sce_top" } {
  set row [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
  set widest 0
  for { set i 1 } { $i < [llength $row] } { incr i } {
    set gap [expr { [[[lindex $row $i 0] getBBox] xMin] - [[[lindex $row [expr { $i - 1 }] 0] getBBox] xMax] }]
    set widest [expr { max($widest, $gap) }]
  }
  verdict [expr { $widest <= [dict get $target channel] * $dbu }] channels \
    "widest [um $widest] um, at most [dict get $target channel] um"
  set strip_top [lindex [lsort -integer [lmap inst $macros { [$inst getBBox] yMin }]] 0]
  set outside 0
  foreach cell $cells {
    if { [[$cell getMaster] getType] ni {CORE_WELLTAP ENDCAP} && [[$cell getBBox] yMax] > $strip_top } {
      incr outside
    }
  }
  verdict [expr { $outside == 0 }] strip "$outside cells above the strip, whose top is at [um $strip_top] um"
}

# PINS
proc edge_of { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMin] <= [$die yMin] } { return bottom }
  if { [$box yMax] >= [$die yMax] } { return top }
  if { [$box xMin] <= [$die xMin] } { return left }
  if { [$box xMax] >= [$die xMax] } { return right }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {patterns edge} [dict get $target pins] {
    foreach pattern $patterns {
      if { $wanted == "" && [string match $pattern $name] } {
        set wanted $edge
      }
    }
  }
  if { [llength [$bterm getBPins]] == 0 || [edge_of $bterm] != $wanted } {
    lappend misplaced $name
  }
}
verdict [expr { [llength $misplaced] == 0 }] pins "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
if { [dict exists $target clock_offset] } {
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
  verdict [expr { $offset <= [dict get $target clock_offset] * $dbu }] clock_pin "[um $offset] um from the centre of the south edge"
}

# ROUTING LAYERS
set max_layer [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
verdict [expr { $::env(MAX_ROUTING_LAYER) == [dict get $target max_layer] }] routing_layers \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), plan [dict get $target max_layer]"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $max_layer } {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $high] == 0 }] pin_layers "[llength $high] signal pins above [dict get $target max_layer]"
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr { [dict keys $supply_layers] == [list [dict get $target supply_layer]] }] supply_pins \
  "supply pins on [dict keys $supply_layers], plan [dict get $target supply_layer]"

# SCAN
# Each chain runs from scan_in[k] through SI and QN of scan flops of one clock
# to scan_out[k]. Every other flop is a reset synchronizer stage.
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
# The next SI pin after a net, through buffers that repair may have put in;
# also the net that ends the walk, which is where scan_out should sit
proc next_scan_pin { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set further {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if { [[$iterm getMTerm] getName] == "SI" } {
          return [list [$iterm getInst] $candidate]
        }
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $further
  }
  return [list "" $net]
}
proc reaches_port { net port } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set further {}
    foreach candidate $frontier {
      foreach bterm [$candidate getBTerms] {
        if { [$bterm getName] == $port } {
          return 1
        }
      }
      foreach iterm [$candidate getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $further
  }
  return 0
}
set on_chain [dict create]
foreach {index clock} [dict get $target chains] {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set clocks {}
  set last ""
  while { $net != "NULL" } {
    lassign [next_scan_pin $net] next net_end
    if { $next == "" || [dict exists $on_chain [$next getName]] } {
      set net $net_end
      break
    }
    dict set on_chain [$next getName] $index
    dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set ends [reaches_port $net scan_out\[$index\]]
  verdict [expr { $ends && $length > 0 }] chain:$index "$length flops from scan_in\[$index\] to [expr { $ends ? "scan_out\[$index\]" : "a loose end" }]"
  verdict [expr { [dict keys $clocks] == [list $clock] }] chain_clock:$index "clocks [dict keys $clocks], plan $clock"
}
set loose {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] && ![dict exists $on_chain [$inst getName]] } {
    lappend loose [$inst getName]
  }
  if { [regexp {^DFF} $master] } {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if { [string match $pattern [$inst getName]] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr { [llength $loose] == 0 }] chain_cover "[llength $loose] scan flops on no chain [lrange $loose 0 2]"
verdict [expr { [llength $plain] == 0 }] scan_swap "[llength $plain] flops without scan beside those of SCAN_EXCLUDE [lrange $plain 0 2]"

set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr fanout
        if { [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  set nets $next
}
verdict [expr { $widest <= $scan_fanout }] scan_enable "largest fanout in the scan_en tree $widest, at most $scan_fanout"

puts "$level floorplan check: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
