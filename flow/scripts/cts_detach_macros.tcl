# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, clocked well before
# the registers. Their clock pins are taken off before the tree is built and
# hung on the register tree afterwards.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin != "NULL" && [$pin getNet] != "NULL" } {
    lappend ::detached_clock_pins [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
utl::info FLW 930 "[expr { [llength $::detached_clock_pins] / 2 }] macro clock pins detached for the tree"
