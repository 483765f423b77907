source $::env(FLOW_ROOT)/scripts/top_pdn.tcl

# CLOCK ROOT STRAPS
# The clock's root buffers sit in the strip under the array, where the worst
# drop of the top was. Extra M5 and M6 straps go halfway between the regular
# ones there: TOP_ROOT_STRAPS gives the first M5 offset and count, then the
# first M6 offset and count, at the regular pitch.
lassign $::env(TOP_ROOT_STRAPS) m5_offset m5_count m6_offset m6_count
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
  -offset $m5_offset -number_of_straps $m5_count
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
  -offset $m6_offset -number_of_straps $m6_count
