# Worst setup and hold slack of each path class that release 2.2 changes, at
# one corner in the functional mode, through the partitions' views.
# Environment: PATHS_NETLIST, PATHS_SPEF, PATHS_SDC, PATHS_CORNER (SS or FF),
# PATHS_LIBS (the partitions' views of that corner), PATHS_CLASSES (a file of
# lines: class, from pattern, to pattern), PATHS_OUT (TSV). A class whose ends
# match nothing is written as such, never as a pass.
source [file dirname [info script]]/sta_setup.tcl

set netlist [need paths PATHS_NETLIST]
set spef [need paths PATHS_SPEF]
set sdc [need paths PATHS_SDC]
set corner [need paths PATHS_CORNER]
set classes [need paths PATHS_CLASSES]
set out [need paths PATHS_OUT]
set extra [expr { [info exists ::env(PATHS_LIBS)] ? $::env(PATHS_LIBS) : "" }]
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
if { ![link_design sce_top] } {
  puts "FAIL paths: $netlist does not link"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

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
puts "paths $corner: $out"
