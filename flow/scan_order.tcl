# Scan chains are stitched by position after global placement, when the clock
# tree does not exist. Once it is built, neighbouring links of a chain often sit
# on different leaves, or behind different clock gates, and each such link pays
# the skew and the derate of the branches that it crosses in hold buffers. The
# chains are therefore ordered again here: by clock gate, then by clock arrival
# over the leaves of a gate's group and the flops of a leaf. Every chain keeps
# its ports, its clock domain and its scan-out buffers.

set block [ord::get_db_block]

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc order_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains as stitched
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $chain_file]
set chains [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+[01]$} $line -> index clock length]} {
    set current $index
    dict set chains $index [dict create clock $clock length $length members {}]
  } elseif {[regexp {^(\S+)\s+[01]$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 920 "scan order: $name of chain $current is not in the design"
    }
    dict with chains $current {
      lappend members $inst
    }
  } else {
    utl::error FLW 921 "scan order: $chain_file is not understood at: $line"
  }
}
close $handle

# ends of each chain
# The head's scan input net comes from scan_in. The sink is the pin where the
# way to scan_out leaves a net that also carries other loads (the tail's own
# output net, or a buffer that repair put in front of the tail's loads), so
# that only the scan_out branch moves to the new tail.
proc order_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set inversions_of [dict create]
dict for {index chain} $chains {
  set members [dict get $chain members]
  dict set chains $index scan_in_net [[[lindex $members 0] findITerm SI] getNet]

  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail_net [[[lindex $members end] findITerm QN] getNet]
  set inversions 0
  set sink NULL
  while {$sink eq "NULL" || ($net ne $tail_net && [order_input_loads $net] == 1)} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 922 "scan order: scan_out\[$index\] does not lead back to its chain"
    }
    set sink [order_single_input [$driver getInst]]
    if {$sink eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 923 "scan order: [[$driver getInst] getName] stands between chain $index and scan_out"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [$sink getNet]
  }
  dict set chains $index sink $sink
  dict set inversions_of $index $inversions
}

# leaves
set leaf_of [dict create]
set domain_chains [dict create]
dict for {index chain} $chains {
  dict lappend domain_chains [dict get $chain clock] $index
  foreach inst [dict get $chain members] {
    dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
  }
}

# clock gate above each leaf, or the clock port of an ungated leaf
proc order_gate {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [order_single_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set gate_of [dict create]
foreach leaf [lsort -unique [dict values $leaf_of]] {
  set gate [order_gate [$block findNet $leaf]]
  if {$gate eq ""} {
    utl::error FLW 926 "scan order: leaf net $leaf reaches neither a clock gate nor a clock port"
  }
  dict set gate_of $leaf $gate
}

# clock arrival and clock to output of each flop
# Hold is closed at the fast corner, so the order reads the built tree there,
# with placement parasitics. The arrival is taken midway between early and late.
estimate_parasitics -placement
set arrival_of [dict create]
set launch_of [dict create]
foreach inst [dict keys $leaf_of] {
  set cell [get_cells [$inst getName]]
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 927 "scan order: no clock arrives at [$inst getName] at the fast corner"
  }
  dict set arrival_of $inst [expr {($early + $late) / 2}]

  set pin [get_pins -of_objects $cell -filter "name == QN"]
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set output ""
  foreach {-> value} [regexp -all -inline {[rf] (-?[0-9.]+):} $text] {
    if {$output eq "" || $value < $output} {
      set output $value
    }
  }
  if {$output eq ""} {
    utl::error FLW 928 "scan order: no arrival at the output of [$inst getName] at the fast corner"
  }
  dict set launch_of $inst [expr {$output - $early}]
}

# On a link within one leaf, clock to output must cover the hold time, 10 ps of
# uncertainty and the repair's 20 ps margin, about 37 ps at the fast corner. A
# flop under 40 ps is taken as fast, and its link should go to an earlier clock.
set fast_launch 40.0

# crossing receivers stay off chain ends, as in the stitch
set receivers [dict create]
set handle [open $::env(RESULTS_DIR)/scan_receivers.txt]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set receivers $name 1
  }
}
close $handle

# In the compact a chain's ends are port registers whose clock the routed stage must be
# able to change alone, so no spare flop and no delay-line flop on its slice's buffer ends
# a chain there.
proc order_end_free {inst leaf_of} {
  if {$::env(LEVEL) eq "esw"} {
    return 1
  }
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set driver [order_driver [[ord::get_db_block] findNet [dict get $leaf_of $inst]]]
  expr {$driver eq "NULL" || ![string match delay_slice_clock_buffer_* [[$driver getInst] getName]]}
}

proc order_tail_off_receivers {order receivers leaf_of} {
  set last [lindex $order end]
  if {![dict exists $receivers [$last getName]] && [order_end_free $last $leaf_of]} {
    return $order
  }
  for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
    set inst [lindex $order $j]
    if {![dict exists $receivers [$inst getName]] && [order_end_free $inst $leaf_of]} {
      break
    }
  }
  if {$j < 0 && $::env(LEVEL) ne "esw"} {
    utl::error FLW 930 "scan order: no flop of the chain ending at [$last getName] can end it"
  }
  concat [lreplace $order $j $j] [list [lindex $order $j]]
}

set new_order [dict create]
dict for {domain indices} $domain_chains {
  set flops {}
  foreach index $indices {
    lappend flops {*}[dict get $chains $index members]
  }

  # clusters of one leaf net, with their centres
  set clusters [dict create]
  foreach inst $flops {
    dict lappend clusters [dict get $leaf_of $inst] $inst
  }
  set cluster_list {}
  dict for {leaf members} $clusters {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [order_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set sum_arrival 0.0
    foreach inst $members {
      set sum_arrival [expr {$sum_arrival + [dict get $arrival_of $inst]}]
    }
    lappend cluster_list [list $leaf [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}] $count \
      [expr {$sum_arrival / $count}]]
  }

  # upright stripes of whole clusters, one a chain, cut near equal flop counts
  set cluster_list [lsort -real -index 1 $cluster_list]
  set total [llength $flops]
  set stripe_count [llength $indices]
  set stripes {}
  set stripe {}
  set placed 0
  set k 1
  foreach cluster $cluster_list {
    set size [lindex $cluster 3]
    set goal [expr {double($k) * $total / $stripe_count}]
    if {$k < $stripe_count && [llength $stripe] > 0 && abs($placed + $size - $goal) > abs($placed - $goal)} {
      lappend stripes $stripe
      set stripe {}
      incr k
    }
    lappend stripe $cluster
    incr placed $size
  }
  lappend stripes $stripe
  if {[llength $stripes] != $stripe_count} {
    utl::error FLW 925 "scan order: $domain has [llength $stripes] stripes for $stripe_count chains"
  }

  # Each chain runs south through the west half of its stripe and back north
  # through the east half, so both ends stay near the scan pins on the north
  # edge. The leaves of one clock gate are taken together, and a gate's group
  # stays in one half. Ordered by the leaves' own positions, a chain often left
  # a group and came back to it, and each return is a link across gates that
  # pays the skew and derate of two gated branches in hold cells.
  set orders {}
  foreach stripe $stripes {
    set groups [dict create]
    foreach cluster $stripe {
      dict lappend groups [dict get $gate_of [lindex $cluster 0]] $cluster
    }
    set group_list {}
    set stripe_size 0
    dict for {gate members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach cluster $members {
        lassign $cluster leaf x y size
        set sum_x [expr {$sum_x + $x * $size}]
        set sum_y [expr {$sum_y + $y * $size}]
        incr count $size
      }
      lappend group_list [list $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
      incr stripe_size $count
    }

    set west {}
    set east {}
    set placed 0
    foreach group [lsort -real -index 1 $group_list] {
      set size [lindex $group 3]
      if {[llength $west] == 0 || $placed + $size / 2.0 <= $stripe_size / 2.0} {
        lappend west $group
      } else {
        lappend east $group
      }
      incr placed $size
    }

    # The skews along a chain add up to the difference between its ends, so
    # not every link can go to an earlier clock. Fast flops launch towards
    # earlier clocks and slow flops, which have the slack, take the rises. A
    # leaf is entered at its earliest slow flop, runs down through its fast
    # flops from the latest, and climbs through the other slow flops to leave
    # at the latest. The leaves of a group follow in order of arrival, so that
    # a group is left late and the next one entered early.
    set order {}
    foreach {half direction} [list $west -decreasing $east -increasing] {
      foreach group [lsort -real $direction -index 2 $half] {
        foreach cluster [lsort -real -increasing -index 4 [dict get $groups [lindex $group 0]]] {
          set fast {}
          set slow {}
          foreach inst [dict get $clusters [lindex $cluster 0]] {
            set entry [list $inst [dict get $arrival_of $inst]]
            if {[dict get $launch_of $inst] < $fast_launch} {
              lappend fast $entry
            } else {
              lappend slow $entry
            }
          }
          set slow [lsort -real -increasing -index 1 $slow]
          set leaf_order [lrange $slow 0 0]
          lappend leaf_order {*}[lsort -real -decreasing -index 1 $fast] {*}[lrange $slow 1 end]
          foreach entry $leaf_order {
            lappend order [lindex $entry 0]
          }
        }
      }
    }
    lappend orders [order_tail_off_receivers $order $receivers $leaf_of]
  }

  # chains to stripes, west to east in the order of their scan pins
  set by_pin {}
  foreach index $indices {
    lappend by_pin [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  foreach entry [lsort -integer -index 1 $by_pin] order $orders {
    dict set new_order [lindex $entry 0] $order
  }
}

# chain heads
# A scan input has a minimum delay of 0 from the mean clock arrival and gets no
# common path credit, so a head on a late leaf pays the difference and both
# derates in hold cells, and a long port net leaves that repair to the wire
# estimate. Each chain therefore starts at its flop nearest the scan_in pin
# whose clock arrives no later than the mean. Its leaf and its gate's group move
# to the front with it. The scan pins sit together near the north-west corner,
# so the heads of the eastern stripes stay far from them.
if {[info commands mean_clock_arrival] eq ""} {
  utl::error FLW 929 "scan order: mean_clock_arrival is not defined, /opt/signoff/sdc.tcl was not sourced"
}
set mean_of [dict create]
dict for {index order} $new_order {
  set clock [dict get $chains $index clock]
  if {![dict exists $mean_of $clock]} {
    dict set mean_of $clock [mean_clock_arrival $clock fast]
  }
  set head_mean [dict get $mean_of $clock]
  set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach inst $order {
    lassign [order_center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[dict get $arrival_of $inst] <= $head_mean && [order_end_free $inst $leaf_of]} {
      lappend candidates [list $inst $distance]
    }
  }
  if {[llength $candidates] == 0 && $::env(LEVEL) ne "esw"} {
    foreach inst $order {
      lassign [order_center $inst] x y
      if {[order_end_free $inst $leaf_of]} {
        lappend candidates [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      }
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "scan order: chain %d keeps its head, none of its flops is clocked by %.1f ps (fast)" $index $head_mean]
    continue
  }
  lassign [lindex [lsort -integer -index 1 $candidates] 0] head distance

  set leaf [dict get $leaf_of $head]
  set gate [dict get $gate_of $leaf]
  set group {}
  set rest {}
  foreach inst $order {
    if {[dict get $gate_of [dict get $leaf_of $inst]] eq $gate} {
      lappend group $inst
    } else {
      lappend rest $inst
    }
  }
  set same_leaf {}
  set other_leaves {}
  foreach inst $group {
    if {$inst eq $head} {
      continue
    }
    if {[dict get $leaf_of $inst] eq $leaf} {
      lappend same_leaf $inst
    } else {
      lappend other_leaves $inst
    }
  }
  dict set new_order $index [order_tail_off_receivers [concat [list $head] $same_leaf $other_leaves $rest] $receivers $leaf_of]
  puts [format "scan order: chain %d starts at %s, %.1f um from scan_in, clocked at %.1f ps against a mean of %.1f ps (fast)" \
    $index [$head getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] [dict get $arrival_of $head] $head_mean]
}

# restitch
# Buffers that served only the old links are removed once nothing reads them.
set old_links {}
dict for {index chain} $chains {
  foreach inst [dict get $chain members] {
    set pin [$inst findITerm SI]
    lappend old_links [$pin getNet]
    $pin disconnect
  }
}
dict for {index order} $new_order {
  set net [dict get $chains $index scan_in_net]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set sink [dict get $chains $index sink]
  $sink disconnect
  $sink connect $net
}
set removed 0
set removed_nets [dict create]
set nets [lsort -unique $old_links]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $removed_nets $net]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [order_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [order_single_input $inst]
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  dict set removed_nets $net 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend nets $input_net
  }
}

# chain file of the ordered chains, for the shift simulation of the final netlist
set out [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $out "# chain INDEX CLOCK LENGTH INVERSION, then per flop: INSTANCE INVERSION_AT_QN"
set links 0
set leaf_changes 0
set gate_changes 0
foreach index [lsort -integer [dict keys $new_order]] {
  set order [dict get $new_order $index]
  set parity [expr {([llength $order] + [dict get $inversions_of $index]) % 2}]
  puts $out "chain $index [dict get $chains $index clock] [llength $order] $parity"
  set inversion 0
  set previous ""
  foreach inst $order {
    set inversion [expr {1 - $inversion}]
    puts $out "[$inst getName] $inversion"
    if {$previous ne ""} {
      incr links
      set previous_leaf [dict get $leaf_of $previous]
      set leaf [dict get $leaf_of $inst]
      if {$previous_leaf ne $leaf} {
        incr leaf_changes
      }
      if {[dict get $gate_of $previous_leaf] ne [dict get $gate_of $leaf]} {
        incr gate_changes
      }
    }
    set previous $inst
  }
}
close $out
puts "scan order: [dict size $new_order] chains ordered by gate and leaf, $leaf_changes of $links links change leaf\
  and $gate_changes change gate, $removed buffers of old links removed"

# Stitching joins each scan_in straight to its chain's head, and hold repair buffers it only
# where the head needs a hold cell. A scan_in that meets anything but a buffer gets one of its
# own at its pin, so that no port meets logic, and keeps that net out of repair.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered {}
foreach index [lsort -integer [dict keys $new_order]] {
  set term [$block findBTerm "scan_in\[$index\]"]
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength [lsearch -all -inline -not -regexp [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] {^(BUF|HB)}]] == 0} {
    continue
  }
  set port_net [odb::dbNet_create $block "scan_in_${index}_port"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${index}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$term getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend buffered "scan_in\[$index\]"
}
global_connect
puts "scan order: buffers at the pins of [llength $buffered] scan inputs: [join $buffered {, }]"
