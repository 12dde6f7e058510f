source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# port budgets count from the mean clock arrival of the built trees
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set written $::env(RESULTS_DIR)/handoff_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $written

# write_sdc names the slow corner's library in set_driving_cell, which a session of the
# fast corner alone can't find, so the name is dropped and the cell found in either corner
set handle [open $written]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
file mkdir $::env(RESULTS_DIR)/views
set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle $text
close $handle
