# Clock insertion and skew of each domain at one corner and mode, and the slew
# and hold slack at every sink of the named leaves, for the record of a change
# of the top's clock tree. Environment: READ_NETLIST, READ_SPEF, READ_SDC,
# READ_CORNER (SS or FF), READ_MODE, READ_LIBS (the partitions' views of that
# corner), READ_LEAVES (leaf nets), READ_OUT (folder). A missing input, a leaf
# that is not in the netlist or a sink that misses hold fails; a sink with no
# timed input in the mode is counted.
source [file dirname [info script]]/sta_setup.tcl

set netlist [need clock_read READ_NETLIST]
set spef [need clock_read READ_SPEF]
set sdc [need clock_read READ_SDC]
set corner [need clock_read READ_CORNER]
set mode [need clock_read READ_MODE]
set libs [need clock_read READ_LIBS]
set leaves [need clock_read READ_LEAVES]
set out [need clock_read READ_OUT]
foreach file [concat $netlist $spef $sdc $libs] {
  if { ![file readable $file] } {
    puts "FAIL clock_read: $file is missing"
    exit 1
  }
}
read_kit_libraries $corner
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design sce_top] } {
  puts "FAIL clock_read: $netlist does not link as sce_top"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# INSERTION AND SKEW
# Late rising arrival at the clock pins of the top's own registers, and apart
# from them at the partitions' clock pins, which the tree reaches early by the
# partitions' own insertion
file mkdir $out
set handle [open $out/domains_${corner}_${mode}.tsv w]
puts $handle "clock\tsinks\tcount\tno_edge\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create registers {} partitions {}]
  set unclocked [dict create registers 0 partitions 0]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr { [get_property [get_cells -of_objects $pin] ref_name] in {sce_lane sce_mac} ? "partitions" : "registers" }]
    set arrival [get_property $pin arrival_max_rise]
    # a clock gate's test enable can leave a pin with no edge in a mode
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      dict incr unclocked $kind
      continue
    }
    dict lappend arrivals $kind $arrival
  }
  if { [llength [dict get $arrivals registers]] == 0 } {
    puts "FAIL clock_read: no register of $name"
    exit 1
  }
  foreach kind {registers partitions} {
    set values [dict get $arrivals $kind]
    if { [llength $values] == 0 } {
      continue
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts $handle [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $kind [llength $values] \
      [dict get $unclocked $kind] $low $mean $high [expr { $high - $low }]]
  }
}
close $handle

# SINKS OF THE LEAVES
# The worst hold slack over each flop's timed inputs other than its clock
set handle [open $out/sinks_${corner}_${mode}.tsv w]
puts $handle "leaf\tsink\tslew_ps\thold_slack_ps\tinput"
set failed 0
set untimed 0
set sinks 0
foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if { $net eq "" } {
    puts "FAIL clock_read: leaf $leaf is not in $netlist"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set worst ""
    set worst_input ""
    foreach data [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if { [get_full_name $data] eq [get_full_name $pin] } {
        continue
      }
      set slack [get_property $data slack_min]
      if { $slack eq "" || $slack eq "INF" || abs($slack) > 1e20 } {
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_input [get_property $data lib_pin_name]
      }
    }
    if { $worst eq "" } {
      incr untimed
      set text untimed
    } else {
      set text [format %.1f $worst]
      if { $worst < 0 } {
        incr failed
      }
    }
    incr sinks
    puts $handle [format "%s\t%s\t%.1f\t%s\t%s" $leaf [get_full_name $pin] [get_property $pin slew_max] $text $worst_input]
  }
}
close $handle
set summary "$sinks sinks on [llength $leaves] leaves, $untimed with no timed input in this mode"
if { $failed } {
  puts "FAIL clock_read $corner $mode: $failed sinks miss hold; $summary"
  exit 1
}
puts "PASS clock_read $corner $mode: $summary; $out"
