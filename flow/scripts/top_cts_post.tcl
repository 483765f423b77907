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

# CONTROL CLOCK BALANCE
# The axi_clk tree reaches its registers far sooner than the clk tree reaches
# the top's own registers, and the chip delivers both pins early by one
# insertion. Delay stages go in front of the axi_clk tree's root, one at a
# time, until they make up the gap between the two means at the slow corner,
# scaled by TOP_CONTROL_SCALE, since sign-off's extraction of the routed top
# reads the gap wider than this estimate.
proc control_mean_arrival { scene } {
  set times {}
  foreach pin [all_registers -rise_clock axi_clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if { [regexp {\(axi_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      lappend times [expr { ($early + $late) / 2.0 }]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc control_gap { } {
  set offsets [partition_clock_offsets]
  return [expr { [dict get $offsets slow mean] - [control_mean_arrival slow] }]
}

set control_net [[$block findBTerm axi_clk] getNet]
set control_root [lindex [lmap iterm [$control_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
lassign [[$control_root getInst] getLocation] root_x root_y
set control_master [[ord::get_db] findMaster $::env(TOP_CONTROL_DELAY_CELL)]
set start_gap [control_gap]
set needed [expr { $start_gap * $::env(TOP_CONTROL_SCALE) }]
set made 0
set step 0
set control_stages 0
while { $needed - $made > $step / 2.0 && $control_stages < 40 } {
  set inst [odb::dbInst_create $block $control_master control_clock_delay_$control_stages]
  set out [odb::dbNet_create $block control_clock_delay_${control_stages}_clk]
  $out setSigType CLOCK
  $control_root disconnect
  $control_root connect $out
  [$inst findITerm Y] connect $out
  [$inst findITerm A] connect $control_net
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  lappend ::clock_balance_cells $inst
  set control_root [$inst findITerm A]
  incr control_stages
  estimate_parasitics -placement
  set step [expr { $start_gap - [control_gap] - $made }]
  set made [expr { $start_gap - [control_gap] }]
}
utl::info FLW 962 [format "%d delay stage(s) in front of the axi_clk tree make up %.1f of %.1f ps at the slow corner" \
  $control_stages $made $needed]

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
