# the spliced DEF as the change's filled database, for the final report and the GDS
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_spliced.def
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
