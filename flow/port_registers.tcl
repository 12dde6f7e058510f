# Port registers of the compact derivative, chain heads and tails among them, are to stay
# within 20 ps of their clock's mean arrival at both corners. A register more than 10 ps
# off at either corner is tried on the four buffer nets of its own clock domain, within
# 60 um, that read closest to the mean, and stays where it arrives closest at its worse
# corner. An early register that no net serves better gets a clock buffer of its own.
# A register hung on a gate's own net was 84.6 ps slow in edge at TT (route-31), so gate
# nets are not tried.
set port_register_limit 10.0
set port_register_reach [expr {60 * $dbu}]
# a leaf takes at most four moved registers, so that its load and arrival stay as read
set port_register_per_net 4
set moved_to [dict create]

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

# arrival on a net at both corners: the mean of up to four of its register clock pins, or
# its driver's output where it drives no register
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
  if {[llength $pins] == 0} {
    set driver [$net getFirstOutput]
    set pins [list [string cat [[$driver getInst] getName] / [[$driver getMTerm] getName]]]
  }
  set pins [lrange $pins 0 3]
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [lindex [clock_arrival $pin slow] 1]}]
    set fast [expr {$fast + [lindex [clock_arrival $pin fast] 1]}]
  }
  set result [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
  set ::net_arrival_cache($net) $result
  return $result
}

proc port_register_miss {pin_name clock} {
  set slow [lindex [clock_arrival $pin_name slow] 1]
  set fast [lindex [clock_arrival $pin_name fast] 1]
  list [expr {max(abs($slow - $::port_mean($clock,slow)), abs($fast - $::port_mean($clock,fast)))}] \
    [expr {$slow - $::port_mean($clock,slow)}]
}

# Where most port registers of a clock gate arrive off the mean together, as the 298 of
# u_host_egress's output gate did by 30 ps on one placement, no leaf of the gate's own tree
# serves them better. Such a gate is tried on the four nets of the ungated tree within reach
# that should bring its port registers' mean closest, before the registers are looked at
# one by one.
estimate_parasitics -placement
set port_names [dict create]
foreach name [port_register_cells] {
  dict set port_names $name 1
}

proc gate_port_offset {pins clock} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [lindex [clock_arrival $pin slow] 1]}]
    set fast [expr {$fast + [lindex [clock_arrival $pin fast] 1]}]
  }
  set count [llength $pins]
  list [expr {$slow / $count - $::port_mean($clock,slow)}] [expr {$fast / $count - $::port_mean($clock,fast)}]
}

set gate_moves 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set clock_pin [$gate findITerm CLK]
  if {$gated eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pins {}
  foreach sink [lindex [clock_sinks $gated] 0] {
    set name [[$sink getInst] getName]
    if {[dict exists $port_names $name] || [dict exists $port_names [string map {\\ {}} $name]]} {
      lappend pins [string cat $name /CLK]
    }
  }
  if {[llength $pins] < 8} {
    continue
  }
  set clock [lindex [clock_arrival [lindex $pins 0] slow] 0]
  foreach corner {slow fast} {
    if {![info exists ::port_mean($clock,$corner)]} {
      set ::port_mean($clock,$corner) [mean_clock_arrival $clock $corner]
    }
  }
  lassign [gate_port_offset $pins $clock] slow fast
  set miss [expr {max(abs($slow), abs($fast))}]
  if {$miss <= $port_register_limit} {
    continue
  }

  # nets ranked by the shift of the gate's clock pin that each should give
  set own_net [$clock_pin getNet]
  set own_slow [lindex [clock_arrival [string cat [$gate getName] /CLK] slow] 1]
  set domain [clock_domain_net $own_net]
  lassign [center [$gate getBBox]] x y
  set ranked {}
  foreach net [concat [list $domain] [tree_nets $domain]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $own_net || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_register_reach} {
      continue
    }
    set tap [lindex [clock_arrival [string cat [[$driver getInst] getName] /Y] slow] 1]
    lappend ranked [list [expr {abs($slow + $tap - $own_slow)}] $net]
  }
  set best [list $miss $own_net]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    $clock_pin disconnect
    $clock_pin connect [lindex $candidate 1]
    estimate_parasitics -placement
    lassign [gate_port_offset $pins $clock] trial_slow trial_fast
    set result [expr {max(abs($trial_slow), abs($trial_fast))}]
    if {$result < [lindex $best 0] - 2.0} {
      set best [list $result [lindex $candidate 1]]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  estimate_parasitics -placement
  if {[lindex $best 1] ne $own_net} {
    incr gate_moves
    puts [format "clock gate %s: its %d port registers %.1f ps off the mean, moved to %s (%.1f ps)" \
      [$gate getName] [llength $pins] $miss [[lindex $best 1] getName] [lindex $best 0]]
  } else {
    puts [format "clock gate %s: its %d port registers %.1f ps off the mean, no net in reach serves better" \
      [$gate getName] [llength $pins] $miss]
  }
}

set moves {}
set early {}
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
  set clock [lindex [clock_arrival $pin_name slow] 0]
  foreach corner {slow fast} {
    if {![info exists ::port_mean($clock,$corner)]} {
      set ::port_mean($clock,$corner) [mean_clock_arrival $clock $corner]
    }
  }
  lassign [port_register_miss $pin_name $clock] miss offset
  if {$miss <= $port_register_limit} {
    continue
  }

  lassign [center [$inst getBBox]] x y
  set domain [clock_domain_net [$clock_pin getNet]]
  set own_net [$clock_pin getNet]
  set ranked {}
  foreach net [concat [list $domain] [tree_nets $domain]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $own_net || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[dict exists $moved_to $net] && [dict get $moved_to $net] >= $port_register_per_net} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_register_reach} {
      continue
    }
    lassign [net_arrivals $net] net_slow net_fast
    lappend ranked [list [expr {max(abs($net_slow - $::port_mean($clock,slow)), abs($net_fast - $::port_mean($clock,fast)))}] $net]
  }

  # the four nets that read closest are tried with the register on them
  set best [list $miss $own_net]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    set net [lindex $candidate 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set result [lindex [port_register_miss $pin_name $clock] 0]
    if {$result < [lindex $best 0] - 2.0} {
      set best [list $result $net]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  estimate_parasitics -placement
  if {[lindex $best 1] ne $own_net} {
    lappend moves [list $name $miss [lindex $best 1] [lindex $best 0]]
    dict incr moved_to [lindex $best 1]
  } elseif {$offset < 0} {
    lappend early [list $inst $clock_pin $name $clock $miss]
  }
}
foreach move $moves {
  lassign $move name miss net result
  puts [format "port register %s: %.1f ps off the mean, moved to %s (%.1f ps)" $name $miss [$net getName] $result]
}

# early registers with nothing better in reach: a buffer of the size that brings the
# worse corner closest, beside the register
set index 0
set buffered {}
foreach entry $early {
  lassign $entry inst clock_pin name clock miss
  set net [$clock_pin getNet]
  lassign [center [$inst getBBox]] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "port_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "port_clock_$index"]
  $buffer_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin disconnect
  $clock_pin connect $buffer_net
  set best [list $miss ""]
  foreach master {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set result [lindex [port_register_miss [string cat $name /CLK] $clock] 0]
    if {$result < [lindex $best 0] - 1.0} {
      set best [list $result $master]
    }
  }
  if {[lindex $best 1] eq ""} {
    $clock_pin disconnect
    $clock_pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    puts [format "port register %s: %.1f ps early, no buffer brings it closer" $name $miss]
    continue
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  lappend buffered $inst
  puts [format "port register %s: %.1f ps early, on %s of its own (%.1f ps)" $name $miss [lindex $best 1] [lindex $best 0]]
  incr index
}
# buffers whose last register moved away; route-32 kept one that drove nothing
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      puts "port registers: clock buffer [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set emptied 1
    }
  }
}
global_connect

# The new buffers are legalized with every other cell held, so that no buffer stays on its
# register and nothing else moves after the tree stage's last legalization. The registers
# that moved net or got a buffer, and their buffers, stay FIRM through global routing and
# its repair, and are released after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_clock_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set firm {}
foreach move $moves {
  lappend firm [$block findInst [lindex $move 0]]
}
lappend firm {*}$buffered
foreach inst [$block getInsts] {
  if {[string match port_clock_buffer_* [$inst getName]]} {
    lappend firm $inst
  }
}
foreach inst $firm {
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
puts "port registers moved to other tree nets: [llength $moves], given a clock buffer: $index, held FIRM: [llength $firm];\
  clock gates moved: $gate_moves"
