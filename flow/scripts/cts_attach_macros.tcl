# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro's clock pin joins the leaf net of the register nearest to it.
set block [ord::get_db_block]
foreach {name root} $::detached_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || ![[$inst getMaster] isSequential] } {
      continue
    }
    lassign [$clock getAvgXY] found fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [$clock getNet]
      set best_distance $distance
    }
  }
  $pin connect $best
}

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
