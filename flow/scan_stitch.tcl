proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_clock_inputs {inst} {
  set inputs {}
  foreach iterm [scan_inputs $inst] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port behind a net, back through buffers, inverters and clock gates
proc scan_clock_port {net} {
  for { set depth 0 } { $net != "NULL" && $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set inputs [scan_clock_inputs $inst]
    if { [llength $inputs] == 0 } {
      set inputs [scan_inputs $inst]
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# clocks of the registers and macros whose outputs reach a net
proc scan_source_clocks {net domain_of memo_name} {
  upvar 1 $memo_name memo
  if { [info exists memo($net)] } {
    return $memo($net)
  }
  set memo($net) {}
  set driver [scan_driver $net]
  if { $driver == "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set clocks {}
  if { [dict exists $domain_of $inst] } {
    set clocks [dict get $domain_of $inst]
  } else {
    foreach iterm [scan_inputs $inst] {
      set input_net [$iterm getNet]
      if { $input_net != "NULL" } {
        lappend clocks {*}[scan_source_clocks $input_net $domain_of memo]
      }
    }
    set clocks [lsort -unique $clocks]
  }
  set memo($net) $clocks
  return $clocks
}

# serpentine through bands of flops, north to south or south to north
proc scan_serpentine {flops location_of southward} {
  if { [llength $flops] < 2 } {
    return $flops
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [dict get $location_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1) }]
  set height [expr { max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1) }]
  set count [llength $flops]
  set band_size [expr { max(1, int(round(sqrt(3.0 * $count * $width / $height)))) }]

  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[dict get $location_of $inst]]
  }
  if { $southward } {
    set keyed [lsort -real -decreasing -index 2 $keyed]
  } else {
    set keyed [lsort -real -increasing -index 2 $keyed]
  }
  set order {}
  set direction -increasing
  for { set first 0 } { $first < $count } { incr first $band_size } {
    set band [lrange $keyed $first [expr { $first + $band_size - 1 }]]
    foreach entry [lsort -real $direction -index 1 $band] {
      lappend order [lindex $entry 0]
    }
    set direction [expr { $direction == "-increasing" ? "-decreasing" : "-increasing" }]
  }
  return $order
}

set block [ord::get_db_block]

# scan ports
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  if { [$block findBTerm "scan_out\[$chain_count\]"] == "NULL" } {
    error "scan stitch: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if { $chain_count == 0 } {
  error "scan stitch: the design has no scan_in ports"
}

# scan flops and every other clocked cell
set scan_flops {}
set clocked {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
    lappend scan_flops $inst
  }
  if { [llength [scan_clock_inputs $inst]] > 0 || [[$inst getMaster] isBlock] } {
    lappend clocked $inst
  }
}
if { [llength $scan_flops] < $chain_count } {
  error "scan stitch: [llength $scan_flops] scan flops for $chain_count chains"
}

# clock domain of each clocked cell
# A flop behind a clock gate or buffer belongs to the clock port at the
# root of its clock net. Macro pins carry no clock use, so every macro input
# is traced and kept where it reaches a flop's clock port.
set port_of_net [dict create]
set domain_of [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  if { ![dict exists $port_of_net $net] } {
    set port [expr { $net == "NULL" ? "" : [scan_clock_port $net] }]
    if { $port == "" } {
      error "scan stitch: the clock of [$inst getName] reaches no port"
    }
    dict set port_of_net $net $port
  }
  dict set domain_of $inst [dict get $port_of_net $net]
}
set clock_ports [lsort -unique [dict values $port_of_net]]
foreach inst $clocked {
  if { [dict exists $domain_of $inst] } {
    continue
  }
  set pins [scan_clock_inputs $inst]
  if { [[$inst getMaster] isBlock] } {
    set pins [scan_inputs $inst]
  }
  set ports {}
  foreach iterm $pins {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { ![dict exists $port_of_net $net] } {
      dict set port_of_net $net [scan_clock_port $net]
    }
    set port [dict get $port_of_net $net]
    if { [lsearch -exact $clock_ports $port] >= 0 } {
      lappend ports $port
    }
  }
  dict set domain_of $inst [lsort -unique $ports]
}

# crossing receivers
# A flop whose data input is reached from another clock domain is a
# synchronizer's first stage (or a qualified crossing's receiver). No chain may
# end on one, because its output would then reach scan_out unsynchronized.
unset -nocomplain source_memo
array set source_memo {}
set receivers [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach clock [scan_source_clocks $net $domain_of source_memo] {
    if { $clock != [dict get $domain_of $inst] } {
      dict set receivers $inst 1
    }
  }
}

# flops by domain
set location_of [dict create]
set members [dict create]
foreach inst $scan_flops {
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict set location_of $inst [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict lappend members [dict get $domain_of $inst] $inst
}
set domains [lsort [dict keys $members]]
if { [llength $domains] > $chain_count } {
  error "scan stitch: [llength $domains] clock domains for $chain_count chains"
}

# chains per domain
# Each domain gets at least one chain and otherwise a share in proportion to
# its flops, the leftover chains going to the largest remainders.
set total [llength $scan_flops]
set chains_of [dict create]
set assigned 0
set remainders {}
foreach domain $domains {
  set quota [expr { double($chain_count) * [llength [dict get $members $domain]] / $total }]
  set chains [expr { max(1, int($quota)) }]
  dict set chains_of $domain $chains
  incr assigned $chains
  lappend remainders [list $domain [expr { $quota - $chains }]]
}
set remainders [lsort -real -decreasing -index 1 $remainders]
for { set i 0 } { $assigned < $chain_count } { incr i } {
  set domain [lindex $remainders [expr { $i % [llength $remainders] }] 0]
  dict incr chains_of $domain
  incr assigned
}
for { set i [expr { [llength $remainders] - 1 }] } { $assigned > $chain_count } { incr i -1 } {
  set domain [lindex $remainders [expr { $i % [llength $remainders] }] 0]
  if { [dict get $chains_of $domain] > 1 } {
    dict incr chains_of $domain -1
    incr assigned -1
  }
}

# order each chain
# A domain is cut into upright stripes of equal flop count, one a chain. Each
# chain runs south through the west half of its stripe and back north through
# the east half, so both ends lie near the scan pins on the north edge.
set chains {}
foreach domain $domains {
  set by_x {}
  foreach inst [dict get $members $domain] {
    lappend by_x [list $inst {*}[dict get $location_of $inst]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set count [llength $by_x]
  set stripes [dict get $chains_of $domain]
  for { set k 0 } { $k < $stripes } { incr k } {
    set first [expr { $k * $count / $stripes }]
    set last [expr { ($k + 1) * $count / $stripes - 1 }]
    set stripe {}
    foreach entry [lrange $by_x $first $last] {
      lappend stripe [lindex $entry 0]
    }
    set half [expr { [llength $stripe] / 2 }]
    set order [concat \
      [scan_serpentine [lrange $stripe 0 [expr { $half - 1 }]] $location_of 1] \
      [scan_serpentine [lrange $stripe $half end] $location_of 0]]

    if { [dict exists $receivers [lindex $order end]] } {
      for { set j [expr { [llength $order] - 2 }] } { $j >= 0 } { incr j -1 } {
        if { ![dict exists $receivers [lindex $order $j]] } {
          break
        }
      }
      if { $j < 0 } {
        error "scan stitch: every flop of a $domain chain is a crossing receiver"
      }
      set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
    }
    lappend chains [list $domain $order]
  }
}

# scan pins to chains, west to east
set pin_order {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
  lappend pin_order [list $i [$box xMin]]
}
set pin_order [lsort -integer -index 1 $pin_order]
set chain_order {}
set k 0
foreach chain $chains {
  set head [lindex $chain 1 0]
  lappend chain_order [list $k [lindex [dict get $location_of $head] 0]]
  incr k
}
set chain_order [lsort -real -index 1 $chain_order]

# stitch
set records {}
foreach pin $pin_order entry $chain_order {
  set index [lindex $pin 0]
  lassign [lindex $chains [lindex $entry 0]] domain order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set loads [$net getITerms]
  set buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
  if { $buffer != "NULL" && [regexp {^BUF} [[$buffer getMaster] getName]] } {
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out replaces its tie, keeping any buffers after the tie
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set inversions 0
  set tail NULL
  set driver [expr { $port_net == "NULL" ? "NULL" : [scan_driver $port_net] }]
  while { $driver != "NULL" } {
    set master [[$driver getInst] getMaster]
    set inputs [scan_inputs [$driver getInst]]
    if { [llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]] } {
      break
    }
    if { [regexp {^INV} [$master getName]] } {
      incr inversions
    }
    set tail [lindex $inputs 0]
    set driver [expr { [$tail getNet] == "NULL" ? "NULL" : [scan_driver [$tail getNet]] }]
  }
  # a chain end of an earlier stitch may stand where the tie was
  if { $driver != "NULL" && [llength [scan_inputs [$driver getInst]]] > 0 && [[$driver getInst] findITerm SI] == "NULL" } {
    error "scan stitch: scan_out\[$index\] is driven by [[$driver getInst] getName], not by a tie"
  }
  if { $tail == "NULL" } {
    # no buffer stood behind the tie, so the chain end gets one of its own at the pin
    if { $port_net != "NULL" } {
      $scan_out disconnect
    }
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set pin_box [$scan_out getBBox]
    $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [$buffer_master getHeight]}]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$port_buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set old_net $port_net
  } else {
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $net
  }
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr sinks
      }
    }
    if { $sinks == 0 } {
      set tie [scan_driver $old_net]
      odb::dbNet_destroy $old_net
      if { $tie != "NULL" && [llength [scan_inputs [$tie getInst]]] == 0 } {
        odb::dbInst_destroy [$tie getInst]
      }
    }
  }

  # every scan flop inverts from SI to QN
  set parity [expr { ([llength $order] + $inversions) % 2 }]
  lappend records [list $index $domain $order $parity]
}

# supplies of the pin buffers
global_connect

# chain file for the shift simulation
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}
set out [open $chain_file w]
puts $out "# chain INDEX CLOCK LENGTH INVERSION, then per flop: INSTANCE INVERSION_AT_QN"
foreach record [lsort -integer -index 0 $records] {
  lassign $record index domain order parity
  puts $out "chain $index $domain [llength $order] $parity"
  set inversion 0
  foreach inst $order {
    set inversion [expr { 1 - $inversion }]
    puts $out "[$inst getName] $inversion"
  }
  puts "scan stitch: chain $index on $domain, [llength $order] flops, inversion $parity"
}
close $out
write_verilog [file join [file dirname $chain_file] scan_stitched.v]

# crossing receivers, which a later ordering of the chains must also keep off the ends
set out [open [file join [file dirname $chain_file] scan_receivers.txt] w]
foreach inst [lsort [lmap inst [dict keys $receivers] {$inst getName}]] {
  puts $out $inst
}
close $out
puts "scan stitch: [llength $scan_flops] flops in $chain_count chains, [dict size $receivers] crossing receivers kept off chain ends, chains in $chain_file"

# port nets, now that scan_out has its buffers
source [file join [file dirname [info script]] port_nets.tcl]
