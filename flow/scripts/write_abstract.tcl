# PARTITION ABSTRACT
# One corner per session. The SDC is the level's own less set_driving_cell,
# since the timing model would count the driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set folder $::env(RESULTS_DIR)/abstract
read_sdc $folder/$::env(DESIGN_NAME).sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The top's own tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $folder/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib

if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
