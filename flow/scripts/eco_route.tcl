# DETAILED ROUTE
# Wires that were not taken off stay. The router routes the open nets and
# may shift neighbours to make way.
set eco_db eco_2_place.odb
source [file dirname [info script]]/eco_open.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/eco_3_route.odb
