source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# SPARE CELLS
# Spare XOR2 gates and flops for the parity change, in two groups: one
# between the key banks beside the probe engine and one at the writer.
# Inputs are tied low through tie cells of their own. Gates and ties are
# dont_touch, so that repair keeps them. The flops stay free, because the tree
# builder stops on a dont_touch sink, and they hang on the clock so that the
# tree reaches them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $::env(SPARE_GATE)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin L
set clock_net [[$block findBTerm clk] getNet]
set loads_per_tie 16

proc centre_of_boxes { boxes } {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { round($x / [llength $boxes]) }] [expr { round($y / [llength $boxes]) }]]
}

# GROUP CENTRES
set key_banks {}
foreach {bank pattern} $::env(MACRO_GROUPS) {
  if { $bank ni {K0 K1} } {
    continue
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend key_banks [$inst getBBox]
    }
  }
}
set writer_cells {}
foreach inst [$block getInsts] {
  if { [string match u_writer?* [$inst getName]] } {
    lappend writer_cells [$inst getBBox]
  }
}
set centres [dict create probe [centre_of_boxes $key_banks] writer [centre_of_boxes $writer_cells]]

# PLACEMENT AND TIES
# Each group stands on a grid of 2.16 um by four rows about its centre, and
# detailed placement legalizes it among the logic.
set pitch_x [expr { round(2.16 * $dbu) }]
set pitch_y [expr { round(1.08 * $dbu) }]
set kept {}
foreach {group gates flops} $::env(SPARE_GROUPS) {
  lassign [dict get $centres $group] centre_x centre_y
  set total [expr { $gates + $flops }]
  set columns [expr { int(ceil(sqrt($total * 2.0))) }]
  set rows [expr { int(ceil(double($total) / $columns)) }]
  set tie_net NULL
  set loads 0
  set ties 0
  for { set index 0 } { $index < $total } { incr index } {
    set x [expr { $centre_x - $columns * $pitch_x / 2 + ($index % $columns) * $pitch_x }]
    set y [expr { $centre_y - $rows * $pitch_y / 2 + ($index / $columns) * $pitch_y }]
    if { $index < $gates } {
      set inst [odb::dbInst_create $block $gate_master spare_${group}_xor_$index]
      set inputs {A B}
      lappend kept $inst
    } else {
      set inst [odb::dbInst_create $block $flop_master spare_${group}_flop_[expr { $index - $gates }]]
      set inputs {D}
      [$inst findITerm CLK] connect $clock_net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    foreach pin $inputs {
      if { $tie_net == "NULL" || $loads >= $loads_per_tie } {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
        set tie_net [odb::dbNet_create $block spare_${group}_low_$ties]
        [$tie findITerm $tie_pin] connect $tie_net
        $tie setLocation [expr { $x + $pitch_x / 2 }] $y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        incr ties
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
  }
  utl::info FLW 940 [format "%d spare gates and %d spare flops at %s, about (%.1f, %.1f) um" \
    $gates $flops $group [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
}
global_connect

# odb refuses to connect a dont_touch cell, so the mark comes last
foreach inst $kept {
  $inst setDoNotTouch 1
}
