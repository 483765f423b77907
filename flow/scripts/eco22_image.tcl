# PICTURE OF THE CHANGE
# The changed top with only the nets that the change routed, over its cells,
# in the region between the register file and the groups of spares used
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO22_CHANGED_DEF)

set hidden {}
foreach option {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
save_image -area $::env(ECO22_IMAGE_AREA) -resolution 0.08 {*}$hidden $::env(ECO22_IMAGE)
