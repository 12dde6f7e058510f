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
if {[llength $recirc] != 2 || [llength $lookup] != 2 || [llength $uplink] != 4} {
  utl::error FLW 902 "expected 2 recirculation, 2 flow-table and 4 uplink macros, found [llength $recirc], [llength $lookup] and [llength $uplink]"
}

# a facing pair: the west macro mirrored about the y axis, pins on both sides of the channel
proc place_pair {pair channel_left channel_width y} {
  lassign $pair west east
  set width [expr {double([[$west getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  place_macro -macro_name [$west getName] -location [list [expr {$channel_left - $width}] $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$channel_left + $channel_width}] $y] -orientation R0
  $west setPlacementStatus LOCKED
  $east setPlacementStatus LOCKED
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

# The core is less than two memory heights tall, so no two memory pairs share an x range.
# north: both pairs on the north edge 10 um apart, the flow-table pair flush with the
# north-east corner and its channel under the east band. split: the flow-table pair as in
# north, the recirculation pair on the south edge west of the register files, its channel
# in the free span west of the middle band. centred: both pairs on the north edge 10 um
# apart, centred on the die, so that the host pins' upper half also faces logic.
set arrangement $::env(COMPACT_ARRANGEMENT)
set sram_width [expr {double([[[lindex $recirc 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $recirc 0] getMaster] getHeight]) / $dbu}]
set sram_channel 14.0
set pair_gap 10.0
set lookup_channel [expr {$core_right - $sram_width - $sram_channel}]
if {$arrangement eq "centred"} {
  set die_middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
  set lookup_channel [expr {$die_middle + $pair_gap / 2 + $sram_width}]
}
switch $arrangement {
  north - centred {
    set recirc_channel [expr {$lookup_channel - 2 * $sram_width - $sram_channel - $pair_gap}]
    set recirc_y [expr {$core_top - $sram_height}]
  }
  split {
    set recirc_channel [lindex $::free_spans 1 0]
    set recirc_y $core_bottom
  }
  default {
    utl::error FLW 908 "COMPACT_ARRANGEMENT is $arrangement, not north, split or centred"
  }
}
report_channel recirculation $recirc_channel $sram_channel
report_channel flow-table $lookup_channel $sram_channel
place_pair $recirc $recirc_channel $sram_channel $recirc_y
place_pair $lookup $lookup_channel $sram_channel [expr {$core_top - $sram_height}]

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
place_pair [lrange $uplink 0 1] $lower_channel $regfile_channel $core_bottom
place_pair [lrange $uplink 2 3] $upper_channel $regfile_channel $core_bottom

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
set north_bottom [expr {round(($core_top - $sram_height) * $dbu)}]
set regfile_top [expr {round(($core_bottom + $regfile_height) * $dbu)}]
if {$arrangement ne "split"} {
  block_mouths [concat $recirc $lookup] [expr {$north_bottom - $mouth}] $north_bottom
} else {
  block_mouths $lookup [expr {$north_bottom - $mouth}] $north_bottom
  set recirc_top [expr {round(($core_bottom + $sram_height) * $dbu)}]
  block_mouths $recirc $recirc_top [expr {$recirc_top + $mouth}]
}
block_mouths $uplink $regfile_top [expr {$regfile_top + $mouth}]

foreach inst [concat $recirc $lookup $uplink] {
  set box [$inst getBBox]
  utl::info FLW 905 [format "%s %s at %.3f %.3f - %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
