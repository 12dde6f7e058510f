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

# channel inside a band-free span, or stop
proc check_channel {name left width span} {
  lassign $span span_left span_right
  if {$left < $span_left || $left + $width > $span_right} {
    utl::error FLW 903 [format "%s channel %.2f-%.2f lies outside the free span %.2f-%.2f" $name $left [expr {$left + $width}] $span_left $span_right]
  }
  utl::info FLW 904 [format "%s channel %.2f-%.2f in free span %.2f-%.2f" $name $left [expr {$left + $width}] $span_left $span_right]
}

# memories on the north edge: recirculation pair west, flow-table pair east, 10 um apart.
# Each pin channel is as wide as the two band-free spans allow, up to 14 um.
set sram_width [expr {double([[[lindex $recirc 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $recirc 0] getMaster] getHeight]) / $dbu}]
set pair_gap 10.0
set guard 0.25
set die_middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set recirc_span [lindex $::free_spans 1]
set lookup_span [lindex $::free_spans 2]
set widest [expr {([lindex $lookup_span 1] - [lindex $recirc_span 0] - 2 * $sram_width - $pair_gap) / 2 - $guard}]
set sram_channel [expr {min(14.0, floor($widest * 100) / 100)}]
if {$sram_channel < 10.0} {
  utl::error FLW 907 [format "the band-free spans leave %.2f um for each memory channel, less than 10 um" $widest]
}
set channel_distance [expr {2 * $sram_width + $sram_channel + $pair_gap}]
set recirc_channel [expr {$die_middle - $channel_distance / 2 - $sram_channel / 2}]
set lookup_channel [expr {$die_middle + $channel_distance / 2 - $sram_channel / 2}]
check_channel recirculation $recirc_channel $sram_channel $recirc_span
check_channel flow-table $lookup_channel $sram_channel $lookup_span
set sram_y [expr {$core_top - $sram_height}]
place_pair $recirc $recirc_channel $sram_channel $sram_y
place_pair $lookup $lookup_channel $sram_channel $sram_y

# register files on the south edge: one facing pair in the free span east of the middle,
# the other flush with the east core edge
set regfile_width [expr {double([[[lindex $uplink 0] getMaster] getWidth]) / $dbu}]
set regfile_height [expr {double([[[lindex $uplink 0] getMaster] getHeight]) / $dbu}]
set regfile_channel 10.0
set lower_span [lindex $::free_spans 2]
set lower_channel [expr {([lindex $lower_span 0] + [lindex $lower_span 1] - $regfile_channel) / 2}]
set upper_channel [expr {$core_right - $regfile_width - $regfile_channel}]
check_channel uplink $lower_channel $regfile_channel $lower_span
check_channel uplink $upper_channel $regfile_channel [lindex $::free_spans 3]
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
set mouth 10.0
set north_bottom [expr {round($sram_y * $dbu)}]
block_mouths [concat $recirc $lookup] [expr {$north_bottom - round($mouth * $dbu)}] $north_bottom
set south_top [expr {round(($core_bottom + $regfile_height) * $dbu)}]
block_mouths $uplink $south_top [expr {$south_top + round($mouth * $dbu)}]

foreach inst [concat $recirc $lookup $uplink] {
  set box [$inst getBBox]
  utl::info FLW 905 [format "%s %s at %.3f %.3f - %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
