# KEPT REGISTERS RELEASED
set block [ord::get_db_block]
foreach name $::held_registers {
  [$block findInst $name] setDoNotTouch 0
}
