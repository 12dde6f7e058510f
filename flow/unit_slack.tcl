# worst setup slack at the slow corner of the core clock's endpoints in each unit, from
# which the spare cells' reach is derived
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set endpoints $::env(REPORTS_DIR)/unit_slack_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -format end > $endpoints

set handle [open $endpoints]
set group ""
set worst [dict create]
set count [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {group (\S+)$} $line -> group]} {
    continue
  }
  if {$group ne "core_clk" || ![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
    continue
  }
  set unit [lindex [split $endpoint .] 0]
  if {$unit eq $endpoint} {
    set unit ports
  }
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
close $handle

set out [open $::env(REPORTS_DIR)/unit_slack.txt w]
puts $out [format "%-16s %10s %12s" unit endpoints "worst (ps)"]
foreach entry [lsort -real -index 1 [lmap {unit slack} $worst {list $unit $slack}]] {
  lassign $entry unit slack
  puts $out [format "%-16s %10d %12.1f" $unit [dict get $count $unit] $slack]
}
close $out
