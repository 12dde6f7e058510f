read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# cells, macros and pins without the grid
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/$::env(STAGE).png

# M7 alone: straps, bands and supply pins
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $resolution {*}$hidden -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $::env(REPORTS_DIR)/$::env(STAGE)_m7.png
