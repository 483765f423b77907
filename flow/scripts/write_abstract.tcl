# PARTITION ABSTRACT
# One corner per session, from the routed partition and its extracted
# parasitics. The SDC is the flow's less set_driving_cell, since the timing
# model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set folder $::env(RESULTS_DIR)/abstract
set ::clock_tree_built 1
read_sdc $folder/$::env(DESIGN_NAME).sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top's own tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $folder/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib

if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
