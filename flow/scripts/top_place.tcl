source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

# ROUTER SETTINGS
# Settings of the router's own for the top's repair, if it has any
if { [info exists ::env(LAYOUT_TOP_PLACE_HOOK)] } {
  source $::env(LAYOUT_TOP_PLACE_HOOK)
}

# RESETS AND READY GATES AT THEIR PINS
# The core reset synchronizer, its test bypass and the gates that hold
# ld_ready and st_valid low in reset are moved beside their south pins, and
# the control reset synchronizer beside axi_rst_n. The scratchpad outputs
# have only 311 ps inside the top, so these cells must not wander into the
# strip, and the bypass's output keeps its three loads off the reset's buffer
# tree. Synthesis names the bypass cell but not always its output net.
# Detailed placement legalizes them where they are put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc move_beside { insts x y } {
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# the port's own buffer and the cell that drives it, or that it drives
proc port_cells { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set cells {}
  if { [[[ord::get_db_block] findBTerm $name] getIoType] == "OUTPUT" } {
    set buffer [driver_of $net]
    lappend cells $buffer
    set gate [driver_of [[$buffer findITerm A] getNet]]
    if { $gate != "NULL" } {
      lappend cells $gate
    }
  } else {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set row_height [expr { round(0.27 * $dbu) }]
set south_y [expr { [$core yMin] + 2 * $row_height }]

# a synchronizer's two flops and the cells that their outputs drive
proc synchronizer_cells { pattern } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          foreach load [[$iterm getNet] getITerms] {
            if { [$load isInputSignal] && [lsearch $cells [$load getInst]] < 0 } {
              lappend cells [$load getInst]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

set bypass [$block findInst u_core_reset.u_bypass]
if { $bypass == "NULL" } {
  utl::error FLW 951 "no core reset bypass u_core_reset.u_bypass"
}
set core_reset [concat [port_cells rst_n] [synchronizer_cells *u_core_reset?u_sync?*]]
lappend core_reset $bypass
set core_reset [lsort -unique $core_reset]
lassign [port_location rst_n] x y
move_beside $core_reset $x $south_y

# The test bypass of both synchronizers takes test_mode through one inverter,
# which sits at the west edge. Case analysis holds its net, so repair never
# sizes it, and its slew at the south bypass was 0.35 ns. That bypass gets an
# inverter of its own beside it.
foreach iterm [$bypass getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
    continue
  }
  set inverter [driver_of [$iterm getNet]]
  if { $inverter == "NULL" || ![string match INV* [[$inverter getMaster] getName]] } {
    continue
  }
  set source [[$inverter findITerm A] getNet]
  if { $source != [[$block findBTerm test_mode] getNet] } {
    continue
  }
  set copy [odb::dbInst_create $block [$inverter getMaster] core_reset_test_inverter]
  set output [odb::dbNet_create $block core_reset_test_mode_n]
  [$copy findITerm A] connect $source
  [$copy findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  move_beside [list $copy] $x $south_y
}

foreach port {ld_ready st_valid} {
  lassign [port_location $port] x y
  move_beside [port_cells $port] $x $south_y
}

set control_reset [lsort -unique [concat [port_cells axi_rst_n] [synchronizer_cells *u_control_reset?u_sync?*]]]
lassign [port_location axi_rst_n] x y
move_beside $control_reset [expr { [$core xMin] + 2 * $row_height }] [expr { $y - $y % $row_height }]

# Repair must not buffer the net, or the two gates would sit behind the tree
[[$bypass findITerm Y] getNet] setDoNotTouch 1
utl::info FLW 950 "[llength $core_reset] core reset cells, [llength $control_reset] control reset cells and the ready gates placed at their pins"
