# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro is clocked at the depth of the register nearest to it: a buffer
# of the register's leaf size, beside the macro, hangs on the net that feeds
# that leaf. The leaf itself would take the macro's 25 fF clock pin and lose
# its slew. Only registers that the clock reaches through tree buffers alone
# qualify, because a leaf behind a clock gate would gate the macro's clock
# too.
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

foreach {name root} $::detached_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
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
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
  set leaf [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $leaf setSigType CLOCK
  $buffer setLocation [expr { round($x) }] [expr { round($y) }]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 931 "$name clocked beside [$leaf_buffer getName], from [$feed getName]"
}
global_connect

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
