source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated as M5, on which the tree is routed, instead of the
# platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# clock roots
set root_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set root_name [[[$block findBTerm [get_full_name $port]] getNet] getName]
    lappend root_nets $root_name
    set clock_of($root_name) [get_name $clock]
  }
}

# Memory clock pins come off their root nets while the tree is built. Left on,
# they get a separate macro tree that clocks them long before the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $root_nets} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins held off the tree: [llength $macro_clock_pins]"

# register trees
# No non-default rule on the clock nets: a rule written for the seven-layer stack
# names no M8 or M9, and the kit's technology LEF, which reads the layout at
# sign-off, then refuses the DEF.
# Leaves take up to 64 sinks within 70 um. A delay-line slice (32 flops, 40 um across
# on average when placed) then fits a leaf with room, and the placed trees read less
# power than at the defaults (spec, section Clock trees and hold).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The tree builder balances each clock gate's branch with chains of BUFx4 in the compact,
# and the gated branch of the host egress output registers, 298 port registers, came out
# 16 to 37 ps after the mean. Without BUFx4 it balances with larger buffers.
if {$::env(LEVEL) ne "esw"} {
  set clock_buffers [lrange $clock_buffers 1 end]
}
log_cmd clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 64 -sink_clustering_max_diameter 70 -repair_clock_nets -apply_ndr none
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets of the ungated part of a tree, below its root
proc tree_nets {root_net} {
  set found {}
  set nets [list $root_net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set buffer [string match BUF* [[$inst getMaster] getName]]
      if {[$iterm isInputSignal] && $buffer && ![string match macro_clock_* [$inst getName]] && ![string match delay_group_clock_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend found $output
        lappend nets $output
      }
    }
  }
  return $found
}

# clock and arrival midway between early and late
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    utl::error FLW 912 "no clock arrives at $pin"
  }
  list $clock [expr {($early + $late) / 2}]
}

# The delay line gates each stage by group of bits. The six gates of a group come off
# their leaves onto a buffer of the group's own, so that a stage and the next part at
# their gates. Apart, they parted two or three levels up and paid the derate of 80 to
# 120 ps of separate branches in hold cells.
set group_gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_delay_line\.delay_stage\[\d\]\.slice\[(\d+)\]\.u_gate\.u_cell$} $name -> group]} {
    dict lappend group_gates $group $inst
  }
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin] 1]}]
  }
  expr {$sum / [llength $pins]}
}

# Below each of these gates the tree builder puts one or two levels of buffers, by
# how far its flops spread, and a stage with two levels was clocked 10 ps after the
# next. Each gate gets a single buffer instead, at the middle of its flops.
proc clock_sinks {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers
}

proc group_flop_pins {gates} {
  set pins {}
  foreach gate $gates {
    foreach sink [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0] {
      lappend pins [string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]]
    }
  }
  return $pins
}

# A slice whose flops spread wider than two leaf clusters keeps the tree that was
# built below its gate.
set slice_span [expr {100 * $dbu}]
set group_gates [dict filter $group_gates script {group gates} {expr {[llength $gates] > 1}}]

estimate_parasitics -placement
set group_aim [dict create]
dict for {group gates} $group_gates {
  dict set group_aim $group [mean_pin_arrival [group_flop_pins $gates]]
}

dict for {group gates} $group_gates {
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [clock_sinks $gated_net] sinks buffers
    set xs [lmap sink $sinks {lindex [center [[$sink getInst] getBBox]] 0}]
    set ys [lmap sink $sinks {lindex [center [[$sink getInst] getBBox]] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $slice_span} {
      puts [format "delay-line slice %s spreads over %.1f um and keeps its tree" [$gate getName] [expr {double($span) / $dbu}]]
      continue
    }
    # the buffer grows with the span, so that a wide slice is not clocked after a narrow
    # one in the next stage
    if {$span > 60 * $dbu} {
      set master BUFx16f_ASAP7_75t_L
    } elseif {$span > 35 * $dbu} {
      set master BUFx12_ASAP7_75t_L
    } else {
      set master BUFx8_ASAP7_75t_L
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [center [[$sink getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    regexp {delay_stage\\?\[(\d)\\?\]} [$gate getName] -> stage
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "delay_slice_clock_buffer_${stage}_$group"]
    set net [odb::dbNet_create $block "delay_slice_clock_${stage}_$group"]
    $net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
  }
}

# The group buffer stands at the middle of its gates, on a nearby net of the ungated
# tree. The nets whose arrival plus the group's own delay comes closest to where the
# flops were before (slow corner) are tried, and the closest is kept.
set group_reach [expr {60 * $dbu}]
dict for {group gates} $group_gates {
  set pins [group_flop_pins $gates]
  set aim [dict get $group_aim $group]

  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [center [$gate getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set group_x [expr {$sum_x / [llength $gates]}]
  set group_y [expr {$sum_y / [llength $gates]}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "delay_group_clock_buffer_$group"]
  set net [odb::dbNet_create $block "delay_group_clock_$group"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $group_x $group_y
  $buffer setPlacementStatus PLACED
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }

  set candidates {}
  foreach tap [tree_nets [$block findNet core_clk]] {
    if {[llength [$tap getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$tap getITerms] {
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $group_x, $group_x - [tcl::mathfunc::max {*}$xs])}]
    set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $group_y, $group_y - [tcl::mathfunc::max {*}$ys])}]
    if {$dx + $dy <= $group_reach} {
      lappend candidates [list [expr {$dx + $dy}] $tap]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  # the group's own delay, from the nearest tap
  set tap [lindex $candidates 0 1]
  [$buffer findITerm A] connect $tap
  estimate_parasitics -placement
  set tap_pin [string cat [[[$tap getFirstOutput] getInst] getName] /Y]
  set own_delay [expr {[mean_pin_arrival $pins] - [lindex [clock_arrival $tap_pin] 1]}]
  [$buffer findITerm A] disconnect

  set ranked {}
  foreach candidate $candidates {
    set tap [lindex $candidate 1]
    set tap_pin [string cat [[[$tap getFirstOutput] getInst] getName] /Y]
    set expected [expr {[lindex [clock_arrival $tap_pin] 1] + $own_delay}]
    lappend ranked [list [expr {abs($expected - $aim)}] $tap [lindex $candidate 0]]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $candidate -> tap distance
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrival [mean_pin_arrival $pins]
    if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $arrival $tap $distance]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best arrival tap distance
  [$buffer findITerm A] connect $tap
  puts [format "delay-line group %s: %d gates on %s from %s, %.1f um away: flops at %.1f ps against %.1f ps before (slow)" \
    $group [llength $gates] [$buffer getName] [$tap getName] [expr {double($distance) / $dbu}] $arrival $aim]
}

# leaves that the gates left empty
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      puts "clock buffer [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set emptied 1
    }
  }
}

# trees evened out after the edits
estimate_parasitics -placement
log_cmd repair_clock_tree

# Each memory clock pin gets a buffer of its own, halfway between the pin and a
# net of the ungated tree of its clock, on the nearby net where it arrives
# closest to 80 ps ahead of the mean register (slow corner). The memories ask
# 50 ps of hold on every input at every corner, and their inputs had 190 ps of
# setup slack or more at the slow corner, so an early clock saves the hold
# buffers there and speeds up the reads.
set memory_lead 80.0
set reach [expr {60 * $dbu}]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set clock $clock_of($root_name)
  if {![info exists target($clock)]} {
    estimate_parasitics -placement
    set target($clock) [expr {[mean_clock_arrival $clock slow] - $memory_lead}]
  }
  set aim $target($clock)

  lassign [center [$iterm getBBox]] pin_x pin_y
  set candidates {}
  foreach net [tree_nets [$block findNet $root_name]] {
    lassign [center [[[$net getFirstOutput] getInst] getBBox]] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set candidates [lsort -integer -index 0 $candidates]
  set near {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $reach || [llength $near] < 24} {
      lappend near $candidate
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setPlacementStatus PLACED
  set pin_name [get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
  set best {}
  foreach candidate $near {
    set tap [lindex $candidate 1]
    lassign [center [[[$tap getFirstOutput] getInst] getBBox]] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set arrival [lindex [clock_arrival $pin_name] 1]
    if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $arrival $tap [lindex $candidate 0]]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best arrival tap distance
  lassign [center [[[$tap getFirstOutput] getInst] getBBox]] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  [$buffer findITerm A] connect $tap
  puts [format "%s on %s from %s, %.1f um away: %.1f ps against an aim of %.1f ps (slow)" $pin_name \
    [$buffer getName] [$tap getName] [expr {double($distance) / $dbu}] $arrival $aim]
  incr index
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# scan chains by leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Hold buffers from the repair after placement were sized against ideal clocks,
# without the early memory clocks, so they come out and hold is repaired on the
# built tree.
# Those next to a port stay, since a port keeps its buffer.
set early_hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ([llength [$net getBTerms]] > 0 || [$net isDoNotTouch])} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend early_hold_buffers [$inst getName]
  }
}
if {[llength $early_hold_buffers] > 0} {
  remove_buffers {*}$early_hold_buffers
}
puts "hold buffers from before the tree removed: [llength $early_hold_buffers]"

estimate_parasitics -placement
report_clock_skew

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again now that the clocks are propagated.
source $::env(FUNC_SDC)

# repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup

# Hold repair alone may use the kit's hold cells, where one cell does the work
# of a chain of small buffers. Elsewhere they would serve as weak buffers.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# The chip is balanced to release 1.4's mean clock arrivals at the registers, as this
# step read them at its end (ps, slow and fast corner), counted from the edge at the
# clock pin as the integration notes count them: the arrival at the root buffer's input,
# which holds the constraints' driving cell and the port's wire, is taken off. The root
# buffer and the trunk buffers below it take the sizes that bring both corners closest,
# which moves every register of the clock alike, after the repairs.
set release_arrival [dict create core_clk {270.4 163.9} mac_clk {157.5 91.2}]
proc arrival_from_pin {clock root corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins [$root getName]/A]}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 913 "no clock arrives at the root buffer [$root getName] of $clock"
  }
  expr {[mean_clock_arrival $clock $corner] - ($early + $late) / 2}
}
proc arrival_miss {clock root aims} {
  estimate_parasitics -placement
  lassign $aims slow fast
  list [expr {[arrival_from_pin $clock $root slow] - $slow}] [expr {[arrival_from_pin $clock $root fast] - $fast}]
}
proc worst_miss {misses} {
  tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]
}
# The compact derivative serves another chip, so its tree keeps the sizes it was built with.
if {$::env(LEVEL) ne "esw"} {
  set release_arrival {}
}
dict for {clock aims} $release_arrival {
  set root [[lindex [lsearch -all -inline -not [[$block findNet $clock] getITerms] NULL] 0] getInst]
  set trunk {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend trunk $inst
    }
  }
  set root_master [[$root getMaster] getName]
  set trunk_masters [lmap inst $trunk {[$inst getMaster] getName}]
  set start [arrival_miss $clock $root $aims]
  set best [list $root_master keep $start]
  foreach root_size {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    foreach trunk_size {keep BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      $root swapMaster [[ord::get_db] findMaster $root_size]
      foreach inst $trunk master $trunk_masters {
        $inst swapMaster [[ord::get_db] findMaster [expr {$trunk_size eq "keep" ? $master : $trunk_size}]]
      }
      set misses [arrival_miss $clock $root $aims]
      puts [format "%s with root %s, trunk %s: %+.1f and %+.1f ps" $clock $root_size $trunk_size {*}$misses]
      if {[worst_miss $misses] < [worst_miss [lindex $best 2]] - 0.5} {
        set best [list $root_size $trunk_size $misses]
      }
    }
  }
  lassign $best root_size trunk_size misses
  $root swapMaster [[ord::get_db] findMaster $root_size]
  foreach inst $trunk master $trunk_masters {
    $inst swapMaster [[ord::get_db] findMaster [expr {$trunk_size eq "keep" ? $master : $trunk_size}]]
  }
  puts [format "%s root %s, trunk %s: mean arrival %+.1f and %+.1f ps from release 1.4's (slow, fast), %+.1f and %+.1f before" \
    $clock $root_size $trunk_size {*}$misses {*}$start]
}
detailed_placement
check_placement -verbose
source $::env(FUNC_SDC)
estimate_parasitics -placement

# The compact's port registers are brought near the mean arrival after the repairs and the
# last legalization, which moved the arrivals of release 3.0's attempts by up to 12 ps.
# The block keeps release 2.0's tree.
if {$::env(LEVEL) ne "esw"} {
  source [file join [file dirname [info script]] port_registers.tcl]
  check_placement -verbose
}

# port registers against the mean clock arrival
set port_registers {}
foreach port [all_inputs -no_clocks] {
  lappend port_registers {*}[get_fanout -from $port -endpoints_only -only_cells]
}
lappend port_registers {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells]
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    dict set clock_pin_of [get_full_name $cell] $pin
  }
}
foreach corner $::env(CORNERS) {
  set worst [dict create]
  foreach cell [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
    if {![dict exists $clock_pin_of $cell]} {
      continue
    }
    lassign [clock_arrival [dict get $clock_pin_of $cell] $corner] clock arrival
    if {![info exists mean($clock,$corner)]} {
      set mean($clock,$corner) [mean_clock_arrival $clock $corner]
    }
    set offset [expr {abs($arrival - $mean($clock,$corner))}]
    if {![dict exists $worst $clock] || $offset > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $offset $cell]
    }
  }
  dict for {clock entry} $worst {
    puts [format "port registers of %s at %s: at most %.1f ps from the mean arrival of %.1f ps (%s)" \
      $clock $corner [lindex $entry 0] $mean($clock,$corner) [lindex $entry 1]]
  }
}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
