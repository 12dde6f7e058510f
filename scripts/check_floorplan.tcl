source [file join [file dirname [info script]] layout_common.tcl]

proc pin_side {master} {
  set total 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set total [expr { $total + ([$box xMin] + [$box xMax]) / 2.0 }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return ""
  }
  expr { $total / $count < [$master getWidth] / 2.0 ? "west" : "east" }
}

proc placed_pin_side {inst} {
  set side [pin_side [$inst getMaster]]
  if { [$inst getOrient] eq "MY" } {
    set side [expr { $side eq "west" ? "east" : "west" }]
  }
  return $side
}

proc clock_port {block iterm} {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inputs {}
    set clocks {}
    foreach candidate [[$driver getInst] getITerms] {
      if { ![$candidate isInputSignal] } {
        continue
      }
      lappend inputs $candidate
      if { [[$candidate getMTerm] getSigType] eq "CLOCK" || [[$candidate getMTerm] getName] eq "CLK" } {
        lappend clocks $candidate
      }
    }
    if { [llength $clocks] == 1 } {
      set net [[lindex $clocks 0] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc flow_setting {config name} {
  set value ""
  set handle [open $config]
  foreach line [split [read $handle] "\n"] {
    if { [regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S*)\\s*$" $line -> found] } {
      set value $found
    }
  }
  close $handle
  return $value
}

# clusters that can hold the nearest spare of some kind to a point of a box, each entry
# {cluster complete x_min y_min x_max y_max} with the extent of its cell centres in um
proc nearest_clusters {clusters x_min y_min x_max y_max} {
  set bound 1e9
  foreach entry $clusters {
    lassign $entry cluster complete left bottom right top
    set far [expr { max($x_max - $left, $right - $x_min) + max($y_max - $bottom, $top - $y_min) }]
    if { $complete && $far < $bound } {
      set bound $far
    }
  }
  lmap entry $clusters {
    lassign $entry cluster complete left bottom right top
    expr { max(0.0, $left - $x_max, $x_min - $right) + max(0.0, $bottom - $y_max, $y_min - $top) <= $bound ? $entry : [continue] }
  }
}

if { [catch {
  set stage [setting CHECK_STAGE placed]
  if { $stage ni {floorplan placed routed} } {
    error "CHECK_STAGE is $stage, not floorplan, placed or routed"
  }
  set block [load_layout [setting CHECK_DEF]]
  set tech [[ord::get_db] getTech]
  set units [$block getDefUnits]
  set tolerance [expr { 0.01 * $units }]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if { [$core dx] == 0 || [$core dy] == 0 } {
    error "the DEF has no rows, so no core area"
  }
  set windows [band_windows $block]

  # The compact derivative starts at 65% utilization, its memory pairs need not share the
  # north edge, and a memory channel may lie under a band, where only M7 is reserved. The
  # large-table derivative starts at 50% with a third flow-table memory beside the pair, and
  # its channels may lie under a band as well.
  set level [setting CHECK_LEVEL esw]
  if { $level ni {esw esw-compact esw-large} } {
    error "CHECK_LEVEL is $level, not esw, esw-compact or esw-large"
  }
  set compact [expr { $level eq "esw-compact" }]
  set large [expr { $level eq "esw-large" }]

  if { $stage eq "routed" } {
    note "only the spare cells are checked on the routed block, the outline, utilization, macros, bands, pins, chains and routing layers at placement"
    set recirculation [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] && [string match *recirc* [$inst getName]] ? $inst : [continue] } }]
  } else {
    puts "outline"
    set ratio [expr { double([$die dx]) / [$die dy] }]
    check [expr { abs($ratio / 1.4 - 1.0) <= 0.01 }] \
      [format "die %.3f x %.3f um, width to height %.4f (1.4 within 1%%)" [microns $block [$die dx]] [microns $block [$die dy]] $ratio]

    puts "utilization"
    # Taps, fill and decap are left out. At the placed stage, repair and clock gates
    # may add up to ten points above the 50% of the floorplan.
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
        continue
      }
      set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
      if { [$master isBlock] } {
        set macro_area [expr { $macro_area + $area }]
        lappend macros $inst
      } else {
        set cell_area [expr { $cell_area + $area }]
      }
    }
    set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
    set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
    if { $compact } {
      set limits [expr { $stage eq "floorplan" ? {62.0 68.0} : {62.0 75.0} }]
    } else {
      set limits [expr { $stage eq "floorplan" ? {47.0 53.0} : {47.0 60.0} }]
    }
    check [expr { $utilization >= [lindex $limits 0] && $utilization <= [lindex $limits 1] }] \
      [format "%s utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; window %s%%)" \
         $stage $utilization $cell_area $macro_area $core_area [join $limits " to "]]

    puts "macros"
    set rams {}
    set regfiles {}
    foreach inst $macros {
      switch -- [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend rams $inst }
        fakeregfile_64x64 { lappend regfiles $inst }
        default { check 0 "[$inst getName] is an unexpected macro [[$inst getMaster] getName]" }
      }
    }
    set subtables [expr { $large ? 3 : [setting CHECK_SUBTABLES 2] }]
    check [expr { [llength $rams] == 2 + $subtables }] "[llength $rams] fakeram7_256x256 (2 recirculation, $subtables flow table)"
    check [expr { [llength $regfiles] == 4 }] "[llength $regfiles] fakeregfile_64x64"
    foreach inst [concat $rams $regfiles] {
      set name [$inst getName]
      set box [$inst getBBox]
      check [expr { [$inst getOrient] in {R0 MY} }] "$name orientation [$inst getOrient] (R0 or MY)"
      if { [[$inst getMaster] getName] eq "fakeram7_256x256" && $compact && ![string match *lookup* $name] } {
        check [expr { abs([$box yMax] - [$core yMax]) <= $tolerance || abs([$box yMin] - [$core yMin]) <= $tolerance }] \
          "$name flush with the north or the south core edge"
      } elseif { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
        check [expr { abs([$box yMax] - [$core yMax]) <= $tolerance }] "$name flush with the north core edge"
      } else {
        check [expr { abs([$box yMin] - [$core yMin]) <= $tolerance }] "$name flush with the south core edge"
        check [expr { [$box xMin] >= ([$die xMin] + [$die xMax]) / 2 }] "$name east of the middle"
      }
    }

    # facing pairs
    set recirculation {}
    set lookup {}
    foreach inst $rams {
      if { [string match *recirc* [$inst getName]] } {
        lappend recirculation $inst
      } elseif { [string match *lookup* [$inst getName]] } {
        lappend lookup $inst
      }
    }
    check [expr { [llength $recirculation] == 2 && [llength $lookup] == $subtables }] \
      "[llength $recirculation] recirculation and [llength $lookup] flow-table SRAMs found by name"
    foreach {label pair} [list recirculation $recirculation "flow table" $lookup] {
      if { $large && $label eq "flow table" && [llength $pair] == 3 } {
        set sorted [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $pair]
        set sides [lmap inst $sorted { placed_pin_side $inst }]
        set first [expr { [lrange $sides 0 1] eq {east west} ? 0 : ([lrange $sides 1 2] eq {east west} ? 1 : -1) }]
        check [expr { $first >= 0 }] "two of the three flow-table SRAMs face each other (pin sides [join $sides {, }] from the west)"
        if { $first < 0 } {
          continue
        }
        set third [lindex $sorted [expr { $first == 0 ? 2 : 0 }]]
        set neighbour [lindex $sorted 1]
        if { $first == 0 } {
          set low [[$neighbour getBBox] xMax]
          set high [[$third getBBox] xMin]
          set facing west
        } else {
          set low [[$third getBBox] xMax]
          set high [[$neighbour getBBox] xMin]
          set facing east
        }
        check [expr { [placed_pin_side $third] eq $facing }] "third flow-table SRAM [$third getName] faces the pair with its pins on its $facing edge"
        check [expr { $high - $low >= 10.0 * $units }] [format "third flow-table channel %.2f um wide" [microns $block [expr { $high - $low }]]]
        if { [in_band $windows $low $high] } {
          note [format "third flow-table channel %.2f to %.2f um under an M7 band" [microns $block $low] [microns $block $high]]
        }
        set pair [lrange $sorted $first [expr { $first + 1 }]]
      }
      if { [llength $pair] != 2 } {
        continue
      }
      lassign [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $pair] west east
      set low [[$west getBBox] xMax]
      set high [[$east getBBox] xMin]
      check [expr { [placed_pin_side $west] eq "east" && [placed_pin_side $east] eq "west" }] "$label pair faces its channel"
      check [expr { $high - $low >= 10.0 * $units }] [format "%s channel %.2f um wide" $label [microns $block [expr { $high - $low }]]]
      if { ($compact || $large) && [in_band $windows $low $high] } {
        note [format "%s channel %.2f to %.2f um under an M7 band" $label [microns $block $low] [microns $block $high]]
      } else {
        check [expr { ![in_band $windows $low $high] }] [format "%s channel %.2f to %.2f um clear of the M7 bands" $label [microns $block $low] [microns $block $high]]
      }
    }
    if { [llength $recirculation] == 2 && [llength $lookup] > 0 } {
      set recirculation_east [tcl::mathfunc::max {*}[lmap inst $recirculation { [$inst getBBox] xMax }]]
      set lookup_west [tcl::mathfunc::min {*}[lmap inst $lookup { [$inst getBBox] xMin }]]
      if { $large } {
        set recirculation_west [tcl::mathfunc::min {*}[lmap inst $recirculation { [$inst getBBox] xMin }]]
        set lookup_east [tcl::mathfunc::max {*}[lmap inst $lookup { [$inst getBBox] xMax }]]
        check [expr { $recirculation_east < $lookup_west || $lookup_east < $recirculation_west }] \
          "recirculation pair and flow-table SRAMs side by side, neither between the other's"
      } else {
        check [expr { $recirculation_east < $lookup_west }] "recirculation pair west of the flow-table pair"
      }
    }

    # channels and their mouths
    set soft {}
    foreach blockage [$block getBlockages] {
      if { [$blockage isSoft] } {
        lappend soft [$blockage getBBox]
      }
    }
    set north_group $rams
    set south_group $regfiles
    if { $compact } {
      set north_group [lmap inst $macros { expr { abs([[$inst getBBox] yMax] - [$core yMax]) <= $tolerance ? $inst : [continue] } }]
      set south_group [lmap inst $macros { expr { abs([[$inst getBBox] yMin] - [$core yMin]) <= $tolerance ? $inst : [continue] } }]
    }
    foreach {edge group} [list north $north_group south $south_group] {
      set sorted [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $group]
      if { [llength $sorted] > 0 } {
        set gap [expr { [[[lindex $sorted 0] getBBox] xMin] - [$core xMin] }]
        check [expr { $gap <= $tolerance || $gap >= 10.0 * $units }] [format "%s macros %.2f um from the west core edge (flush or 10 um)" $edge [microns $block $gap]]
        set gap [expr { [$core xMax] - [[[lindex $sorted end] getBBox] xMax] }]
        check [expr { $gap <= $tolerance || $gap >= 10.0 * $units }] [format "%s macros %.2f um from the east core edge (flush or 10 um)" $edge [microns $block $gap]]
      }
      foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        if { [[$left getMaster] getName] ne [[$right getMaster] getName] } {
          note "[$left getName] and [$right getName] are macros of two kinds, so the gap between them is no channel"
          continue
        }
        set low [[$left getBBox] xMax]
        set high [[$right getBBox] xMin]
        set label "channel [$left getName] to [$right getName]"
        check [expr { $high - $low >= 10.0 * $units }] [format "%s %.2f um wide" $label [microns $block [expr { $high - $low }]]]
        if { $edge eq "north" } {
          set inner [expr { min([[$left getBBox] yMin], [[$right getBBox] yMin]) }]
          set mouth [list $low [expr { $inner - 10 * $units }] $high $inner]
        } else {
          set inner [expr { max([[$left getBBox] yMax], [[$right getBBox] yMax]) }]
          set mouth [list $low $inner $high [expr { $inner + 10 * $units }]]
        }
        set covered 0
        foreach box $soft {
          lassign $mouth x_min y_min x_max y_max
          set overlap_x [expr { min($x_max, [$box xMax]) - max($x_min, [$box xMin]) }]
          set overlap_y [expr { min($y_max, [$box yMax]) - max($y_min, [$box yMin]) }]
          if { $overlap_y > 0 && 2 * $overlap_x >= $x_max - $x_min } {
            set covered 1
          }
        }
        check $covered "$label has a soft blockage at its mouth"
      }
    }

    puts "M7 bands"
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7" } {
        continue
      }
      set full [expr { [$box yMin] <= [$die yMin] + $tolerance && [$box yMax] >= [$die yMax] - $tolerance }]
      check $full [format "M7 blockage at x %.3f to %.3f um spans the die height" [microns $block [$box xMin]] [microns $block [$box xMax]]]
      lappend blocked [list [$box xMin] [$box xMax]]
    }
    set merged {}
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span low high
      if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
        lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
      } else {
        lappend merged [list $low $high]
      }
    }
    check [expr { [llength $merged] == 3 }] "[llength $merged] M7 blocked bands (3)"
    foreach window $windows span $merged {
      lassign $window low high
      if { $span eq "" } {
        check 0 [format "no M7 blockage for the band at %.3f to %.3f um" [microns $block $low] [microns $block $high]]
        continue
      }
      if { $window eq "" } {
        continue
      }
      lassign $span found_low found_high
      check [expr { abs($found_low - $low) <= $tolerance && abs($found_high - $high) <= $tolerance }] \
        [format "band at %.3f to %.3f um, a ninth of the die width at %.3f to %.3f um" \
           [microns $block $found_low] [microns $block $found_high] [microns $block $low] [microns $block $high]]
    }
    set intruders {}
    foreach shape [layer_shapes $block M7] {
      lassign $shape kind owner x_min y_min x_max y_max
      if { [in_band $windows $x_min $x_max] } {
        lappend intruders "$kind $owner at x [format %.3f [microns $block $x_min]]"
      }
    }
    check [expr { [llength $intruders] == 0 }] "no M7 shape inside a band ([llength $intruders] found[expr { [llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : "" }])"

    puts "pins"
    set counts [dict create west 0 east 0 south 0 north 0]
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set name [$bterm getName]
      if { [regexp {^(in_|core_clk$|core_rst_n$)} $name] } {
        set edge west
        set layers {M4 M6}
      } elseif { [regexp {^host_} $name] } {
        set edge east
        set layers {M4 M6}
      } elseif { [regexp {^(up_|mac_clk$|mac_rst_n$)} $name] } {
        set edge south
        set layers {M5}
      } elseif { [regexp {^scan_} $name] } {
        set edge north
        set layers {M5}
      } else {
        lappend misplaced "$name has no edge"
        continue
      }
      dict incr counts $edge
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      if { [llength $boxes] == 0 } {
        lappend misplaced "$name is not placed"
      }
      foreach box $boxes {
        set layer [expr { [$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName] }]
        switch $edge {
          west { set touches [expr { abs([$box xMin] - [$die xMin]) <= $tolerance }] }
          east { set touches [expr { abs([$box xMax] - [$die xMax]) <= $tolerance }] }
          south { set touches [expr { abs([$box yMin] - [$die yMin]) <= $tolerance }] }
          north { set touches [expr { abs([$box yMax] - [$die yMax]) <= $tolerance }] }
        }
        if { !$touches || $layer ni $layers } {
          lappend misplaced "$name on $layer off the $edge edge or layers $layers"
        }
      }
    }
    dict for {edge count} $counts {
      check [expr { $count > 0 }] "$count pins on the $edge edge"
    }
    foreach name [list core_clk core_rst_n mac_clk mac_rst_n scan_en in_tvalid in_tready host_tvalid host_tready up_tvalid up_tready] {
      check [expr { [$block findBTerm $name] ne "NULL" }] "port $name present"
    }
    check [expr { [llength $misplaced] == 0 }] "every pin on its edge and layer ([llength $misplaced] misplaced[expr { [llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : "" }])"
  }

  puts "scan chains"
  if { $stage eq "floorplan" } {
    note "chains are stitched after global placement, so none are read at the floorplan"
  } else {
    set chain_file [setting CHECK_CHAINS]
    if { ![file readable $chain_file] } {
      error "cannot read $chain_file"
    }
    set handle [open $chain_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set chains [dict create]
    set seen [dict create]
    set current ""
    set number 0
    foreach line $lines {
      incr number
      if { [regexp {^\s*(#.*)?$} $line] } {
        continue
      }
      if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+([01])\s*$} $line -> index clock length inversion] } {
        if { [dict exists $chains $index] } {
          error "$chain_file line $number: chain $index appears twice"
        }
        set current $index
        dict set chains $index [dict create clock $clock length $length members {}]
      } elseif { $current ne "" && [regexp {^(\S+)\s+([01])\s*$} $line -> instance inversion] } {
        dict with chains $current { lappend members $instance }
        dict incr seen $instance
      } else {
        error "$chain_file line $number is not understood: $line"
      }
    }
  }
  if { $stage eq "routed" } {
    note "the chain file is read for the spare flops only, and the chains themselves are checked at placement"
  } elseif { $stage eq "placed" } {
    check [expr { [dict size $chains] == 16 }] "[dict size $chains] chains (16)"
    set expected {}
    for { set index 0 } { $index < [dict size $chains] } { incr index } {
      lappend expected $index
    }
    check [expr { [lsort -integer [dict keys $chains]] eq $expected }] "chains numbered from 0 without gaps"
    set listed 0
    dict for {index chain} $chains {
      set clock [dict get $chain clock]
      set members [dict get $chain members]
      set domains {}
      set missing 0
      foreach instance $members {
        set inst [$block findInst $instance]
        if { $inst eq "NULL" } {
          incr missing
          continue
        }
        set pin [$inst findITerm CLK]
        lappend domains [expr { $pin eq "NULL" ? "none" : [clock_port $block $pin] }]
      }
      incr listed [llength $members]
      set domains [lsort -unique $domains]
      set ok [expr { [llength $members] == [dict get $chain length] && [llength $members] > 0 && $missing == 0 }]
      set ok [expr { $ok && $domains eq [list $clock] && $clock in {core_clk mac_clk} }]
      check $ok "chain $index on $clock: [llength $members] of [dict get $chain length] flops listed, $missing not in the layout, clocked by [join $domains { and }]"
    }
    set repeated [llength [lmap {instance count} $seen { if { $count > 1 } { set instance } else { continue } }]]
    check [expr { $repeated == 0 }] "$repeated flops in more than one chain"
    set scan_flops 0
    foreach inst [$block getInsts] {
      if { [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" } {
        incr scan_flops
      }
    }
    check [expr { $listed == $scan_flops }] "$listed chained flops, $scan_flops scan flops in the layout"
  }

  puts "spare cells"
  if { $stage eq "floorplan" } {
    note "spares are added after global placement, so none are read at the floorplan"
  } else {
    set plan $::repository/flow/spare_plan.tcl
    if { ![file readable $plan] } {
      error "cannot read $plan"
    }
    source $plan
    set kinds [dict keys $::spare_cells]

    # spares by cluster, and the logic that they serve
    set clusters [dict create]
    set misnamed {}
    set logic {}
    set clock_tree [dict create]
    set counted 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
        continue
      }
      set name [$inst getName]
      if { [string match spare_* $name] } {
        if { [regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} $name -> cluster kind number] && $kind in $kinds } {
          dict lappend clusters $cluster [list $inst $kind $number]
        } else {
          lappend misnamed $name
        }
        continue
      }
      incr counted
      if { [$master getType] in {CORE_TIEHIGH CORE_TIELOW} } {
        continue
      }
      # A cell with every pin on a clock net is a buffer of the clock tree. It is left out of
      # the reach, as a metal-only change keeps the clock tree. Clock gates, enabled by logic, stay in.
      set signals 0
      set clocked 0
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
          continue
        }
        incr signals
        if { [[$iterm getNet] getSigType] eq "CLOCK" } {
          incr clocked
        }
      }
      if { $signals > 0 && $clocked == $signals } {
        dict set clock_tree $name 1
      }
      set box [$inst getBBox]
      lappend logic $name [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    }
    check [expr { [llength $misnamed] == 0 }] \
      "every spare named spare_NN_KIND_K with a kind of the plan ([llength $misnamed] otherwise[expr { [llength $misnamed] ? ": [join [lrange $misnamed 0 4] {, }]" : "" }])"

    # recipes
    set mismatched {}
    set spare_count 0
    dict for {cluster members} $clusters {
      set found [dict create]
      set numbers_ok 1
      foreach member $members {
        lassign $member inst kind number
        dict incr found $kind
        if { [[$inst getMaster] getName] ne [dict get $::spare_cells $kind] } {
          lappend mismatched "[$inst getName] is [[$inst getMaster] getName]"
        }
      }
      foreach member $members {
        lassign $member inst kind number
        if { $number >= [dict get $found $kind] } {
          set numbers_ok 0
        }
      }
      if { !$numbers_ok || [lsort -stride 2 $found] ne [lsort -stride 2 $::spare_cluster] } {
        lappend mismatched "spare_$cluster holds [lsort -stride 2 $found]"
      }
      incr spare_count [llength $members]
    }
    check [expr { [llength $mismatched] == 0 }] \
      "every cluster the plan's cells in the plan's masters ([llength $mismatched] wrong[expr { [llength $mismatched] ? ": [join [lrange $mismatched 0 2] {; }]" : "" }])"
    check [expr { $spare_count > 0 }] "[dict size $clusters] clusters, $spare_count spare cells"
    set share [expr { $counted ? 100.0 * $spare_count / $counted : 0.0 }]
    check [expr { $share <= 4.0 }] \
      [format "spares %.2f%% of the %d %s standard cells that are not taps, fill or spares (at most 4%%)" $share $counted $stage]

    # ties, open outputs and the flops
    set loose {}
    set flop_faults {}
    set flops {}
    dict for {cluster members} $clusters {
      set low spare_${cluster}_tie_low
      set high spare_${cluster}_tie_high
      foreach member $members {
        lassign $member inst kind number
        if { $kind eq "flop" } {
          lappend flops [$inst getName]
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} } {
            continue
          }
          set pin [$mterm getName]
          set net [$iterm getNet]
          set on [expr { $net eq "NULL" ? "no net" : [$net getName] }]
          if { $kind eq "flop" } {
            switch -- $pin {
              D { set ok [expr { $on eq $low }] }
              CLK { set ok [expr { [clock_port $block $iterm] eq "core_clk" }] }
              SE { set ok [expr { [clock_port $block $iterm] eq "scan_en" }] }
              default { set ok [expr { $net ne "NULL" }] }
            }
            if { !$ok } {
              lappend flop_faults "[$inst getName]/$pin on $on"
            }
            continue
          }
          if { $kind eq "tiehi" } {
            set ok [expr { [$iterm isOutputSignal] && $on eq $high }]
          } elseif { $kind eq "tielo" } {
            set ok [expr { [$iterm isOutputSignal] && $on eq $low }]
          } elseif { [$iterm isInputSignal] } {
            set ok [expr { $on in [list $low $high] }]
          } else {
            set ok [expr { $net eq "NULL" }]
          }
          if { !$ok } {
            lappend loose "[$inst getName]/$pin on $on"
          }
        }
      }
      foreach name [list $low $high] {
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          if { ![string match spare_${cluster}_* [[$iterm getInst] getName]] } {
            lappend loose "$name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loose "$name reaches port [$bterm getName]"
        }
      }
    }
    check [expr { [llength $loose] == 0 }] \
      "spare inputs on their own cluster's ties, outputs open ([llength $loose] wrong[expr { [llength $loose] ? ": [join [lrange $loose 0 4] {, }]" : "" }])"
    check [expr { [llength $flop_faults] == 0 }] \
      "spare flops with D on their own tie_low, CLK from core_clk, SE from scan_en, SI and QN on nets ([llength $flop_faults] wrong[expr { [llength $flop_faults] ? ": [join [lrange $flop_faults 0 4] {, }]" : "" }])"
    set unchained [lmap name $flops { expr { [dict exists $seen $name] ? [continue] : $name } }]
    check [expr { [llength $unchained] == 0 }] \
      "[llength $flops] spare flops, [expr { [llength $flops] - [llength $unchained] }] of them in the chains[expr { [llength $unchained] ? " (not: [join [lrange $unchained 0 4] {, }])" : "" }]"

    # recirculation mouth
    if { [llength $recirculation] == 2 } {
      lassign [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $recirculation] west east
      set south [expr { min([[$west getBBox] yMin], [[$east getBBox] yMin]) }]
      set zone [list [expr { [[$west getBBox] xMax] - 6 * $units }] [expr { $south - 16 * $units }] \
        [expr { [[$east getBBox] xMin] + 6 * $units }] [expr { $south + 12 * $units }]]
      lassign $zone x_min y_min x_max y_max
      set inside {}
      dict for {cluster members} $clusters {
        foreach member $members {
          set box [[lindex $member 0] getBBox]
          if { [$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max } {
            lappend inside [[lindex $member 0] getName]
          }
        }
      }
      check [expr { [llength $inside] == 0 }] [format "no spare in the recirculation mouth at x %.2f to %.2f um, y %.2f to %.2f um (%d inside%s)" \
        [microns $block $x_min] [microns $block $x_max] [microns $block $y_min] [microns $block $y_max] \
        [llength $inside] [expr { [llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : "" }]]
    } else {
      check 0 "recirculation mouth not found, so spares are not checked against it"
    }

    # reach
    # Cells are binned by 2 um. Each 16 um tile, then each bin, keeps only the clusters
    # that can hold the nearest spare of some kind to a point of it. Only a cluster that
    # holds every kind bounds the search.
    set started [clock milliseconds]
    set spots [dict create]
    set extents {}
    dict for {cluster members} $clusters {
      set xs {}
      set ys {}
      foreach member $members {
        lassign $member inst kind number
        set box [$inst getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
        dict lappend spots $cluster,$kind $x $y
        lappend xs $x
        lappend ys $y
      }
      set complete [expr { [llength [lsort -unique [lmap member $members { lindex $member 1 }]]] == [llength $kinds] }]
      lappend extents [list $cluster $complete [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    set present [lsort -unique [lmap key [dict keys $spots] { lindex [split $key ,] 1 }]]
    set reach_map [spare_reach_map $block]
    set bin 2.0
    set tile 8
    set span [expr { $tile * $bin }]
    set bins [dict create]
    foreach {name x y} $logic {
      dict lappend bins "[expr { int(floor($x / $bin)) }] [expr { int(floor($y / $bin)) }]" $name $x $y
    }
    set tiles [dict create]
    foreach key [dict keys $bins] {
      lassign $key i j
      dict lappend tiles "[expr { $i / $tile }] [expr { $j / $tile }]" $key
    }
    set choices [dict create]
    set reaches [dict create]
    set totals [dict create]
    set margins [dict create]
    set closest [dict create]
    set misses {}
    set clock_count 0
    set clock_margin 1e9
    set clock_worst ""
    dict for {tile_key keys} $tiles {
      lassign $tile_key ti tj
      set near_tile [nearest_clusters $extents [expr { $ti * $span }] [expr { $tj * $span }] [expr { ($ti + 1) * $span }] [expr { ($tj + 1) * $span }]]
      foreach key $keys {
        lassign $key i j
        set near [lmap entry [nearest_clusters $near_tile [expr { $i * $bin }] [expr { $j * $bin }] [expr { ($i + 1) * $bin }] [expr { ($j + 1) * $bin }]] { lindex $entry 0 }]
        if { ![dict exists $choices $near] } {
          set points {}
          foreach kind $present {
            set spares {}
            foreach cluster $near {
              if { [dict exists $spots $cluster,$kind] } {
                lappend spares {*}[dict get $spots $cluster,$kind]
              }
            }
            lappend points $kind $spares
          }
          dict set choices $near $points
        }
        set points [dict get $choices $near]
        foreach {name x y} [dict get $bins $key] {
          if { [dict exists $reach_map $name] } {
            lassign [dict get $reach_map $name] unit reach
          } else {
            set unit "top level"
            set reach [dict get $::spare_reach other]
          }
          set worst 0.0
          set worst_kind ""
          foreach {kind spares} $points {
            set nearest 1e9
            foreach {spare_x spare_y} $spares {
              set distance [expr { abs($x - $spare_x) + abs($y - $spare_y) }]
              if { $distance < $nearest } {
                set nearest $distance
              }
            }
            if { $nearest > $worst } {
              set worst $nearest
              set worst_kind $kind
            }
          }
          if { [dict exists $clock_tree $name] } {
            incr clock_count
            if { $reach - $worst < $clock_margin } {
              set clock_margin [expr { $reach - $worst }]
              set clock_worst [format "%s %s at %.2f um, reach %.1f um" $name $worst_kind $worst $reach]
            }
            continue
          }
          if { ![dict exists $reaches $unit] } {
            dict set reaches $unit $reach
            dict set margins $unit 1e9
          }
          dict incr totals $unit
          if { $reach - $worst < [dict get $margins $unit] } {
            dict set margins $unit [expr { $reach - $worst }]
            dict set closest $unit "$name $worst_kind"
          }
          if { $worst > $reach } {
            lappend misses [format "%s %s at %.2f um" $name $worst_kind $worst]
          }
        }
      }
    }
    foreach unit [lsort [dict keys $totals]] {
      note [format "%-16s %6d cells, reach %4.1f um, worst margin %6.2f um (%s)" $unit [dict get $totals $unit] [dict get $reaches $unit] [dict get $margins $unit] [dict get $closest $unit]]
    }
    if { $clock_count > 0 } {
      note [format "%d clock tree buffers left out of the reach, as a metal-only change keeps the clock tree (worst margin %.2f um, %s)" \
        $clock_count $clock_margin $clock_worst]
    }
    note [format "distances of %d cells to %d spares in %.1f s" [expr { [llength $logic] / 3 }] $spare_count [expr { ([clock milliseconds] - $started) / 1000.0 }]]
    check [expr { [llength $present] > 0 && [llength $misses] == 0 }] \
      [format "every logic cell within its unit's reach of a spare of each of %d kinds (%d cells out of reach%s)" \
         [llength $present] [llength $misses] [expr { [llength $misses] ? ": [join [lrange $misses 0 4] {, }]" : "" }]]
  }

  if { $stage ne "routed" } {
    puts "routing layers"
    set config [setting CHECK_CONFIG $::repository/flow/config.mk]
    if { ![file readable $config] } {
      error "cannot read $config"
    }
    set bottom [flow_setting $config MIN_ROUTING_LAYER]
    set top [flow_setting $config MAX_ROUTING_LAYER]
    check [expr { $bottom eq "M2" }] "MIN_ROUTING_LAYER is [expr { $bottom eq "" ? "not set" : $bottom }] (M2)"
    check [expr { $top eq "M6" }] "MAX_ROUTING_LAYER is [expr { $top eq "" ? "not set" : $top }] (M6, M7 being the grid's)"
    set removed [lmap name {M8 M9 V7 V8} { expr { [$tech findLayer $name] ne "NULL" ? $name : [continue] } }]
    check [expr { [llength $removed] == 0 }] "technology without M8, M9, V7 and V8[expr { [llength $removed] ? " (has $removed)" : "" }]"
    set wrong [dict create]
    set segments 0
    foreach {kind layer box net} [signal_shapes $block] {
      incr segments
      if { $kind eq "segment" && $layer ni {M2 M3 M4 M5 M6} } {
        dict incr wrong $layer
      }
      if { $kind eq "via" && $layer ni {M1 M2 M3 M4 M5 M6} } {
        dict incr wrong $layer
      }
    }
    if { $segments == 0 } {
      note "no signal routing in the DEF, so only the settings and technology are checked"
    }
    check [expr { [dict size $wrong] == 0 }] "signal routing on M2 to M6 only ([expr { [dict size $wrong] ? $wrong : "none elsewhere" }])"
  }
} message] } {
  puts "check_floorplan: FAIL ($message)"
  exit 1
}

verdict check_floorplan
