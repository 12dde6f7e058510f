source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
if {$stage ni {4_cts 6_final}} {
  utl::error FLW 970 "clock tree report: STAGE is $stage, not 4_cts or 6_final"
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set parasitics "6_final.spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# arrival at a clock pin midway between early and late, rising edge
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 971 "clock tree report: no rising clock arrives at [get_full_name $pin] at $scene"
  }
  expr {($early + $late) / 2}
}

# wire length of the clock nets: routed, or from a trial global route that is not saved
set clock_net_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_net_names [$net getName]
  }
}
if {$stage eq "6_final"} {
  set route detailed
  set length_source "detailed routes"
} else {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  set route global
  set length_source "a trial global route of the placed stage, one gcell added per wire"
}
# The per-net lines go to a file, since the log holds only the first thousand of one message.
set wire_file $::env(REPORTS_DIR)/clock_tree_${stage}_wires.txt
report_wire_length -net $clock_net_names -${route}_route -file $wire_file
set length_of [dict create]
set wires [open $wire_file]
gets $wires
while {[gets $wires line] >= 0} {
  if {![regexp {^\S+: (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
    utl::error FLW 976 "clock tree report: line not understood in $wire_file: $line"
  }
  dict set length_of [plain $name] $length
}
close $wires

proc net_length {net} {
  global length_of
  set key [plain [$net getName]]
  if {![dict exists $length_of $key]} {
    utl::error FLW 972 "clock tree report: no wire length for net $key"
  }
  dict get $length_of $key
}

# tree of each clock from its port: buffers, inverters and gates passed, with the
# sinks at the end of each branch
set out [open $::env(CLOCK_TREE_REPORT) w]
puts $out "clock trees of $stage.odb, $parasitics; insertion delay is the rising arrival midway between early and late, derates as in the constraints"
puts $out "wire length from $length_source"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set root [[$block findBTerm [get_full_name $port]] getNet]

  set buffers [dict create]
  set taps [dict create]
  set gates 0
  set wire 0.0
  set tap_wire 0.0
  set registers {}
  set memories {}
  set queue [list [list $root 0 0]]
  while {$queue ne ""} {
    lassign [lindex $queue 0] net level tap
    set queue [lrange $queue 1 end]
    if {$tap} {
      set tap_wire [expr {$tap_wire + [net_length $net]}]
    } else {
      set wire [expr {$wire + [net_length $net]}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [output_of $inst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock]} {
        lappend memories [list $pin_name $level]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}] $tap]
        }
      } elseif {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set memory_tap [expr {$tap || [string match macro_clock_buffer_* [$inst getName]]}]
        if {$memory_tap} {
          dict incr taps $master
        } else {
          dict incr buffers $master
        }
        lappend queue [list [$output getNet] [expr {$level + 1}] $memory_tap]
      } elseif {[is_register $inst]} {
        lappend registers [list $pin_name $level]
      } else {
        utl::error FLW 973 "clock tree report: $pin_name on $name is neither a register, a memory, a buffer nor a gate"
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 974 "clock tree report: $name reaches no register"
  }

  puts $out "\nclock $name from port [get_full_name $port]"
  foreach {label sinks} [list registers $registers "memory clock pins" $memories] {
    if {[llength $sinks] == 0} {
      continue
    }
    set levels [lmap sink $sinks {lindex $sink 1}]
    puts $out [format "  %-18s %6d sinks, levels %d to %d" $label [llength $sinks] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    foreach {corner scene} {SS slow FF fast} {
      set delays [lmap sink $sinks {clock_arrival [get_pins [lindex $sink 0]] $scene}]
      set least [tcl::mathfunc::min {*}$delays]
      set most [tcl::mathfunc::max {*}$delays]
      puts $out [format "  %-18s %s insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" "" $corner \
        $least $most [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [expr {$most - $least}]]
    }
  }
  foreach {corner scene} {SS slow FF fast} {
    with_output_to_variable text {report_clock_skew -hold -clocks $name -scenes $scene -digits 1}
    if {![regexp {(-?[0-9.]+) hold skew} $text -> skew]} {
      utl::error FLW 975 "clock tree report: no hold skew of $name at $scene"
    }
    puts $out [format "  %-18s %s skew on timed paths at hold checks, memories included, with uncertainty and CRPR: %.1f ps" "" $corner $skew]
  }
  puts $out [format "  %-18s %d buffers and inverters: %s" tree [tcl::mathop::+ 0 {*}[dict values $buffers]] \
    [join [lmap {master count} [lsort -stride 2 $buffers] {format "%d %s" $count $master}] ", "]]
  puts $out [format "  %-18s %d clock gates" "" $gates]
  puts $out [format "  %-18s %.1f um of wire" "" $wire]
  if {[dict size $taps] > 0} {
    puts $out [format "  %-18s %d buffers: %s, %.1f um of wire" "memory taps" [tcl::mathop::+ 0 {*}[dict values $taps]] \
      [join [lmap {master count} [lsort -stride 2 $taps] {format "%d %s" $count $master}] ", "] $tap_wire]
  }
}
close $out
