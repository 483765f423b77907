# NETLIST CHANGE
# The start database takes the target netlist's function, and the new
# parity trees move onto the spare XOR2 gates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

source [file dirname [info script]]/eco_util.tcl

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    dict set start_pins [$net getName] [pins_of $net 1]
  }
}

# NETLIST UPDATE
# Registers, macros and ports take the signals of the target. Logic that
# still serves stays, new gates stand near their loads, and gates that
# nothing reads any more go. The command is the router's own. Without the
# flow's dont-use list it mends with the platform's weak cells (NOR2xp33).
set_dont_use $::env(DONT_USE_CELLS)
set changed_nets [{*}$::env(ECO_NETLIST_UPDATE) $::env(ECO_TARGET)]
utl::info FLW 976 "netlist update: $changed_nets nets with other pins"

# PARITY TREES ON SPARE GATES
# New cells that only add modulo 2 (XOR2, XNOR2, a full adder whose carry
# nothing reads, an inverter) and are joined through nets that only such
# cells read form a tree. A tree with one output is built again from spare
# XOR2 gates, balanced and split by position, and keeps one of its own XNOR2
# or inverter cells where its inversions do not cancel.
set spare_master [$db findMaster $::env(SPARE_GATE)]

proc parity_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^XOR2x} $master] } {
    return xor
  } elseif { [regexp {^XNOR2x} $master] } {
    return xnor
  } elseif { [regexp {^INVx} $master] } {
    return inv
  } elseif { [regexp {^FAx} $master] } {
    set carry [[$inst findITerm CON] getNet]
    if { $carry == "NULL" || [llength [$carry getITerms]] + [llength [$carry getBTerms]] == 1 } {
      return fa
    }
  }
  return ""
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "CON" } {
      return $iterm
    }
  }
  return NULL
}

set parity [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    set kind [parity_kind $inst]
    if { $kind != "" && [output_of $inst] != "NULL" } {
      dict set parity [$inst getName] $kind
    }
  }
}

# Trees by union of cells that share an inner net
set tree_of [dict create]
set members [dict create]
dict for {name kind} $parity {
  dict set tree_of $name $name
  dict set members $name [list $name]
}
proc join_trees { first second } {
  upvar tree_of tree_of members members
  set a [dict get $tree_of $first]
  set b [dict get $tree_of $second]
  if { $a eq $b } {
    return
  }
  foreach name [dict get $members $b] {
    dict set tree_of $name $a
  }
  dict set members $a [concat [dict get $members $a] [dict get $members $b]]
  dict unset members $b
}
dict for {name kind} $parity {
  set net [[output_of [$block findInst $name]] getNet]
  set inner [expr { [llength [$net getBTerms]] == 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $parity [[$iterm getInst] getName]] } {
      set inner 0
    }
  }
  if { $inner } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        join_trees $name [[$iterm getInst] getName]
      }
    }
  }
}

# Spares still tied low
set free_spares {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $spare_master || ![string match spare_* [$inst getName]] } {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] \
    && [[$inst findITerm Y] getNet] == "NULL" } {
    lappend free_spares [list $inst {*}[centre_of $inst]]
  }
}
utl::info FLW 977 "[llength $free_spares] spare XOR2 gates free"

proc take_spare { x y } {
  upvar #0 free_spares free_spares
  set best -1
  set best_distance 0
  for { set index 0 } { $index < [llength $free_spares] } { incr index } {
    lassign [lindex $free_spares $index] inst spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
  }
  if { $best < 0 } {
    return NULL
  }
  set inst [lindex $free_spares $best 0]
  set free_spares [lreplace $free_spares $best $best]
  return $inst
}

# Balanced tree over leaves {net x y}, split across the wider spread each
# time; each gate is the free spare nearest to its inputs, else a new XOR2.
proc build_tree { leaves } {
  global block spare_master used new_gates new_nets
  if { [llength $leaves] == 1 } {
    return [lindex $leaves 0]
  }
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set ys [lmap leaf $leaves { lindex $leaf 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $leaves]
  set half [expr { [llength $sorted] / 2 }]
  set left [build_tree [lrange $sorted 0 [expr { $half - 1 }]]]
  set right [build_tree [lrange $sorted $half end]]
  set x [expr { ([lindex $left 1] + [lindex $right 1]) / 2 }]
  set y [expr { ([lindex $left 2] + [lindex $right 2]) / 2 }]

  set gate [take_spare $x $y]
  if { $gate == "NULL" } {
    set gate [odb::dbInst_create $block $spare_master eco_parity_[incr new_gates]]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    # odb refuses to connect a dont_touch cell
    $gate setDoNotTouch 0
    lappend used [$gate getName]
  }
  set net [odb::dbNet_create $block eco_parity_net_[incr new_nets]]
  foreach {pin input} [list A [lindex $left 0] B [lindex $right 0]] {
    set iterm [$gate findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $input
  }
  [$gate findITerm Y] connect $net
  return [list $net $x $y]
}

set used {}
set new_gates 0
set new_nets 0
set rebuilt 0
set removed 0
# Largest trees first, so that they take the spares of their own group
set order [lsort -integer -decreasing -index 1 [lmap {root names} $members { list $root [llength $names] }]]
foreach entry $order {
  set root [lindex $entry 0]
  set names [dict get $members $root]
  # its one output read outside the tree
  set outputs {}
  set kinds [dict create xor 0 xnor 0 fa 0 inv 0]
  foreach name $names {
    dict incr kinds [dict get $parity $name]
    set net [[output_of [$block findInst $name]] getNet]
    if { [llength [$net getBTerms]] > 0 } {
      lappend outputs $net
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![dict exists $parity [[$iterm getInst] getName]] } {
        lappend outputs $net
      }
    }
  }
  set outputs [lsort -unique $outputs]
  if { [llength $outputs] != 1 || [llength $names] < 2 } {
    continue
  }
  set output_net [lindex $outputs 0]

  # leaves counted modulo 2; tie cells fold into the inversion
  set invert [expr { ([dict get $kinds xnor] + [dict get $kinds fa] + [dict get $kinds inv]) % 2 }]
  set counts [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      set driver [driver_of $net]
      set driver_name [expr { $driver == "NULL" ? "" : [[$driver getInst] getName] }]
      if { [dict exists $tree_of $driver_name] && [dict get $tree_of $driver_name] eq $root } {
        continue
      }
      set driver_master [expr { $driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
      if { [string match TIEHI* $driver_master] } {
        set invert [expr { 1 - $invert }]
      } elseif { ![string match TIELO* $driver_master] } {
        dict incr counts [$net getName]
      }
    }
  }
  set leaves {}
  dict for {name count} $counts {
    if { $count % 2 } {
      set net [$block findNet $name]
      set driver [driver_of $net]
      if { $driver != "NULL" } {
        lappend leaves [list $net {*}[centre_of [$driver getInst]]]
      } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        lappend leaves [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  if { [llength $leaves] < 2 } {
    continue
  }

  # one own cell keeps an inversion that does not cancel
  set keep NULL
  if { $invert } {
    foreach wanted {xnor fa inv} {
      foreach name $names {
        if { $keep == "NULL" && [dict get $parity $name] eq $wanted \
          && ($wanted ne "fa" || [llength $leaves] >= 3) } {
          set keep [$block findInst $name]
          set keep_kind $wanted
        }
      }
    }
    if { $keep == "NULL" } {
      continue
    }
  }

  # old tree out
  set inner {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend inner [$iterm getNet]
        $iterm disconnect
      }
    }
    if { $inst != $keep } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [lsort -unique $inner] {
    if { $net != $output_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  # new tree in: the kept cell takes a subtree on each input
  if { $keep == "NULL" } {
    set top_net [lindex [build_tree $leaves] 0]
    set driver [driver_of $top_net]
    $driver disconnect
    $driver connect $output_net
    odb::dbNet_destroy $top_net
  } else {
    set inputs [dict get {xnor {A B} fa {A B CI} inv {A}} $keep_kind]
    set output [dict get {xnor Y fa SN inv Y} $keep_kind]
    set sorted [lsort -integer -index 1 $leaves]
    set parts [llength $inputs]
    for { set part 0 } { $part < $parts } { incr part } {
      set first [expr { $part * [llength $sorted] / $parts }]
      set last [expr { ($part + 1) * [llength $sorted] / $parts - 1 }]
      [$keep findITerm [lindex $inputs $part]] connect [lindex [build_tree [lrange $sorted $first $last]] 0]
    }
    [$keep findITerm $output] connect $output_net
  }
  incr rebuilt
  set summary {}
  dict for {kind count} $kinds {
    if { $count > 0 } {
      lappend summary "$count $kind"
    }
  }
  utl::info FLW 978 "parity tree of [llength $leaves] leaves into [$output_net getName] replaces [join $summary {, }]"
}

# Tie cells of the spares that nothing reads any more
set ties_removed 0
foreach inst [$block getInsts] {
  if { [string match spare_*_tie_* [$inst getName]] } {
    set net [[$inst findITerm L] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 1 } {
      $inst setDoNotTouch 0
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr ties_removed
    }
  }
}
utl::info FLW 979 [format "%d parity trees rebuilt from %d spare XOR2 gates and %d new ones, %d new cells replaced, %d spare tie cells removed" \
  $rebuilt [llength $used] $new_gates $removed $ties_removed]

# RECORD
# Added and removed cells, the spares put to use and every signal net whose
# pins changed. Those nets lose their wires here, so that routing takes
# them anew.
set record [open $::env(RESULTS_DIR)/eco_changes.tsv w]
set end_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_cells $name 1
  if { ![dict exists $start_cells $name] } {
    puts $record "added\t$name\t[[$inst getMaster] getName]"
  }
}
dict for {name master} $start_cells {
  if { ![dict exists $end_cells $name] } {
    puts $record "removed\t$name\t$master"
  }
}
foreach name $used {
  puts $record "spare\t$name\t[$spare_master getName]"
}
set touched 0
set unwired 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set name [$net getName]
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] eq [pins_of $net 1] } {
    continue
  }
  puts $record "net\t$name"
  incr touched
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
close $record
utl::info FLW 980 "$touched nets changed pins, $unwired of them lost their wires here"
write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
