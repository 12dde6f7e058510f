read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] bands.tcl]
set tech [$block getTech]
set m7 [$tech findLayer M7]

# Each signal pin is left open with two track pitches around it, inside the die. The router
# takes an obstruction as wide metal, and a wire on the pin needs more than a pitch from it.
set openings [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [expr {2 * [$layer getPitch]}]
      dict lappend openings [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
        [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]]
    }
  }
}

# M7 straps, and the supply pins at their ends where the chip feeds them
set straps {}
set feeds [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # the grid's own pins at the die edge are shorter than those of supply_pins.tcl, so the longest is kept
  foreach bpin [[$net get1stBTerm] getBPins] {
    foreach box [$bpin getBoxes] {
      set key [list $net_name [$box xMin] [$box xMax] [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]]
      lassign [expr {[dict exists $feeds $key] ? [dict get $feeds $key] : {0 0}}] low high
      if {[$box getDY] > $high - $low} {
        dict set feeds $key [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 1 $straps]

# The abstract writer obstructs every shape that the block holds, so the block is emptied
# in this session, which never saves it, and given only the abstract's pins and obstructions.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# each strap as three ports of its supply pin: the south end, the strap, the north end
foreach net_name {VDD VSS} {
  set bterm [[$block findNet $net_name] get1stBTerm]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach strap $straps {
  lassign $strap net_name x0 y0 x1 y1
  lassign [dict get $feeds [list $net_name $x0 $x1 south]] south_y0 south_y1
  lassign [dict get $feeds [list $net_name $x0 $x1 north]] north_y0 north_y1
  set bterm [[$block findNet $net_name] get1stBTerm]
  foreach {low high} [list $south_y0 $south_y1 $south_y1 $north_y0 $north_y0 $north_y1] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 $x0 $low $x1 $high
    $bpin setPlacementStatus FIRM
  }
}

# M1 to M6 closed over the die except at the pins
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set holes [expr {[dict exists $openings $layer_name] ? [dict get $openings $layer_name] : {}}]
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set x [$die xMin]
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_y0 >= $y1 || $hole_y1 <= $y0} {
        continue
      }
      if {$hole_x0 > $x} {
        odb::dbObstruction_create $block $layer $x $y0 $hole_x0 $y1
      }
      set x [expr {max($x, $hole_x1)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block $layer $x $y0 [$die xMax] $y1
    }
  }
}

# M7 closed in the free spans between the straps, and the bands left empty
set m7_obstructions 0
foreach span $::free_spans {
  set x [expr {round([lindex $span 0] * $dbu)}]
  set span_right [expr {round([lindex $span 1] * $dbu)}]
  foreach strap $straps {
    lassign $strap net_name strap_x0 - strap_x1
    if {$strap_x1 <= $x || $strap_x0 >= $span_right} {
      continue
    }
    if {$strap_x0 > $x} {
      odb::dbObstruction_create $block $m7 $x [$die yMin] $strap_x0 [$die yMax]
      incr m7_obstructions
    }
    set x $strap_x1
  }
  if {$x < $span_right} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] $span_right [$die yMax]
    incr m7_obstructions
  }
}
puts "abstract: [llength $straps] M7 straps as supply pins, $m7_obstructions M7 obstructions, bands $::band_ranges open"

file mkdir $::env(RESULTS_DIR)/views
write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/views/$::env(DESIGN_NAME).lef
