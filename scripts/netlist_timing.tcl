set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts $::env(SYNTH_VT)
if {"RVT" ni $vts} {
  lappend vts RVT
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
if {[info exists ::env(BOX_LIBS)]} {
  foreach view $::env(BOX_LIBS) {
    read_liberty $view
  }
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc

# No placement: wires count by fanout alone
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
