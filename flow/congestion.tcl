source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# a trial route of the placed design, not saved
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
