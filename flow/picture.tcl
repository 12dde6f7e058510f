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

# only the listed nets' wiring over the cells, for the record of a change
if {[info exists ::env(PICTURE_NETS)]} {
  set handle [open $::env(PICTURE_NETS)]
  set shown [split [string trim [read $handle]] "\n"]
  close $handle
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $shown && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the layers that the M7 picture hid stay hidden otherwise
  set shown_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6} {
    lappend shown_layers -display_option [list Layers/$layer true]
  }
  save_image -resolution $resolution -area $::env(PICTURE_AREA) {*}$shown_layers \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/$::env(STAGE)_nets.png
}
