source $::env(FLOW_ROOT)/scripts/top_clock_report.tcl

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# PARTITION CLOCK BALANCE
# The tree builder hangs the partitions' clk pins on branches of their own
# and balances them by their views' insertion, but leaves them 15 to 30 ps
# later than the top's registers. Their pins cannot be reached much sooner
# across 180 um, so the registers wait: buffers go in front of every branch
# that carries registers and no partition, one stage at a time, until no
# partition is more than TOP_CLOCK_LATE ps late at any corner. A partition
# that is then more than TOP_CLOCK_EARLY ps early gets a small buffer in
# front of its pin.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
set trim_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRIM_CELL)]

proc clock_buffer_before { iterms master name } {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign [[lindex $iterms 0] getAvgXY] found x y
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::clock_balance_cells $inst
  return $inst
}

# partitions and registers below a clock net, through buffers and inverters
proc clock_loads { net } {
  set partitions 0
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      incr partitions
    } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
      lassign [clock_loads [[[$iterm getInst] findITerm Y] getNet]] below_partitions below_registers
      incr partitions $below_partitions
      incr registers $below_registers
    } else {
      incr registers
    }
  }
  return [list $partitions $registers]
}

# per net, the load pins that lead to registers alone
proc register_branches { net branches } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { [lindex [clock_loads $output] 0] > 0 } {
        set branches [register_branches $output $branches]
        continue
      }
    }
    dict lappend branches [$net getName] $iterm
  }
  return $branches
}

proc worst_offset { } {
  set offsets [partition_clock_offsets]
  set worst -1e9
  foreach scene $::env(CORNERS) {
    dict for {name values} [dict get $offsets $scene partitions] {
      set worst [expr { max($worst, [lindex $values end]) }]
    }
  }
  return [list $worst [dict get $offsets slow mean]]
}

set ::clock_balance_cells {}
set branches [register_branches [[$block findBTerm clk] getNet] [dict create]]
set stages 0
lassign [worst_offset] worst mean
while { $worst > $::env(TOP_CLOCK_LATE) && $mean < $::env(TOP_CLOCK_LIMIT) && $stages < 4 } {
  set index 0
  dict for {net_name iterms} $branches {
    set buffer [clock_buffer_before $iterms $delay_master clk_register_delay_${stages}_$index]
    dict set branches $net_name [list [$buffer findITerm A]]
    incr index
  }
  incr stages
  estimate_parasitics -placement
  lassign [worst_offset] worst mean
}
utl::info FLW 960 [format "%d delay stage(s) in front of %d register branch(es): partitions at most %+.1f ps from the registers' mean of %.1f ps" \
  $stages [dict size $branches] $worst $mean]

set offsets [partition_clock_offsets]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set earliest 1e9
  foreach scene $::env(CORNERS) {
    set earliest [expr { min($earliest, [lindex [dict get $offsets $scene partitions [$inst getName]] end]) }]
  }
  if { $earliest < -$::env(TOP_CLOCK_EARLY) } {
    clock_buffer_before [list [$inst findITerm clk]] $trim_master [$inst getName]_clock_trim
    utl::info FLW 961 [format "%s was %.1f ps early: trim buffer in front of its clk pin" [$inst getName] [expr { -$earliest }]]
  }
}

# Repair must keep these cells as they are
foreach inst $::clock_balance_cells {
  $inst setDoNotTouch 1
}
global_connect
estimate_parasitics -placement
partition_clock_balance stdout
set report [open $::env(REPORTS_DIR)/clock_balance_cts.rpt w]
partition_clock_balance $report
close $report

# TIMING REPAIR
repair_timing_helper
detailed_placement
