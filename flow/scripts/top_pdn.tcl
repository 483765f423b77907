# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the mesh over the whole die, fed from the flip-chip bumps on
# M9. Their pitch follows from the lanes' current density and the bump pitch
# (see the floorplan document), since at 25 and 20 um the mesh alone dropped
# about 10 mV between bumps. M7 straps land on the partitions' M6 pins and
# reach down into the strip, whose rails climb to them through sparse M5 and M6 straps, so that the strip
# keeps most of its M4 and M6 tracks for the buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 6.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION LANDING
# The top's M7 straps cross each partition's M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sce_lane sce_mac} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
