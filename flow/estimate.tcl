source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [dict create]

proc figure {name value} {
  if {[catch {expr {abs($value) < 1e20}} finite] || !$finite} {
    utl::error FLW 960 "estimate: $name has no finite value ($value)"
  }
  dict set ::figures $name $value
}

# hold cells by class
foreach {class label} $hold_class_names {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set class [lindex [hold_class $inst] 0]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach {class label} $hold_class_names {
  figure hold_cells_$class $count($class)
  figure hold_area_${class}_um2 [format %.1f $area($class)]
}
figure hold_cells_all [tcl::mathop::+ {*}[lmap {class label} $hold_class_names {set count($class)}]]
figure hold_area_all_um2 [format %.1f [tcl::mathop::+ {*}[lmap {class label} $hold_class_names {set area($class)}]]]

# functional mode
# The mode's own constraints, read as after the tree, so the port budgets count from
# the mean arrival of the built clocks. Loads are set before the estimate, since a
# later set_load is timed wrongly until parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mode_slack {mode} {
  foreach {corner scene} {SS slow FF fast} {
    figure hold_slack_${mode}_${corner}_ns [format %.4f [expr {[worst_slack -min -scene $scene] / 1000.0}]]
  }
  figure setup_slack_${mode}_SS_ns [format %.4f [expr {[worst_slack -max -scene slow] / 1000.0}]]
}
mode_slack func

# power by group at SS, as sign-off's split
set groups {clock_buffers clock_gates register logic hold memory spare}
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
    dict set clock_drivers [[[$net getFirstOutput] getInst] getName] 1
  }
}

proc group_power {} {
  global groups clock_drivers
  foreach group $groups {
    dict set result power $group 0.0
    dict set result cells $group 0
  }
  foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set group memory
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      continue
    } elseif {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      set group spare
    } elseif {[is_hold_cell $inst]} {
      set group hold
    } elseif {[string match ICG* [$master getName]]} {
      set group clock_gates
    } elseif {[is_register $inst]} {
      set group register
    } elseif {[dict exists $clock_drivers [$inst getName]]} {
      set group clock_buffers
    } else {
      set group logic
    }
    dict set result power $group [expr {[dict get $result power $group] + [lindex [sta::instance_power $sta_inst slow] 3] * 1e3}]
    dict set result cells $group [expr {[dict get $result cells $group] + 1}]
  }
  return $result
}

# workload activity, replayed at the ports on this netlist
source $::env(ESTIMATE_ACTIVITY_TCL)

set replay [group_power]
figure clock_power_replay_mw [format %.3f [expr {[dict get $replay power clock_buffers] + [dict get $replay power clock_gates]}]]

# clock gates at the workload's rates
# The replay drives the memories' outputs at random, since their views have no function,
# so the lookups and the handshakes that follow stray from the workload's. Each gated
# clock therefore takes the rate at which its gate passed edges in the simulated RTL.
set measured [dict create]
set table [open $::env(WORKLOAD_GATES)]
if {[gets $table] ne "instance\tclock_rises\tgated_rises"} {
  utl::error FLW 961 "estimate: $::env(WORKLOAD_GATES) does not start with the header instance clock_rises gated_rises"
}
while {[gets $table line] >= 0} {
  if {![regexp {^(\S+)\t([0-9]+)\t([0-9]+)$} $line -> name clock_rises gated_rises] || $clock_rises == 0} {
    utl::error FLW 962 "estimate: line not understood in $::env(WORKLOAD_GATES): $line"
  }
  dict set measured $name [expr {double($gated_rises) / $clock_rises}]
}
close $table

# nets of a gated clock, down through buffers and inverters
proc gated_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
        lappend found [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

set gates {}
set replay_rates {}
set workload_rates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $measured $name]} {
    utl::error FLW 963 "estimate: clock gate $name has no rate in $::env(WORKLOAD_GATES)"
  }
  set rate [dict get $measured $name]
  set clock_pin [get_pins [$inst getName]/CLK]
  set clock [get_property $clock_pin clocks]
  if {[llength $clock] != 1} {
    utl::error FLW 964 "estimate: clock gate $name is not on one clock"
  }
  set gated_pin [get_pins [$inst getName]/GCLK]
  lappend replay_rates [expr {[lindex [get_property $gated_pin activity] 0] / [lindex [get_property $clock_pin activity] 0]}]
  lappend workload_rates $rate
  set pins {}
  foreach net [gated_nets [[output_of $inst] getNet]] {
    lappend pins {*}[get_pins -of_objects [get_nets [$net getName]]]
  }
  set_power_activity -pins $pins -clock [get_name $clock] -activity [expr {2.0 * $rate}] -duty [expr {0.5 * $rate}]
  lappend gates $name
}
if {[llength $gates] != [dict size $measured]} {
  utl::error FLW 965 "estimate: [dict size $measured] clock gates in $::env(WORKLOAD_GATES), [llength $gates] in the layout"
}
figure clock_gates [llength $gates]
figure gate_rate_workload_mean [format %.4f [expr {[tcl::mathop::+ {*}$workload_rates] / [llength $gates]}]]
figure gate_rate_replay_mean [format %.4f [expr {[tcl::mathop::+ {*}$replay_rates] / [llength $gates]}]]

# memory estimates that sign-off adds to the memories' own power
set memory_estimate 0.0
set limits [open $::env(ESTIMATE_LIMITS)]
set section ""
set listed 0
while {[gets $limits line] >= 0} {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name milliwatts]} {
    set macro($name) $milliwatts
    incr listed
  }
}
close $limits
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![info exists macro($master)]} {
      utl::error FLW 966 "estimate: no power estimate for $master in $::env(ESTIMATE_LIMITS)"
    }
    set memory_estimate [expr {$memory_estimate + $macro($master)}]
  }
}

set split [group_power]
foreach group $groups {
  set power($group) [dict get $split power $group]
  figure cells_$group [dict get $split cells $group]
  figure power_${group}_mw [format %.3f $power($group)]
}
figure clock_power_mw [format %.3f [expr {$power(clock_buffers) + $power(clock_gates)}]]
figure memory_estimate_mw [format %.3f $memory_estimate]
figure power_mw [format %.3f [expr {[tcl::mathop::+ {*}[lmap group $groups {set power($group)}]] + $memory_estimate}]]

# shift mode
# The first new mode takes the place of the functional one, constraints and all.
set_mode shift
read_sdc $::env(ESTIMATE_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
mode_slack shift

# report
set names {}
foreach {class label} $hold_class_names {
  lappend names hold_cells_$class hold_area_${class}_um2
}
lappend names hold_cells_all hold_area_all_um2
foreach mode {func shift} {
  lappend names hold_slack_${mode}_FF_ns hold_slack_${mode}_SS_ns setup_slack_${mode}_SS_ns
}
lappend names clock_gates gate_rate_workload_mean gate_rate_replay_mean clock_power_replay_mw
foreach group $groups {
  lappend names cells_$group power_${group}_mw
}
lappend names clock_power_mw memory_estimate_mw power_mw
foreach name $names {
  if {![dict exists $figures $name]} {
    utl::error FLW 967 "estimate: no figure $name"
  }
}

set out [open $::env(ESTIMATE_REPORT) w]
puts $out "database 4_cts.odb"
puts $out "parasitics placement"
puts $out "activity [file tail $::env(WORKLOAD_VCD)] replayed at the ports, gated clocks at [file tail $::env(WORKLOAD_GATES)]"
foreach name $names {
  puts $out "$name [dict get $figures $name]"
}
close $out
