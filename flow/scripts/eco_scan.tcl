# SCAN CHAINS OF THE START
# Each scan flop of the start database, its master and the register that
# feeds its SI through buffers and inverters, the register behind each scan
# output, and the spare flops. The target netlist takes its chains from this.
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc source_of { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port:[$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 970 "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isSequential] } {
      return [list [$inst getName] $inverted]
    }
    if { [regexp {^INV} $master] } {
      set inverted [expr { 1 - $inverted }]
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      utl::error FLW 971 "[$net getName] is driven by $master, not by a buffer, inverter or register"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 972 "no register within 64 cells of [$net getName]"
}

set out [open $::env(ECO_SCAN) w]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if { $scan_in != "NULL" } {
    puts $out [join [list register [$inst getName] [[$inst getMaster] getName] {*}[source_of [$scan_in getNet]]] \t]
  } elseif { [[$inst getMaster] isSequential] && [string match spare_* [$inst getName]] } {
    puts $out [join [list spare [$inst getName] [[$inst getMaster] getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    puts $out [join [list output [$bterm getName] {*}[source_of [$bterm getNet]]] \t]
  }
}
close $out
