# HOLD ON THE ROUTED WIRES
# Detailed routing moves the top's input port paths by a few ps, and the
# repair after global routing left no margin for it: scan_in[10] ended 0.5 ps
# short in the flow's own final report and 1.4 ps short at sign-off. Hold is
# repaired once more on the extracted wires, with ROUTE_HOLD_MARGIN; repair
# cells are legalized with every other cell locked, and only the nets whose
# pins changed or moved are routed again.
source $::env(FLOW_ROOT)/scripts/eco_util.tcl
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUTE_HOLD_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_hold.spef
}

set cells [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    dict set nets [$net getName] [pins_of $net]
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# INPUT PORTS
# Endpoints of input paths below ROUTE_PORT_HOLD_MARGIN get a buffer before
# their pin, one a round, where their setup slack keeps ROUTE_PORT_SETUP_KEEP
if { [info exists ::env(ROUTE_PORT_HOLD_MARGIN)] } {
  set port_buffers 0
  for { set round 0 } { $round < 4 } { incr round } {
    set added 0
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $::env(ROUTE_PORT_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if { [llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ROUTE_PORT_SETUP_KEEP) } {
        continue
      }
      insert_buffer -buffer_cell $::env(ROUTE_PORT_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name port_hold -net_name port_hold
      incr added
    }
    incr port_buffers $added
    if { $added == 0 } {
      break
    }
  }
  utl::info FLW 966 "$port_buffers buffers before the endpoints of input paths"
}

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] || [dict get $cells $name] ne [$inst getLocation]
       || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    dict set moved $name 1
  }
}
set unwired 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $moved [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 965 "[dict size $moved] cells new or changed by hold repair, $unwired nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
