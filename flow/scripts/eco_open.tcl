# OPEN AN ECO STAGE
# Sourced at the head of the layout stages of the change: the previous
# stage's database (named by eco_db, in the results folder) with the level's
# Liberty, the start's constraints and the layers' parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_db
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
