# REPAIR AND FILL
# Setup and hold at both corners on the extracted wires, with the level's
# hold margin; repair cells are legalized with every other cell locked, the
# nets that changed are routed again, and the fillers come back.
set eco_db eco_3_route.odb
source [file dirname [info script]]/eco_open.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene]
  if { [llength $paths] == 0 } {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_slack { label } {
  utl::info FLW 981 [format "%s: setup at slow %.1f ps, hold at fast %.1f ps, hold at slow %.1f ps" \
    $label [worst max slow] [worst min fast] [worst min slow]]
}

source [file dirname [info script]]/eco_util.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_3_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_3_route.spef
}
report_slack "routed"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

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

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing_helper -setup {*}$::env(ECO_SETUP_ARGS)
repair_timing_helper -hold {*}$::env(ECO_HOLD_ARGS)
report_slack "repaired"

# Repair's own cells into rows, every other cell locked. A cell of the
# start that repair widened may have shifted by a site in its row.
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

# Nets whose pins changed, moved or took another shape lose their wires
set moved [dict create]
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    dict set moved $name 1
  } elseif { [dict get $cells $name] ne [$inst getLocation] } {
    dict set moved $name 1
    incr shifted
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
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
utl::info FLW 982 "[dict size $moved] cells new or changed by repair, $shifted of the start moved, $unwired more nets lost their wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_repair_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
