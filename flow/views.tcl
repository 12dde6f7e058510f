source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# The model would count the driving cell of the clock port into every arc,
# which hides hold at the chip top, so the views are timed without drivers.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc r]
set sdc_out [open $::env(RESULTS_DIR)/views_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(RESULTS_DIR)/views_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics of the routed block
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
