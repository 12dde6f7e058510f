source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SCAN_LINK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set parasitics "6_final.spef"
} else {
  # clock wires as the tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains
set chain_file $::env(SCAN_LINK_CHAINS)
set handle [open $chain_file]
set chains [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+[01]$} $line -> index clock length]} {
    set current $index
    dict set chains $index {}
  } elseif {[regexp {^(\S+)\s+[01]$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "scan links: $name of chain $current is not in the design"
    }
    dict lappend chains $current $inst
  } else {
    utl::error FLW 961 "scan links: $chain_file is not understood at: $line"
  }
}
close $handle
if {[dict size $chains] == 0} {
  utl::error FLW 962 "scan links: no chain in $chain_file"
}

# repeaters between a pin or port and its driver, nearest first, and that driver
proc cells_behind {net} {
  set cells {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $cells [list port [$bterm getName]]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list $cells [list none ""]]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [single_input $inst] eq "NULL"} {
      return [list $cells [list pin "[$inst getName]/[[$driver getMTerm] getName]"]]
    }
    lappend cells $inst
    set net [[single_input $inst] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# links, each checked against the netlist
set links {}
dict for {index members} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 963 "scan links: chain $index has no scan ports"
  }
  set previous ""
  set position 0
  foreach inst [concat $members [list ""]] {
    if {$inst eq ""} {
      set end_net [$scan_out getNet]
      set expected "pin [$previous getName]/QN"
    } else {
      set end_net [[$inst findITerm SI] getNet]
      set expected [expr {$previous eq "" ? "port scan_in\[$index\]" : "pin [$previous getName]/QN"}]
    }
    lassign [cells_behind $end_net] cells source
    if {[join $source] ne $expected} {
      utl::error FLW 964 "scan links: chain $index, link $position reaches [join $source] where the chain file has $expected"
    }
    lappend links [dict create chain $index position $position launch $previous capture $inst cells $cells]
    set previous $inst
    incr position
  }
}

# causes
set cause_names {
  same_leaf "same leaf net"
  same_gate "different leaves under one clock gate"
  across_gates "different clock gates"
  port "to or from a port, a lockup or a memory"
}
set rows {}
foreach link $links {
  dict with link {}
  if {$launch eq "" || $capture eq "" || ![is_register $launch] || ![is_register $capture]} {
    set cause port
  } else {
    lassign [clock_group $launch] launch_group launch_leaf
    lassign [clock_group $capture] capture_group capture_leaf
    if {$launch_leaf eq $capture_leaf} {
      set cause same_leaf
    } elseif {$launch_group eq $capture_group} {
      set cause same_gate
    } else {
      set cause across_gates
    }
    dict set link launch_group $launch_group
    dict set link launch_leaf $launch_leaf
    dict set link capture_group $capture_group
    dict set link capture_leaf $capture_leaf
    lassign [center $launch] x1 y1
    lassign [center $capture] x2 y2
    dict set link distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
    dict set link master [[$launch getMaster] getName]
  }
  set holds [lmap cell $cells {expr {[is_hold_cell $cell] ? $cell : [continue]}}]
  dict set link cause $cause
  dict set link holds $holds
  dict set link others [expr {[llength $cells] - [llength $holds]}]
  lappend rows $link
}

# Where the order leaves a leaf or a gate's group, the chain may come back to it
# later. Such a link was not needed for that leaf or group.
set rows_by_chain [dict create]
foreach row $rows {
  dict lappend rows_by_chain [dict get $row chain] $row
}
set rows {}
dict for {index chain_rows} $rows_by_chain {
  set later_leaves [dict create]
  set later_groups [dict create]
  set marked {}
  foreach row [lreverse $chain_rows] {
    dict set row leaf_again [expr {[dict exists $row launch_leaf] && [dict exists $later_leaves [dict get $row launch_leaf]]}]
    dict set row group_again [expr {[dict exists $row launch_group] && [dict exists $later_groups [dict get $row launch_group]]}]
    if {[dict exists $row capture_leaf]} {
      dict set later_leaves [dict get $row capture_leaf] 1
      dict set later_groups [dict get $row capture_group] 1
    }
    lappend marked $row
  }
  lappend rows {*}[lreverse $marked]
}

# hold paths at the fast corner, with and without derates
foreach row $rows {
  set key "[dict get $row chain] [dict get $row position]"
  if {[dict get $row cause] ne "port"} {
    set derated($key) [hold_path [[dict get $row launch] getName] [[dict get $row capture] getName] \
      "[[dict get $row capture] getName]/SI"]
  }
}
unset_timing_derate
foreach row $rows {
  set key "[dict get $row chain] [dict get $row position]"
  if {[dict get $row cause] ne "port"} {
    set nominal($key) [hold_path [[dict get $row launch] getName] [[dict get $row capture] getName] \
      "[[dict get $row capture] getName]/SI"]
  }
}

# branches below the parting point, as in the clock branch report
set timed {}
set untimed 0
foreach row $rows {
  set key "[dict get $row chain] [dict get $row position]"
  if {[dict get $row cause] eq "port"} {
    continue
  }
  if {$derated($key) eq {} || $nominal($key) eq {}} {
    incr untimed
    continue
  }
  lassign $derated($key) early late crpr hold_delay slack clock_to_q other
  lassign $nominal($key) nominal_launch nominal_capture
  set index [parting_index $early $late]
  if {$index < 0 || [parting_index $nominal_launch $nominal_capture] != $index} {
    utl::error FLW 965 "scan links: the clock paths of link $key share no point"
  }
  set early_part [lindex $early $index 1]
  set late_part [lindex $late $index 1]
  set launch_branch [expr {[lindex $nominal_launch end 1] - [lindex $nominal_launch $index 1]}]
  set capture_branch [expr {[lindex $nominal_capture end 1] - [lindex $nominal_capture $index 1]}]
  set derate [expr {([lindex $late end 1] - $late_part) - ([lindex $early end 1] - $early_part) - ($capture_branch - $launch_branch)}]
  set skew [expr {([lindex $late end 1] - $late_part) - ([lindex $early end 1] - $early_part)}]
  foreach field {launch_branch capture_branch derate skew hold_delay slack clock_to_q other} {
    dict set row $field [set $field]
  }
  dict set row level $index
  lappend timed $row
}

proc mean {values} {
  expr {[llength $values] == 0 ? 0.0 : [tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc column {rows field} {
  lmap row $rows {dict get $row $field}
}

proc hold_count {rows} {
  llength [lsort -unique [concat {*}[column $rows holds]]]
}

proc with_holds {rows} {
  lmap row $rows {expr {[llength [dict get $row holds]] > 0 ? $row : [continue]}}
}

proc without_holds {rows} {
  lmap row $rows {expr {[llength [dict get $row holds]] == 0 ? $row : [continue]}}
}

set out [open $::env(SCAN_LINK_REPORT) w]
set all_holds [hold_count $rows]
puts $out "scan links of $chain_file in $stage.odb, fast corner, $parasitics"
puts $out [format "%d chains, %d links, %d hold cells (named hold*) on them, %d repeaters of other names" \
  [dict size $chains] [llength $rows] $all_holds [tcl::mathop::+ 0 {*}[column $rows others]]]

# hold cells on the links against the flow's own hold classes
set class_count [dict create]
foreach hold [lsort -unique [concat {*}[column $rows holds]]] {
  dict incr class_count [lindex [hold_class $hold] 0]
}
set class_counts {}
dict for {class count} $class_count {
  lappend class_counts "[dict get $hold_class_names $class] $count"
}
puts $out "hold classes of these cells: [join $class_counts {, }]"
set class_total 0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst] && [lindex [hold_class $inst] 0] in {scan_within scan_across}} {
    incr class_total
  }
}
puts $out "hold cells in the two scan link classes of the whole block: $class_total"
if {$untimed > 0} {
  puts $out "links between registers without a hold path at the fast corner: $untimed"
}

# by cause
puts $out "\nlinks by cause and the cells on them"
puts $out [format "%-42s %7s %9s %11s %11s %8s" cause links "no cells" "other only" "hold cells" holds]
foreach {cause label} $cause_names {
  set group [lmap row $rows {expr {[dict get $row cause] eq $cause ? $row : [continue]}}]
  set bare [llength [lmap row $group {expr {[llength [dict get $row cells]] == 0 ? 1 : [continue]}}]]
  set other_only [llength [lmap row $group {expr {[dict get $row others] > 0 && [llength [dict get $row holds]] == 0 ? 1 : [continue]}}]]
  puts $out [format "%-42s %7d %9d %11d %11d %8d" $label [llength $group] $bare $other_only \
    [llength [with_holds $group]] [hold_count $group]]
}

puts $out "\nlinks between registers by cause, means in ps; branches below the parting point without derate"
puts $out "(launch early, capture late), skew the derated clock term below it, rest the data path less clock to output and hold cells"
set fields {launch_branch capture_branch derate skew clock_to_q other hold_delay slack distance}
puts $out [format "%-42s %-6s %6s %6s %8s %8s %7s %7s %7s %7s %7s %7s %8s" cause cells links holds \
  launch capture derate skew "clk-q" rest "hold ps" slack "dist um"]
foreach {cause label} $cause_names {
  if {$cause eq "port"} {
    continue
  }
  set group [lmap row $timed {expr {[dict get $row cause] eq $cause ? $row : [continue]}}]
  foreach part {with without} {
    set subset [${part}_holds $group]
    if {[llength $subset] == 0} {
      continue
    }
    puts $out [format "%-42s %-6s %6d %6d %s" $label $part [llength $subset] [hold_count $subset] \
      [join [lmap field $fields {format %7.1f [mean [column $subset $field]]}] " "]]
  }
}

# launching flops
puts $out "\nlaunching flop cells, links between registers, means in ps"
puts $out [format "%-24s %7s %7s %7s %12s %12s %10s %10s" master links "w/ hold" holds "clk-q hold" "clk-q none" "dist hold" "dist none"]
set by_master [dict create]
foreach row $timed {
  dict lappend by_master [dict get $row master] $row
}
foreach master [lsort [dict keys $by_master]] {
  set group [dict get $by_master $master]
  set held [with_holds $group]
  set bare [without_holds $group]
  puts $out [format "%-24s %7d %7d %7d %12.1f %12.1f %10.1f %10.1f" $master [llength $group] [llength $held] \
    [hold_count $held] [mean [column $held clock_to_q]] [mean [column $bare clock_to_q]] \
    [mean [column $held distance]] [mean [column $bare distance]]]
}

# what the order adds
puts $out "\nlinks that leave a leaf or a gate's group to which the same chain comes back later"
puts $out [format "%-42s %7s %7s %13s %13s %14s %14s" cause links holds "leaf again" "holds there" "group again" "holds there"]
foreach {cause label} $cause_names {
  if {$cause eq "port"} {
    continue
  }
  set group [lmap row $rows {expr {[dict get $row cause] eq $cause ? $row : [continue]}}]
  set leaf_again [lmap row $group {expr {[dict get $row leaf_again] ? $row : [continue]}}]
  set group_again [lmap row $group {expr {[dict get $row group_again] ? $row : [continue]}}]
  puts $out [format "%-42s %7d %7d %13d %13d %14d %14d" $label [llength $group] [hold_count $group] \
    [llength $leaf_again] [hold_count $leaf_again] [llength $group_again] [hold_count $group_again]]
}

# leaf and gate changes against the fewest that each chain's own leaves and groups allow
set leaf_changes 0
set leaf_floor 0
set group_changes 0
set group_floor 0
dict for {index chain_rows} $rows_by_chain {
  set leaves {}
  set groups {}
  foreach row $chain_rows {
    if {[dict get $row cause] eq "port"} {
      continue
    }
    lappend leaves [dict get $row launch_leaf] [dict get $row capture_leaf]
    lappend groups [dict get $row launch_group] [dict get $row capture_group]
    if {[dict get $row launch_leaf] ne [dict get $row capture_leaf]} {
      incr leaf_changes
    }
    if {[dict get $row launch_group] ne [dict get $row capture_group]} {
      incr group_changes
    }
  }
  incr leaf_floor [expr {[llength [lsort -unique $leaves]] - 1}]
  incr group_floor [expr {[llength [lsort -unique $groups]] - 1}]
}
puts $out [format "leaf changes %d (at least %d for the chains' own leaves), gate changes %d (at least %d)" \
  $leaf_changes $leaf_floor $group_changes $group_floor]

# links with hold cells by the level where their clocks part (0 the clock port)
puts $out "\nlinks with hold cells by the tree level where launch and capture clocks part, means in ps"
puts $out [format "%5s %7s %7s %8s %8s %8s %8s" level links holds launch capture derate "clk-q"]
set by_level [dict create]
foreach row [with_holds $timed] {
  dict lappend by_level [dict get $row level] $row
}
foreach level [lsort -integer [dict keys $by_level]] {
  set group [dict get $by_level $level]
  puts $out [format "%5d %7d %7d %8.1f %8.1f %8.2f %8.1f" $level [llength $group] [hold_count $group] \
    [mean [column $group launch_branch]] [mean [column $group capture_branch]] [mean [column $group derate]] \
    [mean [column $group clock_to_q]]]
}

# chain ends
puts $out "\nchain ends with hold cells"
foreach row $rows {
  if {[dict get $row cause] eq "port" && [llength [dict get $row holds]] > 0} {
    set from [expr {[dict get $row launch] eq "" ? "scan_in\[[dict get $row chain]\]" : [plain [[dict get $row launch] getName]]}]
    set to [expr {[dict get $row capture] eq "" ? "scan_out\[[dict get $row chain]\]" : [plain [[dict get $row capture] getName]]}]
    puts $out "  chain [dict get $row chain]: $from to $to, [llength [dict get $row holds]] hold cells"
  }
}
close $out
