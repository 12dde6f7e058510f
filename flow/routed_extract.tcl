# Parasitics of a routed DEF as sign-off extracts them: the kit's technology and cell LEFs,
# the kit's via resistances and its one set of extraction rules. The router's own
# extraction of the database read 5% more capacitance on clock leaves of route-33.
set kit $::env(ROUTED_KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL SRAM} {
  read_lef $kit/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x256.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(ROUTED_DEF)

# via resistances from the kit's RC settings, in kilohms there
set handle [open $kit/setRC.tcl]
set vias 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 970 "routed stage: the kit's via layer $layer is not in its technology LEF"
    }
    $tech_layer setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  utl::error FLW 971 "routed stage: no via resistance found in $kit/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
