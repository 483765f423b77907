proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL export: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def_file [need EXPORT_DEF]
set verilog_file [need EXPORT_VERILOG]
foreach file [concat [need EXPORT_LEFS] [list $def_file]] {
  if { ![file readable $file] } {
    puts "FAIL export: $file is missing"
    exit 1
  }
}

# LIBRARIES
set lefs [need EXPORT_LEFS]
read_lef [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef $lef
}
if { [info exists ::env(EXPORT_SPEF)] } {
  foreach lib [need EXPORT_LIBS] {
    read_liberty $lib
  }
}

# LAYOUT
if { [catch { read_def $def_file } message] } {
  puts "FAIL export: $def_file does not read: $message"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" || [llength [$block getInsts]] == 0 } {
  puts "FAIL export: $def_file holds no instances"
  exit 1
}
write_verilog $verilog_file

# ESTIMATED PARASITICS
if { [info exists ::env(EXPORT_SPEF)] } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Clock nets as the flow plans them, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
puts "exported [llength [$block getInsts]] instances of [$block getName] from $def_file"
