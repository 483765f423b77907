# QUERIES
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc index_insts {} {
  global by_name block
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
  }
}
index_insts

proc inst_named { name } {
  global by_name
  if { ![dict exists $by_name $name] } {
    utl::error FLW 2301 "no instance $name"
  }
  return [dict get $by_name $name]
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc net_at { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 2302 "[plain [$inst getName]]/$pin has no net"
  }
  return [$iterm getNet]
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [master_of $inst]] } {
    utl::error FLW 2303 "[plain [$inst getName]] is [master_of $inst], not $pattern"
  }
}

proc expect_same { net other what } {
  if { $net != $other } {
    utl::error FLW 2304 "$what: [$net getName] and [$other getName] differ"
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
# inverters, whose driver stands nearest to the point. Nets named in the
# dict excluded are passed over.
proc nearest_polarity { net polarity point { excluded {} } } {
  set best NULL
  set best_distance 0
  foreach pair [polarity_nets $net] {
    lassign $pair candidate candidate_polarity
    set driver [driver_of $candidate]
    if { $candidate_polarity != $polarity || $driver == "NULL" || [dict exists $excluded [$candidate getName]] } {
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
    utl::error FLW 2305 "no net of polarity $polarity beside [$net getName]"
  }
  return $best
}

