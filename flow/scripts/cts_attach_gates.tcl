# SRAM CLOCKS ON THE REGISTER TREE
# Each macro gets a buffer of the leaf's size beside its clock pin, on the net
# that feeds the leaf of the register nearest to the macro, so the macro is
# clocked at the registers' depth. A macro behind a clock gate has the gate
# there too, hung one level higher, so that gate and buffer take the place of
# that level's buffer and the macro's clock arrives where an ungated one
# would. The buffer keeps the macro's 25 fF clock pin off the gate. Only
# registers that the clock reaches through tree buffers alone qualify.
set block [ord::get_db_block]

proc free_clock_nets { root } {
  set found [dict create]
  set frontier [list $root]
  while { [llength $frontier] > 0 } {
    set further {}
    foreach net $frontier {
      dict set found [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" && ![dict exists $found [$output getName]] } {
            lappend further $output
          }
        }
      }
    }
    set frontier $further
  }
  return $found
}

foreach {gate_name root macro_name} $::detached_clock_gates {
  set pin [[$block findInst $macro_name] findITerm clk]
  set free [free_clock_nets [$block findNet $root]]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || ![[$inst getMaster] isSequential] } {
      continue
    }
    if { ![dict exists $free [[$clock getNet] getName]] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$clock getAvgXY] found fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set source $feed
  set placed {}
  if { $gate_name != "" } {
    set gate [$block findInst $gate_name]
    set upper $feed
    foreach iterm [$feed getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set upper [[[$iterm getInst] findITerm A] getNet]
      }
    }
    [$gate findITerm CLK] connect $upper
    set source [[$gate findITerm GCLK] getNet]
    lappend placed $gate
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${macro_name}_clock_buffer]
  set leaf [odb::dbNet_create $block ${macro_name}_clock]
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $leaf setSigType CLOCK
  lappend placed $buffer
  foreach inst $placed {
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  utl::info FLW 934 "$macro_name clocked beside [$leaf_buffer getName], from [[[$buffer findITerm A] getNet] getName]"
}
global_connect

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
