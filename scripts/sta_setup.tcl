proc need { check name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL $check: $name is not set"
    exit 1
  }
  return $::env($name)
}

# The SRAM macros have a typical view only, which stands in at every corner
proc read_kit_libraries { corner } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_64x256.lib
}
