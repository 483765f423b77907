# PLACEMENT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

set hidden {}
foreach option {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
# Cells narrower than a few pixels are not drawn: 0.1 um a pixel keeps them
save_image -resolution 0.1 {*}$hidden $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_place.png
