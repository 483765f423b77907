# RELEASE 1.2 NETLIST
# Release 1.1's final top takes the mended STATUS clear and the parity stop
# with new cells, and spare groups for later metal changes. The new cells are
# left unplaced, with their clock and scan pins open: the next stages place
# them, hang them on the tree and stitch them.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO12_START)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO12_SCRIPTS)/eco_query.tcl
set report [open $::env(REPORTS_DIR)/eco12_netlist.rpt w]

set changed [dict create]
set added {}

proc note_net { net } {
  global changed
  dict set changed [$net getName] $net
}

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_inst { master name role } {
  global block db report added by_name
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if { $inst == "NULL" } {
    utl::error FLW 2401 "cannot add $name of $master"
  }
  lappend added $inst
  dict set by_name $name $inst
  puts $report [format "add   %-40s %-22s %s" $name $master $role]
  return $inst
}

proc new_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  note_net $net
  return $net
}

# A source of the comparison: a new cell's pin, a start cell's pin or a port
proc source_net { source } {
  global block
  lassign $source kind name pin
  switch $kind {
    new {
      lassign [split $name /] inst_name out_pin
      return [net_at [inst_named $inst_name] $out_pin]
    }
    pin {
      return [net_at [inst_named $name] $pin]
    }
    port {
      # past the start's input buffer, as every start cell reads the port
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
          return [net_at [$iterm getInst] Y]
        }
      }
      # a port that the start did not read gets an input buffer of its own
      return [new_gate BUFx2_ASAP7_75t_R eco12_input_[regsub -all {[^A-Za-z0-9]+} $name _] [list A $net] \
        "input buffer of $name"]
    }
  }
  utl::error FLW 2402 "unknown source $source"
}

# A gate: master, name, inputs as {pin net ...}; its output nets are new
proc new_gate { master name inputs role } {
  set inst [new_inst $master $name $role]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    note_net $net
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [new_net ${name}_[[$iterm getMTerm] getName]]
      $iterm connect $net
      lappend outputs $net
    }
  }
  return [lindex $outputs 0]
}

# A pin of the start moves from its net to another
proc cut_pin { inst pin net role } {
  global report
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  note_net $net
  $iterm disconnect
  $iterm connect $net
  puts $report [format "cut   %-40s %-6s from %-16s to %-22s %s" [plain [$inst getName]] $pin [$old getName] [$net getName] $role]
}

# COMPARISON
# The commands written by the comparison with the changed RTL's synthesis
set flop_master SDFHx1_ASAP7_75t_L

proc eco_flop { name } {
  global flop_master
  set inst [new_inst $flop_master $name "register of the changed RTL, stored true"]
  [$inst findITerm QN] connect [new_net eco12_[regsub -all {[^A-Za-z0-9]+} $name _]n]
}

proc eco_gate { name master inputs } {
  set connections {}
  foreach {pin source} $inputs {
    lappend connections $pin [source_net $source]
  }
  new_gate $master $name $connections "gate of the changed RTL's synthesis"
}

proc eco_connect { name pin source } {
  set net [source_net $source]
  [[inst_named $name] findITerm $pin] connect $net
  note_net $net
}

proc eco_cut { name pin source role } {
  cut_pin [inst_named $name] $pin [source_net $source] "next state of the changed RTL ($role)"
}

source $::env(ECO12_CHANGES)

# PARITY STOP
set ctrl0 [inst_named {u_csr.ctrl[0]$_DFFE_PP_}]
# Whether a cell's output reaches, within depth cells, a register whose name
# matches one of the patterns. The answers are kept, since the trees share
# most of their cells.
set reach_memo [dict create]
proc reaches { inst depth patterns } {
  global reach_memo
  set name [plain [$inst getName]]
  foreach pattern $patterns {
    if { [string match $pattern $name] && [[$inst getMaster] isSequential] } {
      return 1
    }
  }
  if { $depth == 0 || [[$inst getMaster] isSequential] } {
    return 0
  }
  set key [list $name $depth $patterns]
  if { [dict exists $reach_memo $key] } {
    return [dict get $reach_memo $key]
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [reaches [$load getInst] [expr { $depth - 1 }] $patterns] } {
          set found 1
          break
        }
      }
    }
    if { $found } {
      break
    }
  }
  dict set reach_memo $key $found
  return $found
}

# Every load of ctrl_enable's tree that reaches the load port's or the loader's
# registers and none of the register file's or the status unit's belongs to the
# load channel. Release 1.1's tree runs through six hold buffers before it
# splits, and the split is at logic gates, not at a buffer, so each such input
# takes the load channel's enable instead. The new cells keep ctrl[0].
set reach_depth 24
set loads {}
foreach pair [polarity_nets [net_at $ctrl0 QN]] {
  lassign $pair net polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst] } {
      continue
    }
    if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D" } {
      continue
    }
    if { [string match eco12_* [plain [$inst getName]]] } {
      continue
    }
    if { [reaches $inst $reach_depth {u_load_port.* u_loader.*}] && ![reaches $inst $reach_depth {u_csr.* u_status.*}] } {
      lappend loads [list $inst [[$iterm getMTerm] getName] $polarity]
    }
  }
}
if { [llength $loads] == 0 } {
  utl::error FLW 2407 "no load of ctrl_enable outside the register file"
}

# The enable is made once beside ctrl[0]'s register in the complement that
# the tree carries at the register (QN), and inverted for loads of the other
# polarity. PARITY passes one gate on its way.
set sticky4 [inst_named {u_status.sticky[4]$_DFF_P_}]
set parity_n [net_at $sticky4 QN]
set ctrl3_n [net_at [inst_named {u_csr.ctrl[3]$_DFFE_PP_}] QN]
set ctrl0_p [new_gate INVx1_ASAP7_75t_SL eco12_ctrl_enable [list A [net_at $ctrl0 QN]] "ctrl\[0\] for the load channel's enable"]
set enable_n [new_gate OAI21x1_ASAP7_75t_SL eco12_load_enable_n [list A1 $ctrl3_n A2 $parity_n B $ctrl0_p] \
  "load channel enable, inverted"]
set enable_p NULL
foreach load $loads {
  lassign $load inst pin polarity
  if { $polarity == 0 } {
    cut_pin $inst $pin $enable_n "load channel enable, inverted"
  } else {
    if { $enable_p == "NULL" } {
      set enable_p [new_gate INVx2_ASAP7_75t_SL eco12_load_enable [list A $enable_n] "load channel enable"]
    }
    cut_pin $inst $pin $enable_p "load channel enable"
  }
}

# TAPS
# A start net that feeds gates of the comparison gives them a buffer of their
# own, so that the start's driver keeps its load and slew and the new wire
# is driven by the buffer
set taps 0
foreach net [$block getNets] {
  if { [string match eco12_* [$net getName]] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set new_loads [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && [regexp {^eco12_[0-9]+$} [[$iterm getInst] getName]] ? $iterm : [continue] }
  }]
  if { ![llength $new_loads] } {
    continue
  }
  set tap [new_gate $::env(ECO12_TAP_BUFFER) eco12_tap_$taps [list A $net] "buffer of [$net getName] for the change's gates"]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap
  }
  incr taps
}

# HOLD DELAYS
# Inputs that the first layout of the change found short of hold take a chain
# of buffers in front of them: pin and count, from ECO12_HOLD_DELAYS
foreach {pin count} $::env(ECO12_HOLD_DELAYS) {
  lassign [split $pin /] inst_name pin_name
  set inst [inst_named $inst_name]
  set net [net_at $inst $pin_name]
  for { set index 0 } { $index < $count } { incr index } {
    set net [new_gate $::env(ECO12_HOLD_BUFFER) eco12_hold_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$index \
      [list A $net] "hold delay of $inst_name/$pin_name"]
  }
  cut_pin $inst $pin_name $net "hold delay"
}

# SPARE GROUPS
# The grade top's groups: each unit of the top, found by its named cells, gets
# UNIT_SPARE_GATES once for every UNIT_SPARE_EVERY cells (at least
# UNIT_SPARE_LEAST times) and a scan flop for each set. Their inputs are tied
# low; the placement stage places them and the clock and scan stages join
# the flops.
set subunits $::env(UNIT_SPARE_SUBUNITS)
set skipped $::env(UNIT_SPARE_SKIP)
set unit_count [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] || [lsearch -exact $added $inst] >= 0
       || ![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] } {
    continue
  }
  set skip 0
  foreach pattern $skipped {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  foreach subunit $subunits {
    if { [string match $subunit?* $name] } {
      set unit $subunit
    }
  }
  if { !$skip } {
    dict incr unit_count $unit
  }
}

set spare_gate_masters $::env(UNIT_SPARE_GATES)
set tie_master $::env(UNIT_SPARE_TIE)
set loads_per_tie 16
puts $report [format "%-14s %-18s %6s %6s %6s %5s" group unit cells gates flops ties]
dict for {unit count} $unit_count {
  regexp {u_[A-Za-z0-9_]+$} $unit label
  set sets [expr { max($::env(UNIT_SPARE_LEAST), int(round($count / double($::env(UNIT_SPARE_EVERY))))) }]
  set members {}
  for { set index 0 } { $index < $sets } { incr index } {
    lappend members {*}$spare_gate_masters
  }
  for { set index 0 } { $index < $sets } { incr index } {
    lappend members $flop_master
  }
  set tie_net NULL
  set loads 0
  set ties 0
  set gates 0
  set flops 0
  foreach master $members {
    if { $master == $flop_master } {
      set inst [new_inst $master spare_${label}_flop_$flops "spare flop of $label"]
      [$inst findITerm QN] connect [new_net spare_${label}_flop_${flops}_qn]
      set inputs {D}
      incr flops
    } else {
      regexp {^([A-Z]+[0-9]*)x} $master -> kind
      set inst [new_inst $master spare_${label}_[string tolower $kind]_$gates "spare gate of $label"]
      set inputs [lmap mterm [[$db findMaster $master] getMTerms] {
        expr { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" ? [$mterm getName] : [continue] }
      }]
      incr gates
    }
    foreach pin $inputs {
      if { $tie_net == "NULL" || $loads >= $loads_per_tie } {
        set tie [new_inst $tie_master spare_${label}_tie_$ties "tie of $label"]
        set tie_net [new_net spare_${label}_low_$ties]
        [$tie findITerm L] connect $tie_net
        incr ties
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
  }
  puts $report [format "%-14s %-18s %6d %6d %6d %5d" $label $unit $count $gates $flops $ties]
}

# RESULT
# The next stages read the changed nets from this list
set listing [open $::env(REPORTS_DIR)/eco12_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $listing $name
}
close $listing
close $report
# the database keeps no connection rules, so the supplies are named again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
utl::info FLW 2410 "[llength $added] cells added, [dict size $changed] nets changed"
write_db $::env(RESULTS_DIR)/eco12_1_netlist.odb
