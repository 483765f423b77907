# SRAM CLOCKS OFF THE TREE
# The tree builder puts macros on a tree of their own, clocked well before
# the registers. A macro clocked through its wrapper's clock gate has the
# gate's clock pin taken off before the tree is built, any other macro its
# own clock pin, and both are hung on the register tree afterwards. A gate
# gets the cell of MACRO_GATE_CELL.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set ::detached_clock_gates {}
set gates 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == "" } {
    lappend ::detached_clock_gates "" [$net getName] [$inst getName]
    $pin disconnect
    continue
  }
  set clock [$gate findITerm CLK]
  lappend ::detached_clock_gates [$gate getName] [[$clock getNet] getName] [$inst getName]
  $clock disconnect
  $gate swapMaster $gate_master
  $net setSigType CLOCK
  incr gates
}
utl::info FLW 933 "[expr { [llength $::detached_clock_gates] / 3 }] macro clocks detached for the tree, $gates of them through clock gates"
