# LAYOUT PICTURE
# STAGE 3_place gives the placement picture, 6_final the routed one
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

set hidden {}
set options {Nets/Power Nets/Ground}
set picture place
if { $::env(STAGE) == "6_final" } {
  set picture route
} else {
  lappend options Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5
}
foreach option $options {
  lappend hidden -display_option [list $option false]
}
# Cells narrower than a few pixels are not drawn: 0.1 um a pixel keeps them
save_image -resolution 0.1 {*}$hidden $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$picture.png
