# TARGET NETLIST
# The patched lane as synthesized, with the scan flops and chains of the
# start, so that the netlist update changes function and nothing else. A
# register keeps the name it has in the start, and a new register takes a
# spare flop.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis names a register after its RTL signal and adds the kind of its
# cell ($_DFF_P_, $_SDFF_PP0_), which follows the logic around it: the
# status flag had no reset before the change.
proc base_name { name } {
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  return $base
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
    dict set registers [base_name [$inst getName]] $inst
  }
}

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# SCAN FLOPS
# odb swaps no masters of other pin counts, so each flop is rebuilt under
# its start name with the start's master.
set links {}
set spares [dict create]
set file [open $::env(ECO_SCAN)]
while { [gets $file line] >= 0 } {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register {
      lassign $fields kind name master source inverted
      set base [base_name $name]
      if { ![dict exists $registers $base] } {
        utl::error FLW 973 "$name of the start is no register of the new netlist"
      }
      set inst [dict get $registers $base]
      dict unset registers $base
      set connections {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" } {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SE] connect $scan_enable
      lappend links [$inst findITerm SI] $source $inverted
    }
    output {
      lassign $fields kind port source inverted
      lappend links [$block findBTerm $port] $source $inverted
    }
    spare {
      lassign $fields kind name master
      dict lappend spares [lindex [split $name _] 1] [list $name $master]
    }
  }
}
close $file

# CHAIN LINKS
# The RTL ties the scan outputs low, so their tie cells go.
set inverters 0
foreach {sink source inverted} $links {
  if { [string match port:* $source] } {
    set net [[$block findBTerm [string range $source 5 end]] getNet]
  } else {
    set net [[[$block findInst $source] findITerm QN] getNet]
  }
  if { $inverted } {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_scan_inverter_$inverters]
    set inverted_net [odb::dbNet_create $block eco_scan_inverted_$inverters]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    set net $inverted_net
    incr inverters
  }
  if { [string match *dbBTerm* $sink] } {
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1 } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
    }
  } else {
    $sink connect $net
  }
}

# NEW REGISTERS ON SPARE FLOPS
# A new register takes a spare flop of the group that its unit names
# (u_probe: probe), where the clock tree already reaches.
dict for {base inst} $registers {
  set group [lindex [split [string trimleft $base \\] _.] 1]
  set name [$inst getName]
  if { [dict exists $spares $group] && [llength [dict get $spares $group]] > 0 } {
    lassign [lindex [dict get $spares $group] 0] spare master
    dict set spares $group [lrange [dict get $spares $group] 1 end]
    $inst rename $spare
    if { [[$inst getMaster] getName] ne $master } {
      $inst swapMaster [$db findMaster $master]
    }
    utl::info FLW 974 "$name is $spare"
  } else {
    utl::info FLW 975 "$name is a new flop"
  }
}
write_db $::env(ECO_TARGET)
