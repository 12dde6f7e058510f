source [file join [file dirname [info script]] spare_plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by pair, west to east
set north {}
set macros {}
set memory_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  lappend macros $outline
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend north $outline
    dict set memory_of $outline [list [$inst getName] [$inst getOrient]]
  }
}
set north [lsort -real -index 0 $north]
if {[llength $north] ni {4 5}} {
  utl::error FLW 920 "spares: expected four or five memories, found [llength $north]"
}

# a pair on the south edge has its channel's mouth at its top
proc spare_on_north {outline core_top} {
  expr {abs([lindex $outline 3] - $core_top) < 0.01}
}

# keep-outs: the macros with their halo, and every placement blockage
set keep_out {}
foreach outline $macros {
  lassign $outline x0 y0 x1 y1
  lappend keep_out [list [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The recirculation channel's mouth, where global routing is tightest, stays clear from
# 12 um inside the channel to 16 um below it, and 6 um to either side. Sites keep another
# 1.5 um from it, since legalization moved a cluster's cells up to 1 um towards it.
set recirc_west 0
if {[llength $north] == 5} {
  set recirc_west [lsearch -glob [lmap outline $north {lindex [dict get $memory_of $outline] 0}] *recirc*]
}
lassign [lindex $north $recirc_west] - mouth_y channel_left top
set channel_right [lindex $north [expr {$recirc_west + 1}] 0]
if {[spare_on_north [lindex $north $recirc_west] $core_top]} {
  lappend keep_out [list [expr {$channel_left - 7.5}] [expr {$mouth_y - 17.5}] [expr {$channel_right + 7.5}] [expr {$mouth_y + 13.5}]]
} else {
  lappend keep_out [list [expr {$channel_left - 7.5}] [expr {$top - 13.5}] [expr {$channel_right + 7.5}] [expr {$top + 17.5}]]
}

proc spare_kept_out {x y keep_out} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.5 && $x < $x1 + 1.5 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}

# clusters in the memory channels and in the gap between two pairs on the north edge
# Each channel holds one at a third and one at two thirds of its depth. The gap gets one
# halfway down.
set sites {}
set channels {{0 1} {2 3}}
set gaps {{1 2}}
# In a row of five memories a gap is a channel where a pin edge faces it, and the gap
# between two backs is the one between the pairs.
if {[llength $north] == 5} {
  set channels {}
  set gaps {}
  for {set west 0} {$west < 4} {incr west} {
    set west_orient [lindex [dict get $memory_of [lindex $north $west]] 1]
    set east_orient [lindex [dict get $memory_of [lindex $north [expr {$west + 1}]]] 1]
    if {$west_orient eq "MY" || $east_orient eq "R0"} {
      lappend channels [list $west [expr {$west + 1}]]
    } else {
      lappend gaps [list $west [expr {$west + 1}]]
    }
  }
}
foreach channel $channels {
  lassign $channel west east
  lassign [lindex $north $west] - y0 x0 y1
  set x1 [lindex $north $east 0]
  set x [expr {($x0 + $x1) / 2}]
  lappend sites [list $x [expr {$y1 - ($y1 - $y0) / 3}] channel]
  lappend sites [list $x [expr {$y1 - 2 * ($y1 - $y0) / 3}] channel]
}
foreach gap $gaps {
  lassign $gap west east
  if {[spare_on_north [lindex $north $west] $core_top] && [spare_on_north [lindex $north $east] $core_top]} {
    lassign [lindex $north $west] - y0 x0 y1
    set x1 [lindex $north $east 0]
    lappend sites [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] channel]
  }
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# logic cells in bins of 1 um, each bin with the tightest reach of its cells, less the
# cut of the cell's unit (spare_plan.tcl). A cell that global placement left over a macro
# is taken at the macro's nearest edge, where legalization puts it. In the compact, a port
# buffer that global placement left at its pin outside the core is taken inside it first.
set bin 1.0
set reach_map [spare_reach_map $block]
set slack_of_bin [dict create]
set gate_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] || ![dict exists $reach_map [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[dict size $::spare_gate_cut] > 0} {
    set x [expr {min(max($x, $core_left + 0.5), $core_right - 0.5)}]
    set y [expr {min(max($y, $core_bottom + 0.5), $core_top - 0.5)}]
  }
  foreach outline $macros {
    lassign $outline x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [list [list [expr {$x - $x0}] [expr {$x0 - 0.5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 0.5}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 0.5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 0.5}]]]
      set edges [lmap edge $edges {
        lassign $edge - edge_x edge_y
        expr {$edge_x > $core_left && $edge_x < $core_right && $edge_y > $core_bottom && $edge_y < $core_top ? $edge : [continue]}
      }]
      lassign [lindex [lsort -real -index 0 $edges] 0] - x y
    }
  }
  set i [expr {int($x / $bin)}]
  set j [expr {int($y / $bin)}]
  lassign [dict get $reach_map [$inst getName]] unit reach
  set cut_reach [expr {$reach - [spare_cut_of $::spare_cut $unit]}]
  if {![dict exists $slack_of_bin $i,$j] || $cut_reach < [dict get $slack_of_bin $i,$j]} {
    dict set slack_of_bin $i,$j $cut_reach
  }
  if {[dict size $::spare_gate_cut] > 0 && [string match ICG* [$master getName]]} {
    lappend gate_points [list $inst [expr {$reach - [spare_cut_of $::spare_gate_cut $unit]}]]
  }
}

# clock gates at the middle of their registers, unless that lies in a keep-out or outside
# the core, where no cell can stand
foreach point $gate_points {
  lassign $point inst reach
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set i [expr {int($sum_x / $count / $bin)}]
  set j [expr {int($sum_y / $count / $bin)}]
  set x [expr {($i + 0.5) * $bin}]
  set y [expr {($j + 0.5) * $bin}]
  if {$x < $core_left + 1.0 || $x > $core_right - 1.0 || $y < $core_bottom + 1.0 || $y > $core_top - 1.0
      || [spare_kept_out $x $y $keep_out] || [spare_inside $x $y $macros]} {
    continue
  }
  if {![dict exists $slack_of_bin $i,$j] || $reach < [dict get $slack_of_bin $i,$j]} {
    dict set slack_of_bin $i,$j $reach
  }
}

# Every other bin of the core takes the loosest reach, for the buffers that repair adds
# later. Repair and legalization may put a cell anywhere outside the macros' halo of 2 um,
# also in the soft blockages and the recirculation mouth, which only the sites keep clear,
# so a bin is left out only where its centre lies within 1.5 um of a macro (a cell's centre
# outside the halo lies in a bin whose centre is at least 1.5 um from the macro).
set loosest [expr {[dict get $::spare_reach other] - [dict get $::spare_cut other]}]
set macro_zone {}
foreach outline $macros {
  lassign $outline x0 y0 x1 y1
  lappend macro_zone [list [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] [expr {$x1 + 1.5}] [expr {$y1 + 1.5}]]
}
for {set i [expr {int(ceil($core_left / $bin))}]} {($i + 1) * $bin <= $core_right} {incr i} {
  for {set j [expr {int(ceil($core_bottom / $bin))}]} {($j + 1) * $bin <= $core_top} {incr j} {
    if {![dict exists $slack_of_bin $i,$j] && ![spare_inside [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $macro_zone]} {
      dict set slack_of_bin $i,$j $loosest
    }
  }
}

proc spare_covers {site_x site_y i j reach bin} {
  set x [expr {($i + 0.5) * $bin}]
  set y [expr {($j + 0.5) * $bin}]
  expr {abs($x - $site_x) + abs($y - $site_y) <= $reach}
}

# candidate sites on a diamond lattice
# Manhattan circles of the tightest reach tile the plane with centres one reach apart in
# x and y, on alternate points. A site in a keep-out moves to the nearest free point.
set tightest [tcl::mathfunc::min {*}[dict values $slack_of_bin]]
set lattice {}
set a 0
for {set x $core_left} {$x <= $core_right + $tightest} {set x [expr {$x + $tightest}]} {
  set b 0
  for {set y $core_bottom} {$y <= $core_top + $tightest} {set y [expr {$y + $tightest}]} {
    if {($a + $b) % 2 == 0} {
      set found ""
      for {set ring 0} {$ring <= 8 && $found eq ""} {incr ring} {
        for {set dx -$ring} {$dx <= $ring && $found eq ""} {incr dx} {
          foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {$px >= $core_left + 2.0 && $px <= $core_right - 2.0 && $py >= $core_bottom + 1.0 && $py <= $core_top - 1.0 \
                && ![spare_kept_out $px $py $keep_out]} {
              set found [list $px $py]
              break
            }
          }
        }
      }
      if {$found ne ""} {
        lappend lattice [list {*}$found logic]
      }
    }
    incr b
  }
  incr a
}

# bins within reach of each site
proc spare_reached {site slack_of_bin bin} {
  lassign $site x y
  set reached {}
  set i0 [expr {int(($x - 30.0) / $bin)}]
  set i1 [expr {int(($x + 30.0) / $bin)}]
  set j0 [expr {int(($y - 30.0) / $bin)}]
  set j1 [expr {int(($y + 30.0) / $bin)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[dict exists $slack_of_bin $i,$j] && [spare_covers $x $y $i $j [dict get $slack_of_bin $i,$j] $bin]} {
        lappend reached $i,$j
      }
    }
  }
  return $reached
}

# lattice sites that no bin needs are dropped, those that reach the fewest bins first
set fixed [llength $sites]
set candidates [concat $sites $lattice]
set reach_count [dict create]
set reached_by {}
foreach site $candidates {
  set reached [spare_reached $site $slack_of_bin $bin]
  lappend reached_by $reached
  foreach key $reached {
    dict incr reach_count $key
  }
}
set ranked {}
for {set k $fixed} {$k < [llength $candidates]} {incr k} {
  lappend ranked [list $k [llength [lindex $reached_by $k]]]
}
set kept [lrange $candidates 0 [expr {$fixed - 1}]]
set dropped [dict create]
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ranked]] {
  set k [lindex $entry 0]
  set needed 0
  foreach key [lindex $reached_by $k] {
    if {[dict get $reach_count $key] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  dict set dropped $k 1
  foreach key [lindex $reached_by $k] {
    dict incr reach_count $key -1
  }
}
for {set k $fixed} {$k < [llength $candidates]} {incr k} {
  if {![dict exists $dropped $k]} {
    lappend kept [lindex $candidates $k]
  }
}
set sites $kept

# bins that the lattice leaves uncovered, next to a keep-out, get a cluster of their own
# at the free site within their reach that covers most of them
set uncovered [dict create]
dict for {key reach} $slack_of_bin {
  if {![dict exists $reach_count $key] || [dict get $reach_count $key] < 1} {
    dict set uncovered $key $reach
  }
}
set order {}
dict for {key reach} $uncovered {
  lassign [split $key ,] i j
  lappend order [list $key $reach $j $i]
}
foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $order]] {
  lassign $entry key reach j i
  if {![dict exists $uncovered $key]} {
    continue
  }
  set bx [expr {($i + 0.5) * $bin}]
  set by [expr {($j + 0.5) * $bin}]
  set best ""
  set best_score 0
  for {set dx [expr {-floor($reach)}]} {$dx <= $reach} {set dx [expr {$dx + 1.0}]} {
    set span [expr {floor($reach - abs($dx))}]
    for {set dy -$span} {$dy <= $span} {set dy [expr {$dy + 1.0}]} {
      set x [expr {$bx + $dx}]
      set y [expr {$by + $dy}]
      if {$x < $core_left + 2.0 || $x > $core_right - 2.0 || $y < $core_bottom + 1.0 || $y > $core_top - 1.0
          || [spare_kept_out $x $y $keep_out]} {
        continue
      }
      set score [llength [spare_reached [list $x $y] $uncovered $bin]]
      if {$score > $best_score} {
        set best_score $score
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 [format "spares: no free site within %.1f um of the logic at %.1f %.1f" $reach $bx $by]
  }
  lappend sites [list {*}$best logic]
  foreach other [spare_reached $best $uncovered $bin] {
    dict unset uncovered $other
  }
}

# nets that the spare flops join
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  utl::error FLW 922 "spares: core_clk or scan_en has no net"
}

# rows by index, for each cell's orientation
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clusters: cells in rows of about 2.5 um, ties first, inputs tied, outputs open
set count 0
set index 0
foreach site $sites {
  lassign $site cx cy size
  set prefix [format "spare_%02d" $index]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set row_y [expr {[$core yMin] + int((($cy - 0.54) * $dbu - [$core yMin]) / $row_height) * $row_height}]
  set left [expr {round(($cx - 1.25) * $dbu)}]
  set x $left
  set created {}
  foreach {kind number} $::spare_cluster {
    set master [$db findMaster [dict get $::spare_cells $kind]]
    for {set k 0} {$k < $number} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      if {$x + [$master getWidth] > $left + round(2.5 * $dbu)} {
        set x $left
        set row_y [expr {$row_y + $row_height}]
      }
      $inst setOrient [dict get $rows $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend created $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$kind eq "tiehi" && [$iterm isOutputSignal]} {
          $iterm connect $high
        } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable_net
        } elseif {$kind eq "flop" && $pin eq "QN"} {
          $iterm connect [odb::dbNet_create $block ${prefix}_flop_${k}_qn]
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } elseif {[$iterm isInputSignal] && $kind in {nor2 oai22}} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }

  # the flop stays free until the tree, the chain order and hold repair are done
  foreach inst $created {
    if {[[$inst getMaster] getName] ne [dict get $::spare_cells flop]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr count [llength $created]
  utl::info FLW 923 [format "%s %s cluster of %d cells at %.1f %.1f" $prefix $size [llength $created] $cx $cy]
  incr index
}
utl::info FLW 924 "spares: $count cells in $index clusters"
