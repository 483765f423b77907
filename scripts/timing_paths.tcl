# Every failing endpoint of one level at one corner, with its startpoint and
# slack, for the grade's reading of a layout by path class
# (scripts/timing_classes.py sorts them). Environment: PATHS_NETLIST,
# PATHS_SPEF, PATHS_SDC, PATHS_CORNER (SS or FF), PATHS_TOP (module),
# PATHS_LIBS (extra Liberty files: the partitions' views of that corner),
# PATHS_OUT (TSV). A missing input fails. With PATHS_CLASSES (a file of lines:
# class, from pattern, to pattern), the worst setup and hold slack of each
# class instead, and a class whose ends match nothing is written as such.
source [file dirname [info script]]/sta_setup.tcl

set netlist [need paths PATHS_NETLIST]
set spef [need paths PATHS_SPEF]
set sdc [need paths PATHS_SDC]
set corner [need paths PATHS_CORNER]
set top [need paths PATHS_TOP]
set out [need paths PATHS_OUT]
set extra [expr { [info exists ::env(PATHS_LIBS)] ? $::env(PATHS_LIBS) : "" }]
set classes [expr { [info exists ::env(PATHS_CLASSES)] ? $::env(PATHS_CLASSES) : "" }]
foreach file [concat $netlist $spef $sdc $extra $classes] {
  if { ![file readable $file] } {
    puts "FAIL paths: $file is missing"
    exit 1
  }
}
read_kit_libraries $corner
foreach lib $extra {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design $top] } {
  puts "FAIL paths: $netlist does not link as $top"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

if { $classes ne "" } {
  proc ends { pattern } {
    set pins [get_pins -quiet $pattern]
    if { [llength $pins] == 0 } {
      set pins [get_ports -quiet $pattern]
    }
    return $pins
  }

  set handle [open $out w]
  puts $handle "class\tcheck\tslack_ps\tstartpoint\tendpoint"
  set input [open $classes]
  foreach line [split [read $input] "\n"] {
    if { [string trim $line] eq "" || [string match "#*" $line] } {
      continue
    }
    lassign $line class from to
    set starts [ends $from]
    set finishes [ends $to]
    if { [llength $starts] == 0 || [llength $finishes] == 0 } {
      puts $handle "$class\tnone\t-\t$from\t$to"
      continue
    }
    foreach { check delay } { setup max hold min } {
      set paths [find_timing_paths -from $starts -to $finishes -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        puts $handle "$class\t$check\tunconstrained\t$from\t$to"
        continue
      }
      set path [lindex $paths 0]
      puts $handle [format "%s\t%s\t%.1f\t%s\t%s" $class $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $input
  close $handle
  puts "paths $top $corner: $out"
  exit
}

set handle [open $out w]
puts $handle "check\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
set counts {}
foreach { check delay } { setup max hold min } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    # the kit's Liberty counts time in ps
    set slack [get_property $path slack]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    puts $handle [format "%s\t%.1f\t%s\t%s\t%s\t%s" $check $slack $start $end $start_clock $end_clock]
  }
  lappend counts "$check [llength $paths]"
}
close $handle
puts "paths $top $corner: failing endpoints [join $counts {, }] in $out"
