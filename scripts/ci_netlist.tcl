set stage [expr { [info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "3_place" }]
set out $::env(NETLIST_DIR)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Well taps and end caps have no function and no timing view, so they stay
# out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ([string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}) \
    && [$master getName] ni $physical } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/placed.v

# NETLIST WITHOUT REMOVED PORTS
# The chains end on ports that the RTL ties off, so the copy for the proof
# leaves them out. Their nets stay as inner wires.
set removed {}
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if { $port in $::env(NETLIST_REMOVE_PORTS) } {
    lappend removed [$bterm getName]
  }
}
foreach name $removed {
  odb::dbBTerm_destroy [$block findBTerm $name]
}
puts "ports left out of netlist.v: $removed"
write_verilog -remove_cells $physical $out/netlist.v

# Liberty views of the flow, in its order
set stream [open $out/libraries.txt w]
foreach lib $::env(LIB_FILES) {
  puts $stream [file normalize $lib]
}
close $stream
