# RELEASE 2.2 IN METAL
# Release 2.1's final top takes the mended STATUS clear and the parity stop
# with its own spare cells. No cell is added, moved or resized: spare inputs
# leave their ties, a few pins of the start change nets, and only the nets
# that change are routed, with every other net held.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO22_START)
read_sdc $::env(ECO22_SDC)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco22_changes.rpt w]

# QUERIES
proc plain { name } {
  return [string map {\\ {}} $name]
}

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}

proc inst_named { name } {
  global by_name
  if { ![dict exists $by_name $name] } {
    utl::error FLW 2201 "no instance $name"
  }
  return [dict get $by_name $name]
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc net_at { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 2202 "[plain [$inst getName]]/$pin has no net"
  }
  return [$iterm getNet]
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [master_of $inst]] } {
    utl::error FLW 2203 "[plain [$inst getName]] is [master_of $inst], not $pattern"
  }
}

proc expect_same { net other what } {
  if { $net != $other } {
    utl::error FLW 2204 "$what: [$net getName] and [$other getName] differ"
  }
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter { inst } {
  return [regexp {^INV} [master_of $inst]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The logic gate behind a pin, through buffers
proc gate_behind { net } {
  set inst [driver_of $net]
  while { $inst != "NULL" && [is_buffer $inst] } {
    set inst [driver_of [net_at $inst A]]
  }
  return $inst
}

# Every net joined to a net by buffers and inverters, up and down, with its
# polarity against the given one
proc polarity_nets { net } {
  set found [dict create [$net getName] [list $net 0]]
  set queue [list [list $net 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    set neighbours {}
    set driver [driver_of $current]
    if { $driver != "NULL" && ([is_buffer $driver] || [is_inverter $driver]) } {
      lappend neighbours [list [net_at $driver A] [expr { $polarity ^ [is_inverter $driver] }]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst]) } {
        set out [$inst findITerm Y]
        if { [$out getNet] != "NULL" } {
          lappend neighbours [list [$out getNet] [expr { $polarity ^ [is_inverter $inst] }]]
        }
      }
    }
    foreach pair $neighbours {
      lassign $pair next next_polarity
      if { ![dict exists $found [$next getName]] } {
        dict set found [$next getName] [list $next $next_polarity]
        lappend queue [list $next $next_polarity]
      }
    }
  }
  return [dict values $found]
}

# The net of a polarity, among those joined to net by buffers and
# inverters, whose driver stands nearest to the point
proc nearest_polarity { net polarity point } {
  set best NULL
  set best_distance 0
  foreach pair [polarity_nets $net] {
    lassign $pair candidate candidate_polarity
    set driver [driver_of $candidate]
    if { $candidate_polarity != $polarity || $driver == "NULL" } {
      continue
    }
    lassign [centre $driver] x y
    set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 2205 "no net of polarity $polarity beside [$net getName]"
  }
  return $best
}

# SPARES
# Groups are taken in the order given. A spare is free while its inputs sit
# on tie nets and its output drives nothing.
set spare_masters [dict create inv INVx1 nand NAND2x1 nor NOR2x1 xor XOR2x1 ao22 AO22x1 flop SDFHx1]
set used [dict create]

proc is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" && $pin ne "QN" } {
        return 0
      }
    } elseif { $pin in {A B A1 A2 B1 B2 D} } {
      if { $net == "NULL" } {
        return 0
      }
      set driver [driver_of $net]
      if { $driver == "NULL" || ![string match TIELO* [master_of $driver]] } {
        return 0
      }
    }
  }
  return 1
}

proc take_spare { kind groups } {
  global block used spare_masters report
  foreach group $groups {
    set candidates {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [string match spare_${group}_${kind}* $name] && ![dict exists $used $name]
           && [string match [dict get $spare_masters $kind]* [master_of $inst]] && [is_free $inst] } {
        lappend candidates $name
      }
    }
    if { [llength $candidates] } {
      set name [lindex [lsort -dictionary $candidates] 0]
      dict set used $name $group
      return [$block findInst $name]
    }
  }
  utl::error FLW 2206 "no free $kind among $groups"
}

# Spares and the start's cells are kept from the flow's repairs. They are
# freed for the edit and kept again at the end.
set held_insts [dict create]
proc free_inst { inst } {
  global held_insts
  if { [$inst isDoNotTouch] } {
    dict set held_insts [$inst getName] $inst
    $inst setDoNotTouch 0
  }
}

# The spare's input leaves its tie for net
proc wire_input { inst pin net } {
  free_inst $inst
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    note_net [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

set changed [dict create]
proc note_net { net } {
  global changed
  dict set changed [$net getName] $net
}

proc new_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  note_net $net
  return $net
}

# A spare gate: kind, groups, inputs as {pin net ...}, output net name
proc spare_gate { kind groups inputs output role } {
  global report
  set inst [take_spare $kind $groups]
  foreach {pin net} $inputs {
    wire_input $inst $pin $net
    note_net $net
  }
  set out [new_net $output]
  free_inst $inst
  [$inst findITerm Y] connect $out
  lassign [centre $inst] x y
  puts $report [format "spare %-28s %-22s %-14s (%.2f, %.2f) %s" [$inst getName] [master_of $inst] \
    [dict get $::used [$inst getName]] [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }] $role]
  return $out
}

# A spare flop keeps its clock, scan input and scan enable, and its QN stays
# on the chain: only D changes
proc spare_flop { groups role } {
  global report dbu
  set inst [take_spare flop $groups]
  note_net [net_at $inst QN]
  lassign [centre $inst] x y
  puts $report [format "spare %-28s %-22s %-14s (%.2f, %.2f) %s" [$inst getName] [master_of $inst] \
    [dict get $::used [$inst getName]] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $role]
  return $inst
}

proc group_centre { group } {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match spare_${group}_* [$inst getName]] } {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# A pin of the start moves from its net to another
proc cut_pin { inst pin net role } {
  global report
  free_inst $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  note_net $net
  $iterm disconnect
  $iterm connect $net
  puts $report [format "cut   %-28s %-6s from %-16s to %-22s %s" [plain [$inst getName]] $pin [$old getName] [$net getName] $role]
}

global_route -start_incremental

# A register with an enable holds through its own output on A2 and A3, its
# enable's complement on A1, and loads B1 where B2 is 1
proc expect_own_output { register gate } {
  set own 0
  foreach pair [polarity_nets [net_at $register QN]] {
    if { [lindex $pair 0] == [net_at $gate A2] && [lindex $pair 1] == 1 } {
      set own 1
    }
  }
  if { !$own } {
    utl::error FLW 2214 "[plain [$gate getName]] does not hold [plain [$register getName]] on A2"
  }
}

# The multiplexer in front of a register with an enable
proc enable_mux { register } {
  set mux [gate_behind [net_at $register D]]
  expect_master $mux AO32*
  expect_same [net_at $mux A2] [net_at $mux A3] "[plain [$register getName]] hold term"
  expect_own_output $register $mux
  return $mux
}

# REGISTER FILE
# Nets of the start, each checked against the gate that it feeds
set ctrl0 [inst_named {u_csr.ctrl[0]$_DFFE_PP_}]
set ctrl_load [net_at [enable_mux $ctrl0] B2]
set load_gate [driver_of $ctrl_load]
expect_master $load_gate AO32*
expect_same [net_at $load_gate B1] [net_at $load_gate B2] "register file reset term"
set control_reset [net_at $load_gate B1]

set w_held [inst_named {u_csr.w_held$_DFF_P_}]
set w_held_n [net_at $w_held QN]
set w_held_p [nearest_polarity $w_held_n 1 [centre $w_held]]

set w_mux [enable_mux [inst_named {u_csr.w_data[2]$_DFFE_PP_}]]
set w_fire [net_at $w_mux B2]
set w_fire_n [net_at $w_mux A1]

set wdata3_port [$block findBTerm {s_axi_wdata[3]}]
set wdata3 [$wdata3_port getNet]
if { $wdata3 == "NULL" } {
  set wdata3 [odb::dbNet_create $block {s_axi_wdata[3]}]
  $wdata3_port connect $wdata3
}

set rdata0 [inst_named {u_csr.s_axi_rdata[0]$_DFFE_PP_}]
set rdata0_next [net_at $rdata0 D]
set id_mux [gate_behind [net_at [inst_named {u_csr.s_axi_rdata[21]$_DFFE_PP_}] D]]
expect_master $id_mux AO21*
set id_fire [net_at $id_mux B]

set rdata3 [inst_named {u_csr.s_axi_rdata[3]$_DFFE_PP_}]
set rdata3_mux [gate_behind [net_at $rdata3 D]]
expect_master $rdata3_mux AO32*
set tiles_select [net_at $rdata3_mux A1]
set tiles3 [net_at $rdata3_mux A3]
set rdata2_mux [gate_behind [net_at [inst_named {u_csr.s_axi_rdata[2]$_DFFE_PP_}] D]]
set read2 [gate_behind [net_at $rdata2_mux A2]]
expect_master $read2 AO32*
expect_same [net_at $read2 A2] [net_at $read2 A3] "CTRL term of read data bit 2"
set ctrl_select [net_at $read2 A1]

# w_data[3] and ctrl[3], each stored true, so QN gives the complement
set w_data3 [spare_flop {u_csr} "u_csr.w_data\[3\], stored true (QN is its complement)"]
set ctrl3 [spare_flop {u_csr} "u_csr.ctrl\[3\], stored true (QN is its complement)"]
set w_data3_n [net_at $w_data3 QN]
set ctrl3_n [net_at $ctrl3 QN]

set wdata3_n [spare_gate inv {u_csr} [list A $wdata3] eco_wdata3_n "s_axi_wdata\[3\], inverted at the port"]
set w_next_n [spare_gate ao22 {u_csr} [list A1 $w_fire A2 $wdata3_n B1 $w_fire_n B2 $w_data3_n] \
  eco_w_data3_next_n "w_data\[3\] next state, inverted"]
set w_next [spare_gate inv {u_csr} [list A $w_next_n] eco_w_data3_next "w_data\[3\] next state"]
wire_input $w_data3 D $w_next
set write3_n [spare_gate ao22 {u_csr} [list A1 $w_held_p A2 $w_data3_n B1 $w_held_n B2 $wdata3_n] \
  eco_write_data3_n "write data bit 3, inverted"]
set write3 [spare_gate nor {u_csr} [list A $control_reset B $write3_n] eco_write_data3 "write data bit 3 out of reset"]
set ctrl3_kept [spare_gate nor {u_csr} [list A $ctrl_load B $ctrl3_n] eco_ctrl3_kept "ctrl\[3\] held"]
set ctrl3_load_n [spare_gate nand {u_csr} [list A $ctrl_load B $write3] eco_ctrl3_load_n "ctrl\[3\] loaded, inverted"]
set ctrl3_load [spare_gate nand {u_csr} [list A $ctrl3_load_n B $ctrl3_load_n] eco_ctrl3_load "ctrl\[3\] loaded"]
set ctrl3_next [spare_gate xor {u_csr} [list A $ctrl3_load B $ctrl3_kept] eco_ctrl3_next "ctrl\[3\] next state"]
wire_input $ctrl3 D $ctrl3_next

# ID reads 1 in bit 0: the ID term never meets another term of bit 0
set rdata0_id [spare_gate xor {u_csr} [list A $rdata0_next B $id_fire] eco_rdata0_next "read data bit 0 with ID"]
cut_pin $rdata0 D $rdata0_id "ID bit 0"

# STATUS CLEAR
# Each sticky bit's clear, at the gate in front of its register, is the
# complement of its clear register through buffers
set clear_n {}
set sticky_gates {}
for { set bit 0 } { $bit < 5 } { incr bit } {
  set sticky [inst_named "u_status.sticky\[$bit\]\$_DFF_P_"]
  set gate [gate_behind [net_at $sticky D]]
  set source [net_at [inst_named "u_csr.status_clear\[$bit\]\$_DFF_P_"] QN]
  set pin NULL
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      foreach pair [polarity_nets [$iterm getNet]] {
        lassign $pair net polarity
        if { $net == $source && $polarity == 0 } {
          set pin [[$iterm getMTerm] getName]
        }
      }
    }
  }
  if { $pin == "NULL" } {
    utl::error FLW 2208 "no clear of sticky bit $bit at [plain [$gate getName]]"
  }
  lappend clear_n [net_at $gate $pin]
  lappend sticky_gates [list $gate $pin]
}

set seen [spare_flop {u_status} "u_status.clear_seen, stored true (QN is its complement)"]
set seen_n [net_at $seen QN]

# The core reset reaches every sticky bit's gate, as its low-active input in
# both terms, through one tree of buffers and inverters
proc input_trees { gate } {
  set trees {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend trees [list [$iterm getNet] [lmap pair [polarity_nets [$iterm getNet]] { [lindex $pair 0] getName }]]
    }
  }
  return $trees
}
set core_reset_n NULL
foreach tree [input_trees [lindex $sticky_gates 0 0]] {
  lassign $tree net names
  set shared 1
  foreach bit {1 2 3 4} {
    set found 0
    foreach other [input_trees [lindex $sticky_gates $bit 0]] {
      if { [lindex $other 0 ] != "NULL" && [[lindex $other 0] getName] in $names } {
        set found 1
      }
    }
    set shared [expr { $shared && $found }]
  }
  if { $shared } {
    if { $core_reset_n != "NULL" && [$core_reset_n getName] ni $names } {
      utl::error FLW 2209 "more than one net shared by the sticky bits' gates"
    }
    set core_reset_n $net
  }
}
if { $core_reset_n == "NULL" } {
  utl::error FLW 2209 "no core reset shared by the sticky bits' gates"
}
set core_reset [nearest_polarity $core_reset_n 1 [centre $seen]]
set clear01 [spare_gate nand {u_request u_status} [list A [lindex $clear_n 0] B [lindex $clear_n 1]] \
  eco_clear01 "DONE or OVERFLOW cleared"]
set clear23 [spare_gate nand {u_request u_status} [list A [lindex $clear_n 2] B [lindex $clear_n 3]] \
  eco_clear23 "ORDER or HEADER cleared"]
set none03 [spare_gate nor {u_status} [list A $clear01 B $clear23] eco_clear_none03 "no clear of bits 0 to 3"]
set any [spare_gate nand {u_status u_request} [list A $none03 B [lindex $clear_n 4]] eco_clear_any "some bit cleared"]
set applied_n [spare_gate nand {u_status u_request} [list A $any B $seen_n] eco_clear_applied_n "a clear applied, inverted"]
set seen_next [spare_gate nor {u_status} [list A $core_reset B $applied_n] eco_clear_seen_next "clear_seen next state"]

# The clears come from axi_clk, whose tree reaches the register file about
# 140 ps before clk's reaches the status group at the fast corner, so an
# inverter pair holds clear_seen's input
set seen_delayed_n [spare_gate inv {u_status} [list A $seen_next] eco_clear_seen_delay_n "clear_seen hold delay"]
set seen_delayed [spare_gate inv {u_request} [list A $seen_delayed_n] eco_clear_seen_delay "clear_seen hold delay"]
wire_input $seen D $seen_delayed
set seen_p [spare_gate inv {u_status} [list A $seen_n] eco_clear_seen "clear_seen"]

# The clear of each bit acts only where clear_seen is 0: its complement is
# the old complement or clear_seen
set groups_by_bit {u_request u_load_port u_load_port u_loader u_loader}
foreach bit {3 4 0 1 2} {
  set source [lindex $clear_n $bit]
  lassign [lindex $sticky_gates $bit] gate pin
  set applied [spare_gate ao22 [lindex $groups_by_bit $bit] [list A1 $source A2 $source B1 $seen_p B2 $seen_p] \
    eco_clear${bit}_n "clear of sticky bit $bit, inverted"]
  cut_pin $gate $pin $applied "clear of sticky bit $bit"
}

# PARITY STOP
# The branch of ctrl_enable that leaves the register file for the load port
# and the loader: the first buffer below which only they are found
proc reaches_register_file { inst depth } {
  if { [string match u_csr.* [plain [$inst getName]]] } {
    return 1
  }
  if { $depth == 0 || [[$inst getMaster] isSequential] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [reaches_register_file [$load getInst] [expr { $depth - 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set branches {}
foreach pair [polarity_nets [net_at $ctrl0 QN]] {
  lassign $pair net polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] && ![reaches_register_file $inst 8]
         && [reaches_register_file [driver_of $net] 8] } {
      lappend branches [list $inst $polarity]
    }
  }
}
if { [llength $branches] != 1 || [lindex $branches 0 1] != 1 } {
  utl::error FLW 2207 "ctrl_enable has [llength $branches] branches that leave the register file, not one of ctrl\[0\]'s polarity"
}
set branch_inst [lindex $branches 0 0]

# ctrl[0] for the new gate comes from above the branch, which the gate drives
set below [dict create]
set queue [list [net_at $branch_inst Y]]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set below [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst]) } {
      lappend queue [net_at $inst Y]
    }
  }
}
set ctrl0_p NULL
set best_distance 0
lassign [group_centre u_request] target_x target_y
foreach pair [polarity_nets [net_at $ctrl0 QN]] {
  lassign $pair net polarity
  set driver [driver_of $net]
  if { $polarity != 1 || [dict exists $below [$net getName]] || $driver == "NULL" } {
    continue
  }
  lassign [centre $driver] x y
  set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
  if { $ctrl0_p == "NULL" || $distance < $best_distance } {
    set ctrl0_p $net
    set best_distance $distance
  }
}
if { $ctrl0_p == "NULL" } {
  utl::error FLW 2213 "no net of ctrl\[0\] above the branch"
}

# One AO22 gives ctrl[0] and not (ctrl[3] and PARITY), as (ctrl[0] and not
# ctrl[3]) or (ctrl[0] and not PARITY), so PARITY passes one gate on its way
set sticky4 [inst_named {u_status.sticky[4]$_DFF_P_}]
set parity_n [net_at $sticky4 QN]
set enable [spare_gate ao22 {u_request} [list A1 $ctrl0_p A2 $ctrl3_n B1 $ctrl0_p B2 $parity_n] \
  eco_load_enable "load channel enable"]
cut_pin $branch_inst A $enable "ctrl_enable branch to the load port and the loader"

# The branch begins with hold buffers for ctrl[0]'s path from axi_clk, which
# the new gate's wires now delay by as much. PARITY's path from clk cannot
# afford them, so the cell after them takes the gate's output too, and the
# buffers are left driving nothing.
set hold_end $branch_inst
while { [string match hold* [$hold_end getName]] && [is_buffer $hold_end] } {
  set loads [lmap iterm [[net_at $hold_end Y] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
    break
  }
  set next [[lindex $loads 0] getInst]
  if { ![string match hold* [$next getName]] } {
    cut_pin $next A $enable "load channel enable past the branch's hold buffers"
    break
  }
  set hold_end $next
}

# CTRL reads back bit 3. The read multiplexer's TILES term of bit 3 gets the
# CTRL term where TILES bit 3 leaves the status unit, at the head of the
# repeaters that carry it to the register file, which then carry the sum.
set tiles3_head [driver_of $tiles3]
set tiles3_inverted 0
while { [is_inverter $tiles3_head] || [is_buffer $tiles3_head] } {
  set tiles3_inverted [expr { $tiles3_inverted ^ [is_inverter $tiles3_head] }]
  set input [net_at $tiles3_head A]
  if { [llength [$input getITerms]] > 2 } {
    break
  }
  set tiles3_head [driver_of $input]
}
if { ![is_inverter $tiles3_head] && ![is_buffer $tiles3_head] || $tiles3_inverted } {
  utl::error FLW 2212 "no repeater chain of polarity 0 carries TILES bit 3 to [plain [$rdata3_mux getName]]"
}
set tiles3_source [net_at $tiles3_head A]
set ctrl3_p [spare_gate inv {u_request} [list A $ctrl3_n] eco_ctrl3 "ctrl\[3\] for the read-back"]
set read3 [spare_gate ao22 {u_status} [list A1 $tiles_select A2 $tiles3_source B1 $ctrl_select B2 $ctrl3_p] \
  eco_read_data3 "read data bit 3"]
cut_pin $tiles3_head A $read3 "read data bit 3, into the repeaters of TILES bit 3"
cut_pin $rdata3_mux A1 $tiles3 "read data bit 3, TILES select"

# ROUTING
# The changed nets keep what serves of their wires, and the new ones are held
# to the lowest layers that reach across the die. Every other net's wire is
# fixed for the router, so that no neighbour moves.
set held_nets {}
set fixed {}
set routed 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  }
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [dict exists $changed [$net getName]] } {
    $net setDoNotTouch 0
    incr routed
  } elseif { [$net getWire] != "NULL" && [$net getWireType] == "ROUTED" } {
    $net setWireType FIXED
    lappend fixed $net
  }
}
set new_nets [lmap name [dict keys $changed] { expr { [string match eco_* $name] ? [$block findNet $name] : [continue] } }]
set_net_routing -layers $::env(ECO22_LAYERS) [lmap net $new_nets { $net getName }]

# PARITY's way to the loader is the changed path with the least slack, so
# its two nets take the upper layers, whose resistance is about half
set_net_routing -layers $::env(ECO22_FAST_LAYERS) [list [$parity_n getName] [$enable getName]]
puts $report "nets changed: $routed"
foreach name [lsort [dict keys $changed]] {
  puts $report "net   $name"
}
close $report
utl::info FLW 2210 "[dict size $used] spares used, $routed nets changed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco22_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco22_check_drc.rpt
set check [open $::env(REPORTS_DIR)/eco22_check_drc.rpt]
set faults [regexp -all {violation type} [read $check]]
close $check
if { $faults != 0 } {
  utl::error FLW 2211 "$faults routing violations left"
}

foreach net $fixed {
  $net setWireType ROUTED
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach inst [dict values $held_insts] {
  $inst setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
