# NEW CELLS INTO ROWS
# Every cell of the start is locked while the new ones are legalized, so
# that only new cells move. The fillers go now and come back after repair.
set eco_db eco_1_netlist.odb
source [file dirname [info script]]/eco_open.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set added [dict create]
set file [open $::env(RESULTS_DIR)/eco_changes.tsv]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] kind name
  if { $kind eq "added" } {
    dict set added $name 1
  }
}
close $file

global_route -start_incremental
remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The new cells' nets are routed again from their legal places
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/eco_2_place.odb
