set level [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set sources {}
for {set i 3} {$i < [llength $argv]} {incr i} {
  if {[lindex $argv $i] eq "-blackbox"} {
    incr i
    lappend boxes [lindex $argv $i]
  } else {
    lappend sources [lindex $argv $i]
  }
}

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF); the
# SRAM views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts $::env(SYNTH_VT)
foreach vt $vts {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
# The clock gate wrapper names the RVT gate, whatever Vt the flops take.
if {"RVT" ni $vts} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]

# CELLS
# The first Vt gives every flop. Scan flops go in after the floorplan, and DFFHQx4
# has no scan twin. Clock gating is off, so the only clock gates are those of the RTL.
set tags {LVT L RVT R SLVT SL}
set flop_tag [dict get $tags [lindex $vts 0]]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
foreach vt $vts {
  set tag [dict get $tags $vt]
  if {$tag ne $flop_tag} {
    lappend barred DFFHQN*_ASAP7_75t_$tag
  }
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$flop_tag H] -low [list TIELOx1_ASAP7_75t_$flop_tag L]

# DESIGN
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $level {*}$options $sources

# Registers keep their names and polarity, and those that are constant or equal from
# reset on stay: the late parity change needs the spare status flop and every bit of
# the key read registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, not from the clock pin,
# so the estimate of the tree is replaced by a latency of 0 at every register.
set_clock_latency 0 [all_clocks]

# An always-open gate would else be dropped.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  set stages [list -stages $out/stages]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# RESULTS
file mkdir $out
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
}
set share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
set summary [format "%s cells %d flops %d clock_gates %d macros %d slvt %d slvt_pct %.1f" \
  $level {*}[dict values [dict remove $counts slvt]] [dict get $counts slvt] $share]
set file [open $out/counts.txt w]
puts $file $summary
close $file
puts $summary
