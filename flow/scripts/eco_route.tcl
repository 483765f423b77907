# DETAILED ROUTE
# Wires that were not taken off stay. The router routes the open nets and
# may shift neighbours to make way.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_2_place.odb
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/eco_3_route.odb
