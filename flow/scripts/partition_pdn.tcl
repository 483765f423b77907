# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, where the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps the straps off the SRAMs' pin edges, where a strap half
# over the macro gets no via to its supply stripes
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM SUPPLY
# The macros' supply pins are M4 stripes across the whole macro. The core's M5
# straps run over the macros and drop vias onto them.
define_pdn_grid -name srams -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
