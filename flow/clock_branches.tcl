source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]

# hold cells of the class asked for, by default register to register without logic
foreach {class label} $hold_class_names {
  set cells($class) {}
}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lassign [hold_class $inst] class source load_pins
    lappend cells($class) [list $inst $source $load_pins]
  }
}
set largest register
if {[info exists ::env(CLOCK_BRANCH_CLASS)]} {
  set largest $::env(CLOCK_BRANCH_CLASS)
}
if {$largest ni {register scan_within scan_across}} {
  utl::error FLW 950 "clock branches: the class '$largest' has no launch register"
}

# launch and capture pairs, with the hold cells on each
set pairs [dict create]
foreach cell $cells($largest) {
  lassign $cell inst source load_pins
  set launch [[$source getInst] getName]
  foreach pin $load_pins {
    set capture [[$pin getInst] getName]
    dict lappend pairs [list $launch $capture "$capture/[[$pin getMTerm] getName]"] [$inst getName]
  }
}

# hold paths with and without derates
set untimed {}
dict for {key hold_names} $pairs {
  lassign $key launch capture end_pin
  set derated($key) [hold_path $launch $capture $end_pin]
  if {$derated($key) eq {}} {
    lappend untimed $key
  }
}
unset_timing_derate
dict for {key hold_names} $pairs {
  if {$key ni $untimed} {
    lassign $key launch capture end_pin
    set nominal($key) [hold_path $launch $capture $end_pin]
  }
}

# branches of each pair, in ps
# The derate paid is the clock term of the check below the parting point less the same term
# without derates. Early and late delays differ also without derates, because the early and
# late analyses take their own slews and parasitics, so each branch is given as the check
# times it without derates: launch early, capture late.
set rows {}
set crpr_error 0.0
foreach key [dict keys $pairs] {
  if {$key in $untimed} {
    continue
  }
  lassign $derated($key) early late crpr hold_delay slack
  lassign $nominal($key) nominal_launch nominal_capture
  set index [parting_index $early $late]
  if {$index < 0 || [parting_index $nominal_launch $nominal_capture] != $index} {
    utl::error FLW 952 "clock branches: the clock paths of [lindex $key 0] and [lindex $key 1] share no point"
  }
  lassign [lindex $early $index] parting early_part master
  set late_part [lindex $late $index 1]
  set shared [lindex $nominal_launch $index 1]
  set launch_branch [expr {[lindex $nominal_launch end 1] - $shared}]
  set capture_branch [expr {[lindex $nominal_capture end 1] - [lindex $nominal_capture $index 1]}]
  set derate [expr {([lindex $late end 1] - $late_part) - ([lindex $early end 1] - $early_part) - ($capture_branch - $launch_branch)}]
  set crpr_error [expr {max($crpr_error, abs($late_part - $early_part + $crpr))}]
  lappend rows [dict create launch [plain [lindex $key 0]] capture [plain [lindex $key 1]] parting $parting \
    master [expr {$index == 0 ? "port" : $master}] level $index shared $shared \
    launch_branch $launch_branch capture_branch $capture_branch derate $derate \
    hold_cells [dict get $pairs $key] hold_delay $hold_delay slack $slack]
}
if {[llength $rows] == 0} {
  utl::error FLW 953 "clock branches: no pair of the class [dict get $hold_class_names $largest] has a hold path"
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc column {rows field} {
  lmap row $rows {dict get $row $field}
}

proc unique_holds {rows} {
  llength [lsort -unique [concat {*}[column $rows hold_cells]]]
}

proc bins {rows field step} {
  set counts [dict create]
  foreach row $rows {
    dict incr counts [expr {int(floor([dict get $row $field] / $step))}]
  }
  lmap bin [lsort -integer [dict keys $counts]] {
    format "  %4d to %4d ps %6d" [expr {$bin * $step}] [expr {($bin + 1) * $step}] [dict get $counts $bin]
  }
}

foreach row $rows {
  dict set row difference [expr {[dict get $row capture_branch] - [dict get $row launch_branch]}]
  lappend ranked [list [dict get $row derate] $row]
}
set rows [lmap entry $ranked {lindex $entry 1}]
set ranked [lsort -real -decreasing -index 0 $ranked]
set derates [column $rows derate]

set out [open $::env(CLOCK_BRANCH_REPORT) w]
puts $out "clock branches of the class '[dict get $hold_class_names $largest]' in 6_final.odb, fast corner, 6_final.spef"
puts $out [format "%d hold cells on %d launch and capture pairs, %d timed, %d without a hold path" \
  [llength $cells($largest)] [dict size $pairs] [llength $rows] [llength $untimed]]
puts $out [format "crpr at the traced parting point within %.3f ps of the timer's; %d pairs pass no hold cell on their hold path" \
  $crpr_error [llength [lmap row $rows {expr {[dict get $row hold_delay] == 0 ? 1 : [continue]}}]]]
puts $out [format "derate paid below the parting point: %.0f ps in all, mean %.2f ps, largest %.2f ps" \
  [tcl::mathop::+ 0.0 {*}$derates] [mean $derates] [tcl::mathfunc::max {*}$derates]]
puts $out [format "latency below the parting point without derate: launch %.1f ps, capture %.1f ps, capture minus launch %.1f ps (means)" \
  [mean [column $rows launch_branch]] [mean [column $rows capture_branch]] [mean [column $rows difference]]]
puts $out [format "hold cells on these paths: %.1f ps mean delay; hold slack %.1f ps mean, %.1f ps least" \
  [mean [column $rows hold_delay]] [mean [column $rows slack]] [tcl::mathfunc::min {*}[column $rows slack]]]

# by tree level
set by_level [dict create]
foreach row $rows {
  dict lappend by_level [dict get $row level] $row
}
puts $out "\nparting point by tree level (0 the clock port, 1 the root buffer), means in ps"
puts $out [format "%5s %6s %6s %6s %8s %8s %8s %8s  %s" level pairs holds cells shared launch capture derate "parting cells"]
foreach level [lsort -integer [dict keys $by_level]] {
  set group [dict get $by_level $level]
  set parting_cells [lsort -unique [column $group parting]]
  puts $out [format "%5d %6d %6d %6d %8.1f %8.1f %8.1f %8.2f  %s" $level [llength $group] [unique_holds $group] \
    [llength $parting_cells] [mean [column $group shared]] [mean [column $group launch_branch]] \
    [mean [column $group capture_branch]] [mean [column $group derate]] \
    [join [lrange $parting_cells 0 2] " "][expr {[llength $parting_cells] > 3 ? " ..." : ""}]]
}

# by parting cell
set by_cell [dict create]
foreach row $rows {
  dict lappend by_cell [dict get $row parting] $row
}
set cell_ranks [lsort -integer -decreasing -index 1 [lmap {cell group} $by_cell {list $cell [llength $group]}]]
puts $out "\nparting cells with the most pairs ([dict size $by_cell] cells), means in ps"
puts $out [format "%-36s %-20s %5s %6s %6s %8s %8s %8s %8s" cell master level pairs holds launch capture derate "sum"]
foreach entry [lrange $cell_ranks 0 9] {
  set group [dict get $by_cell [lindex $entry 0]]
  set first [lindex $group 0]
  puts $out [format "%-36s %-20s %5d %6d %6d %8.1f %8.1f %8.2f %8.0f" [lindex $entry 0] [dict get $first master] \
    [dict get $first level] [llength $group] [unique_holds $group] [mean [column $group launch_branch]] \
    [mean [column $group capture_branch]] [mean [column $group derate]] [tcl::mathop::+ 0.0 {*}[column $group derate]]]
}

# by unit
set by_unit [dict create]
foreach row $rows {
  dict lappend by_unit "[lindex [split [dict get $row launch] .] 0] [lindex [split [dict get $row capture] .] 0]" $row
}
set unit_ranks [lsort -integer -decreasing -index 1 [lmap {units group} $by_unit {list $units [llength $group]}]]
puts $out "\npairs by unit, means in ps"
puts $out [format "%-20s %-20s %6s %6s %8s %8s %8s" launch capture pairs holds launch capture derate]
foreach entry $unit_ranks {
  set group [dict get $by_unit [lindex $entry 0]]
  puts $out [format "%-20s %-20s %6d %6d %8.1f %8.1f %8.2f" {*}[lindex $entry 0] [llength $group] [unique_holds $group] \
    [mean [column $group launch_branch]] [mean [column $group capture_branch]] [mean [column $group derate]]]
}

# distributions
puts $out "\nlatency of the launch branch below the parting point, early without derate (pairs)"
puts $out [join [bins $rows launch_branch 20] "\n"]
puts $out "\nlatency of the capture branch below the parting point, late without derate (pairs)"
puts $out [join [bins $rows capture_branch 20] "\n"]
puts $out "\ncapture minus launch branch (pairs)"
puts $out [join [bins $rows difference 10] "\n"]
puts $out "\nderate paid below the parting point (pairs)"
puts $out [join [bins $rows derate 2] "\n"]

# worst pairs
puts $out "\nten pairs that pay the most derate (ps)"
puts $out [format "%-46s %-46s %-28s %5s %7s %7s %7s %7s %6s %7s %7s" launch capture "parting cell" level shared \
  launch capture derate holds "hold ps" slack]
foreach entry [lrange $ranked 0 9] {
  set row [lindex $entry 1]
  puts $out [format "%-46s %-46s %-28s %5d %7.1f %7.1f %7.1f %7.2f %6d %7.1f %7.1f" [dict get $row launch] \
    [dict get $row capture] [dict get $row parting] [dict get $row level] [dict get $row shared] \
    [dict get $row launch_branch] [dict get $row capture_branch] [dict get $row derate] \
    [llength [dict get $row hold_cells]] [dict get $row hold_delay] [dict get $row slack]]
}

if {[llength $untimed] > 0} {
  puts $out "\npairs without a hold path at the fast corner"
  foreach key $untimed {
    puts $out "  [plain [lindex $key 0]] to [plain [lindex $key 2]]"
  }
}
close $out
