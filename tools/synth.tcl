set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# slow corner, low threshold voltage; macros last for the time unit
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIB_FILES)
read_liberty $::env(SYNTH_MACRO_LIB_FILES)
read_lef $::env(SYNTH_LEF_FILES)

# registers stay as written, for the register checks and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# the level's defines from its design file
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines $::env(SYNTH_RTL_FILES)
link_design

# clock gates that the source places stay, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "instantiated clock gates: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -stages $results/1_2_stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt

write_netlist -flat $results/1_2_yosys.v

set sdc_in [open $::env(SYNTH_SDC) r]
set sdc_out [open $results/1_2_yosys.sdc w]
puts -nonewline $sdc_out [read $sdc_in]
close $sdc_in
close $sdc_out
