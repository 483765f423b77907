# KEPT REGISTERS
# Synthesis keeps registers whose outputs nobody reads yet (the unread bits of
# the key read registers and the spare status flop, for the parity change).
# The floorplan's dead-logic sweep would remove them, so every register is
# held until the sweep is over (release_registers.tcl).
set ::held_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isSequential] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend ::held_registers [$inst getName]
  }
}
utl::info FLW 909 "[llength $::held_registers] registers held through the dead-logic sweep"
