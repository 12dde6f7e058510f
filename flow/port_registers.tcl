# Port registers of the compact derivative, chain heads among them, are held within 20 ps
# of their clock's mean arrival at both corners. A register more than 14 ps off at either
# corner moves to the tree net of its own clock domain, within 40 um, whose registers
# arrive closest to the mean at its worse corner.
set port_register_limit 14.0
set port_register_reach [expr {40 * $dbu}]

proc port_register_cells {} {
  set cells {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
  }
  lappend cells {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells]
  lsort -unique [lmap cell $cells {get_full_name $cell}]
}

# the net that a clock gate, the port or a memory or group buffer drives, above the
# buffers that lead to a register
proc clock_domain_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]] \
        || [string match delay_group_clock_* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# mean arrival of a net's register clock pins at both corners, at most four pins read
proc net_arrivals {net} {
  if {[info exists ::net_arrival_cache($net)]} {
    return $::net_arrival_cache($net)
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* $master] && ![string match ICG* $master]} {
      lappend pins [string cat [[$iterm getInst] getName] /CLK]
    }
  }
  set result {}
  if {[llength $pins] > 0} {
    set pins [lrange $pins 0 3]
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
      set slow [expr {$slow + [lindex [clock_arrival $pin slow] 1]}]
      set fast [expr {$fast + [lindex [clock_arrival $pin fast] 1]}]
    }
    set result [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
  }
  set ::net_arrival_cache($net) $result
  return $result
}

estimate_parasitics -placement
set moves {}
foreach name [port_register_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin_name [string cat $name /CLK]
  lassign [clock_arrival $pin_name slow] clock slow
  lassign [clock_arrival $pin_name fast] - fast
  foreach corner {slow fast} {
    if {![info exists port_mean($clock,$corner)]} {
      set port_mean($clock,$corner) [mean_clock_arrival $clock $corner]
    }
  }
  set miss [expr {max(abs($slow - $port_mean($clock,slow)), abs($fast - $port_mean($clock,fast)))}]
  if {$miss <= $port_register_limit} {
    continue
  }

  lassign [center [$inst getBBox]] x y
  set domain [clock_domain_net [$clock_pin getNet]]
  set best [list $miss [$clock_pin getNet]]
  foreach net [concat [list $domain] [tree_nets $domain]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq [$clock_pin getNet]} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_register_reach} {
      continue
    }
    set arrivals [net_arrivals $net]
    if {$arrivals eq ""} {
      continue
    }
    lassign $arrivals net_slow net_fast
    set expected [expr {max(abs($net_slow - $port_mean($clock,slow)), abs($net_fast - $port_mean($clock,fast)))}]
    if {$expected < [lindex $best 0] - 2.0} {
      set best [list $expected $net]
    }
  }
  if {[lindex $best 1] ne [$clock_pin getNet]} {
    lappend moves [list $clock_pin [lindex $best 1] $name $miss [lindex $best 0]]
  }
}
foreach move $moves {
  lassign $move clock_pin net name miss expected
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "port register %s: %.1f ps off the mean, moved to %s (%.1f ps expected)" $name $miss [$net getName] $expected]
}
puts "port registers moved to other tree nets: [llength $moves]"
