source [file join [file dirname [info script]] spare_plan.tcl]

read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_taken [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A spare is free while its inputs are all on its cluster's tie nets and no output drives
# a net other than a scan link.
proc eco_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {CLK SE SI QN}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a kind to an instance, by Manhattan distance between centres
proc eco_take {kind near} {
  set anchor [[eco_inst $near] getBBox]
  set ax [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
  set ay [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_*_${kind}_* $name] || [dict exists $::eco_taken $name] || ![eco_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $ax) + abs(([$box yMin] + [$box yMax]) / 2 - $ay)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 931 "eco: no free spare $kind"
  }
  dict set ::eco_taken [$best getName] 1
  utl::info FLW 932 [format "eco: %s takes %s (%s), %.1f um from %s" $kind [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] $near]
  return [$best getName]
}

# net on a pin of an instance
proc eco_net_of {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 938 "eco: $name/$pin is on no net"
  }
  return [[$iterm getNet] getName]
}

# net of a repeater tree, of the root's polarity, whose driver stands nearest to an
# instance, so that a new load takes a short branch of a tree instead of its root
proc eco_tree_net {root near} {
  set block [ord::get_db_block]
  set anchor [[eco_inst $near] getBBox]
  set ax [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
  set ay [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
  set best $root
  set best_distance -1
  set queue [list [list [$block findNet $root] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$inversions % 2 == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $ax) + abs(([$box yMin] + [$box yMax]) / 2 - $ay)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [$net getName]
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  utl::info FLW 939 "eco: $best of the tree from $root serves $near"
  return $best
}

# tie net of a spare's own cluster, high or low
proc eco_tie {spare level} {
  regexp {^(spare_[0-9]+)_} $spare -> cluster
  return ${cluster}_tie_$level
}

# pin of an instance onto a net, off whatever net it was on
proc eco_connect {name pin net_name} {
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 933 "eco: $name has no pin $pin"
  }
  set net [eco_net $net_name]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  eco_touch $old
  eco_touch $net
  utl::info FLW 934 "eco: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

# the change's own edits
source $::env(ECO_EDITS)

# Each touched net keeps one driver and at least one load. A spare cluster's tie net may
# lose its last load.
set failures 0
foreach name [lsort [dict keys $::eco_touched]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tie_* $name])} {
    utl::warn FLW 935 "eco: net $name has $drivers drivers and $loads loads"
    incr failures
  }
}
if {$failures > 0} {
  utl::error FLW 936 "eco: $failures touched nets are not driven once and read"
}

# the touched nets lose their wires, and every other net keeps its own
set handle [open $::env(RESULTS_DIR)/eco_touched.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
utl::info FLW 937 "eco: [dict size $::eco_touched] nets touched, [dict size $::eco_taken] spares taken"
write_def $::env(RESULTS_DIR)/eco_patched.def
