source $::env(FLOW_ROOT)/scripts/top_place.tcl

# PORT REGISTERS AND THE STORE GATE AT THEIR PINS
# TOP_PORT_CELLS pairs a south pin with the instances that go beside it: the
# handshake registers ahead of their reset gates, and the store register's
# clock gate. An input pin also takes its buffer and the cells that the
# buffer drives, so that st_ready keeps one short load. Its net is
# dont_touch, because timing repair after the tree may take the buffer out
# and leave the pin on logic, and sign-off wants a buffer at every port.
foreach { port pattern } $::env(TOP_PORT_CELLS) {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 951 "no instance matches $pattern for $port"
  }
  if { [[$block findBTerm $port] getIoType] == "INPUT" } {
    foreach buffer [port_cells $port] {
      lappend cells $buffer
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          foreach load [[$iterm getNet] getITerms] {
            lappend cells [$load getInst]
          }
        }
      }
    }
    [[$block findBTerm $port] getNet] setDoNotTouch 1
  }
  set cells [lsort -unique $cells]
  lassign [port_location $port] x y
  move_beside $cells $x [expr { $south_y + 2 * $row_height }]
  utl::info FLW 952 "[llength $cells] cells placed beside $port"
}

# STORE GATE
# The gate's clock pin leads the store flops by its own delay and a buffer,
# and its enable setup in the kit's RVT view is about 60 ps, which the 222 ps
# inside the port cannot carry. TOP_STORE_GATE names the gate and the faster,
# stronger cell that it becomes before legalization.
lassign $::env(TOP_STORE_GATE) gate_name gate_master
set gate [$block findInst $gate_name]
if { $gate == "NULL" } {
  utl::error FLW 953 "no clock gate $gate_name"
}
$gate swapMaster [[ord::get_db] findMaster $gate_master]
utl::info FLW 954 "$gate_name is now $gate_master"
