# TOP ON THE CHANGED LANE
# The frozen top's layout read over the changed lane's abstract: a pin that
# the lane lost or moved off its LEF stops the read. The top's cells and
# wires are written back as they are, and the database serves the top's
# timing views over the changed lane.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] ne "sce_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [llength [[$iterm getMTerm] getMPins]] == 0 } {
      utl::error FLW 983 "[$inst getName]/[[$iterm getMTerm] getName] has no shape in the changed lane's LEF"
    }
  }
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_db $::env(RESULTS_DIR)/6_final.odb
