source [file join [file dirname [info script]] bands.tcl]

set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set corner 4.0

proc ports {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# pins evenly over stretches of one edge, layers taken in turn
proc spread_pins {names edge layers stretches} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  foreach stretch $stretches {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$length / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {($index + 0.5) * $step}]
    foreach stretch $stretches {
      lassign $stretch start end
      if {$along <= $end - $start} {
        break
      }
      set along [expr {$along - ($end - $start)}]
    }
    set position [expr {$start + $along}]
    switch $edge {
      left { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      right { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      bottom { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      top { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] -location $location -force_to_die_boundary
    incr index
  }
}

# ingress and core clock west, clock in the middle of the edge
set west [concat [ports in_tdata\[*\]] [ports in_tkeep\[*\] in_tuser\[*\] in_tlast in_tvalid in_tready]]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle core_clk core_rst_n]
spread_pins $west left {M4 M6} [list [list [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]]]

# host egress east
set east [ports host_tdata\[*\] host_tkeep\[*\] host_tuser\[*\] host_tlast host_tvalid host_tready]
spread_pins $east right {M4 M6} [list [list [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]]]

# uplink on the south edge in the two free spans east of the middle, each half of the word beside its register files
lassign [lrange $::free_spans 2 3] lower_span upper_span
set uplink_data [ports up_tdata\[*\]]
set uplink_keep [ports up_tkeep\[*\]]
set lower_uplink [concat [lrange $uplink_data 0 127] [lrange $uplink_keep 0 15] mac_clk mac_rst_n up_tvalid up_tready]
set upper_uplink [concat [lrange $uplink_data 128 255] [lrange $uplink_keep 16 31] up_tlast [ports up_tuser*]]
spread_pins $lower_uplink bottom {M5} [list $lower_span]
spread_pins $upper_uplink bottom {M5} [list [list [lindex $upper_span 0] [expr {[lindex $upper_span 1] - $corner}]]]

# scan ends on the north edge, clear of the memories and the bands
set west_span [lindex $::free_spans 0]
spread_pins [concat scan_en [ports scan_in\[*\]]] top {M5} [list [list [expr {[lindex $west_span 0] + $corner}] [lindex $west_span 1]]]
set east_span [lindex $::free_spans end]
spread_pins [ports scan_out\[*\]] top {M5} [list [list [lindex $east_span 0] [expr {[lindex $east_span 1] - $corner}]]]

# every port has a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne ""} {
  utl::error FLW 906 "ports without a pin: $missing"
}
