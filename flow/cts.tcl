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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
log_cmd clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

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
      if {[$iterm isInputSignal] && $buffer && ![string match macro_clock_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend found $output
        lappend nets $output
      }
    }
  }
  return $found
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock and arrival midway between early and late
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    utl::error FLW 912 "no clock arrives at $pin"
  }
  list $clock [expr {($early + $late) / 2}]
}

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
