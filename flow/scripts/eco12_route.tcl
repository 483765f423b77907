# RELEASE 1.2 ROUTING
# The nets that the change touched are routed: the nets of the new cells,
# the nets that lost a pin at a cut, the clock leaves with new sinks and the
# chain links. A net that keeps its wire gets only the branches to its new
# pins. The clock tree's other wires are fixed. Other signal wires are left
# to the router, since a new cell in the fill can stand under a neighbour's
# wire that shuts in its pins; the record lists every net whose wire changed.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO12_SCAN_DB)
set_routing_layers -signal $::env(ECO12_SIGNAL_LAYERS) -clock $::env(ECO12_CLOCK_LAYERS)

set block [ord::get_db_block]
source $::env(ECO12_SCRIPTS)/eco_query.tcl

# CHANGED NETS
set changed [dict create]
set listing [open $::env(REPORTS_DIR)/eco12_changed_nets.txt]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set changed [$net getName] $net
  }
}
close $listing
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if { [string match eco12_* $name] || [string match spare_* $name] || $name in $::env(ECO12_NEW_REGISTERS) } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] in {SIGNAL CLOCK} } {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}

global_route -start_incremental

set fixed {}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [dict exists $changed [$net getName]] } {
    incr routed
    # the router takes a net as changed when a pin joins it
    set iterm [lindex [$net getITerms] 0]
    if { $iterm != "" } {
      $iterm disconnect
      $iterm connect $net
    }
  } elseif { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" && [$net getWireType] == "ROUTED" } {
    $net setWireType FIXED
    lappend fixed $net
  }
}
set new_nets [lmap name [dict keys $changed] { expr { [[$block findNet $name] getWire] == "NULL" ? $name : [continue] } }]
set_net_routing -layers $::env(ECO12_LAYERS) $new_nets
utl::info FLW 2461 "$routed nets to route, [llength $new_nets] of them new, [llength $fixed] wires fixed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco12_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco12_check_drc.rpt
set check [open $::env(REPORTS_DIR)/eco12_check_drc.rpt]
set faults [regexp -all {violation type} [read $check]]
close $check

foreach net $fixed {
  $net setWireType ROUTED
}
# the database keeps no connection rules, so the supplies are named again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/eco12_5_route.odb
write_def $::env(RESULTS_DIR)/eco12_5_route.def
if { $faults != 0 } {
  utl::error FLW 2462 "$faults routing violations left"
}
utl::info FLW 2460 "$routed nets routed, no routing violation"
