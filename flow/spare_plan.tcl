# spare kinds and their cells
# The kit has no mux cell, so a two-input mux is an AO22 with an inverter on the select.
# Gates take the low threshold voltage of the logic, the flop the regular one of the
# other scan flops.
set ::spare_cells [dict create \
  nand2 NAND2x1_ASAP7_75t_L \
  nor2 NOR2x1_ASAP7_75t_L \
  inv INVx1_ASAP7_75t_L \
  aoi22 AOI22x1_ASAP7_75t_L \
  oai22 OAI22x1_ASAP7_75t_L \
  xor2 XOR2x1_ASAP7_75t_L \
  ao22 AO22x1_ASAP7_75t_L \
  buf2 BUFx2_ASAP7_75t_L \
  buf4 BUFx4_ASAP7_75t_L \
  hold HB1xp67_ASAP7_75t_L \
  flop SDFHx1_ASAP7_75t_R \
  gate ICGx1_ASAP7_75t_L \
  tiehi TIEHIx1_ASAP7_75t_L \
  tielo TIELOx1_ASAP7_75t_L]

# cells of a cluster, ties first
set ::spare_cluster {tiehi 1 tielo 1 nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xor2 1 ao22 1 buf2 1 buf4 1 hold 1 flop 1 gate 1}

# reach from a cell to the nearest spare of each kind, by unit, in um
# Derived in the specification (section Spare cells and metal-only changes) from each
# unit's worst setup slack at SS, and never above 30 um: on route-22 for the block, where
# every unit derives more than 30 um, and on route-29 for the compact.
set spare_level esw
foreach name {CHECK_LEVEL LEVEL} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set spare_level $::env($name)
    break
  }
}
if {$spare_level eq "esw-compact"} {
  set ::spare_reach [dict create u_recirc 24.5 u_host_egress 28.0 other 30.0]
} else {
  set ::spare_reach [dict create other 30.0]
}

# cut from the reach where the plan bins a cell, in um
# The block cuts 3 um everywhere: 1 um from a cell to its bin's centre, up to 1.5 um from
# a cluster's site to its cells, and the legalizer's moves. The compact cuts 2.5 um plus
# the 99th percentile of its unit's own cells' movement from global placement to the
# routed block, and bins each clock gate once more at the middle of its registers, where
# the tree builder takes it, with 2.5 um plus the farthest that the unit's gates landed
# from there. Both are make unit-movement's figures on route-33; other cells keep 3 um.
if {$spare_level eq "esw-compact"} {
  set ::spare_cut [dict create u_arbiter 13.6 u_config 4.0 u_delay_line 5.4 u_dispatch 3.8 u_editor 7.6 \
    u_host_egress 4.1 u_ingress 4.1 u_lookup 6.1 u_parser 4.0 u_recirc 4.2 u_uplink_fifo 4.3 other 3.0]
  set ::spare_gate_cut [dict create u_arbiter 7.5 u_config 6.7 u_delay_line 17.3 u_dispatch 11.8 u_editor 9.4 \
    u_host_egress 12.3 u_ingress 5.4 u_lookup 10.9 u_parser 12.3 u_recirc 13.5 u_uplink_fifo 5.0 other 3.0]
} else {
  set ::spare_cut [dict create other 3.0]
  set ::spare_gate_cut {}
}

proc spare_cut_of {cuts unit} {
  if {[dict exists $cuts $unit]} {
    return [dict get $cuts $unit]
  }
  return [dict get $cuts other]
}

proc spare_reach_of {name} {
  set unit [lindex [split $name .] 0]
  if {[dict exists $::spare_reach $unit]} {
    return [dict get $::spare_reach $unit]
  }
  return [dict get $::spare_reach other]
}

# unit and reach of every standard cell but the spares, by name
# Registers carry their unit's name, but synthesis and repair name gates and buffers
# freely. Such a cell takes the unit of the tightest reach among the named cells that share
# a net with it, spread over up to eight steps of logic. Nets of more than 32 pins (clock,
# reset and scan enable trees) are not followed, and a cell that nothing reaches takes the
# reach of every other unit.
proc spare_reach_map {block} {
  set unit_of [dict create]
  set open [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set unit [lindex [split $name .] 0]
    if {$unit ne $name} {
      dict set unit_of $name $unit
    } else {
      dict set open $name 1
    }
  }
  set groups {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 32} {
      continue
    }
    lappend groups [lmap iterm $iterms {[$iterm getInst] getName}]
  }
  for {set step 0} {$step < 8 && [dict size $open] > 0} {incr step} {
    set found [dict create]
    foreach names $groups {
      set best ""
      foreach name $names {
        if {[dict exists $unit_of $name]} {
          set unit [dict get $unit_of $name]
          if {$best eq "" || [spare_reach_of $unit.] < [spare_reach_of $best.]} {
            set best $unit
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      foreach name $names {
        if {[dict exists $open $name] && (![dict exists $found $name] || [spare_reach_of $best.] < [spare_reach_of [dict get $found $name].])} {
          dict set found $name $best
        }
      }
    }
    dict for {name unit} $found {
      dict set unit_of $name $unit
      dict unset open $name
    }
  }
  set map [dict create]
  dict for {name unit} $unit_of {
    dict set map $name [list $unit [spare_reach_of $unit.]]
  }
  dict for {name -} $open {
    dict set map $name [list "top level" [dict get $::spare_reach other]]
  }
  return $map
}
