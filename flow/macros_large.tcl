source [file join [file dirname [info script]] bands.tcl]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master and hierarchy
set recirc {}
set lookup {}
set uplink {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x256" && [string match *recirc* $name]} {
    lappend recirc $inst
  } elseif {$master eq "fakeram7_256x256" && [string match *lookup* $name]} {
    lappend lookup $inst
  } elseif {$master eq "fakeregfile_64x64" && [string match *uplink_fifo* $name]} {
    lappend uplink $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro $name of $master has no place in the floorplan"
  }
}
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set recirc [lsort -command by_name $recirc]
set lookup [lsort -command by_name $lookup]
set uplink [lsort -command by_name $uplink]
if {[llength $recirc] != 2 || [llength $lookup] != 3 || [llength $uplink] != 4} {
  utl::error FLW 902 "expected 2 recirculation, 3 flow-table and 4 uplink macros, found [llength $recirc], [llength $lookup] and [llength $uplink]"
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# A channel may lie under a reserved band. The bands take M7 alone and the signals end on
# M6, so such a channel routes as any other, and its supply comes sideways on M6 and M5.
proc report_channel {name left width} {
  set spans [lmap span $::free_spans {
    lassign $span span_left span_right
    expr {$left >= $span_left && $left + $width <= $span_right ? $span : [continue]}
  }]
  set where [expr {[llength $spans] ? "in a free span" : "under a band"}]
  utl::info FLW 904 [format "%s channel %.2f-%.2f %s" $name $left [expr {$left + $width}] $where]
}

# One row of five memories on the north edge, centred on the core. The flow-table pair
# faces its channel, and the third flow-table memory faces the pair across a channel of
# its own, so its read data reach the compare over one memory width.
# east: recirculation pair west, flow-table pair east of it, the third memory east of the
# pair. between: the third memory west of the pair, between the two pairs. swapped: the
# flow-table memories west, as in east mirrored, and the recirculation pair east.
set arrangement $::env(LARGE_ARRANGEMENT)
switch $arrangement {
  east {
    set row {{recirc 0 MY} channel {recirc 1 R0} gap {lookup 0 MY} channel {lookup 1 R0} channel {lookup 2 R0}}
  }
  between {
    set row {{recirc 0 MY} channel {recirc 1 R0} gap {lookup 2 MY} channel {lookup 0 MY} channel {lookup 1 R0}}
  }
  swapped {
    set row {{lookup 2 MY} channel {lookup 0 MY} channel {lookup 1 R0} gap {recirc 0 MY} channel {recirc 1 R0}}
  }
  default {
    utl::error FLW 909 "LARGE_ARRANGEMENT is $arrangement, not east, between or swapped"
  }
}

# Channels take what the row leaves once each end keeps 10.5 um of logic beside the
# in_* and host_* pins, up to 14 um. The compact's 14 um channels had a tenth of the
# overflow of its 12 um ones at the mouths.
set sram_width [expr {double([[[lindex $recirc 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $recirc 0] getMaster] getHeight]) / $dbu}]
set pair_gap 10.0
set edge_logic 10.5
set core_width [expr {$core_right - $core_left}]
set room [expr {($core_width - 5 * $sram_width - $pair_gap - 2 * $edge_logic) / 3}]
set sram_channel [expr {min(14.0, floor($room * 100) / 100)}]
if {$sram_channel < 10.0} {
  utl::error FLW 910 [format "the north row leaves %.2f um for each memory channel, less than 10 um" $room]
}
set row_width [expr {5 * $sram_width + 3 * $sram_channel + $pair_gap}]
set x [expr {$core_left + ($core_width - $row_width) / 2}]
set sram_y [expr {$core_top - $sram_height}]
set previous ""
foreach item $row {
  switch $item {
    channel {
      report_channel "$previous to next" $x $sram_channel
      set x [expr {$x + $sram_channel}]
    }
    gap {
      set x [expr {$x + $pair_gap}]
    }
    default {
      lassign $item group index orientation
      set inst [lindex [set $group] $index]
      place_one $inst $x $sram_y $orientation
      set previous [$inst getName]
      set x [expr {$x + $sram_width}]
    }
  }
}

# register files on the south edge beside the uplink pins: one facing pair in the middle of
# the free span east of the middle band, the other flush with the east core edge
set regfile_width [expr {double([[[lindex $uplink 0] getMaster] getWidth]) / $dbu}]
set regfile_height [expr {double([[[lindex $uplink 0] getMaster] getHeight]) / $dbu}]
set regfile_channel 10.0
set lower_span [lindex $::free_spans 2]
set lower_channel [expr {([lindex $lower_span 0] + [lindex $lower_span 1] - $regfile_channel) / 2}]
set upper_channel [expr {$core_right - $regfile_width - $regfile_channel}]
report_channel uplink $lower_channel $regfile_channel
report_channel uplink $upper_channel $regfile_channel
foreach pair [list [lrange $uplink 0 1] [lrange $uplink 2 3]] channel [list $lower_channel $upper_channel] {
  lassign $pair west east
  place_one $west [expr {$channel - $regfile_width}] $core_bottom MY
  place_one $east [expr {$channel + $regfile_channel}] $core_bottom R0
}

# soft blockages keep the mouth of every gap between neighbouring macros free for wires
proc block_mouths {macros y0 y1} {
  set block [ord::get_db_block]
  set boxes [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] > [lindex $left 1]} {
      set blockage [odb::dbBlockage_create $block [lindex $left 1] $y0 [lindex $right 0] $y1]
      $blockage setSoft
    }
  }
}
set mouth [expr {round(10.0 * $dbu)}]
set north_bottom [expr {round($sram_y * $dbu)}]
set regfile_top [expr {round(($core_bottom + $regfile_height) * $dbu)}]
block_mouths [concat $recirc $lookup] [expr {$north_bottom - $mouth}] $north_bottom
block_mouths $uplink $regfile_top [expr {$regfile_top + $mouth}]

foreach inst [concat $recirc $lookup $uplink] {
  set box [$inst getBBox]
  utl::info FLW 905 [format "%s %s at %.3f %.3f - %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
