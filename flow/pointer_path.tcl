source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(POINTER_CORNER)
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  utl::error FLW 990 "pointer path: load exactly the corner $corner, not '$::env(CORNERS)'"
}
set spef $::env(POINTER_SPEF)
if {![file exists $spef]} {
  utl::error FLW 991 "pointer path: $spef is missing"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(POINTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# The latency derivation leaves 760 ps from the E9 edge at the core_clk pin to the latest
# moment at which the first synchronizer stage still takes the pointer at its mac_clk edge.
set budget 760.0
set bound 300.0

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  utl::error FLW 992 "pointer path: [get_full_name $cell] has no CLK pin"
}

proc clock_arrival {pin edge} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 992 "pointer path: no rising clock arrives at $pin"
  }
  expr {$edge eq "early" ? $early : $late}
}

set out [open $::env(POINTER_REPORT) w]
puts $out "# corner $corner, parasitics [file tail $spef], bound $bound ps, budget $budget ps"
puts $out [join {bit path setup core_clock mac_clock total margin bound_slack} "\t"]
set starts [get_cells {u_uplink_fifo.write_gray*}]
if {[llength $starts] != 7} {
  utl::error FLW 993 "pointer path: [llength $starts] write pointer registers, not 7"
}
set worst -1e9
foreach bit {0 1 2 3 4 5 6} {
  set start [get_cells "u_uplink_fifo.write_gray\\\[$bit\\\]*"]
  set end [get_pins "u_uplink_fifo.u_write_pointer_sync.first_stage\\\[$bit\\\]*/D"]
  if {[llength $start] != 1 || [llength $end] != 1} {
    utl::error FLW 993 "pointer path: bit $bit has [llength $start] launch registers and [llength $end] first-stage inputs"
  }
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -digits 3 -fields {} -format full
  }
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[0-9.]+)\s+data required time} $text -> required]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts $text
    utl::error FLW 994 "pointer path: bit $bit has no maximum delay check"
  }
  set setup [expr {-$setup}]
  set launch [clock_arrival [clock_pin $start] late]
  set capture [clock_arrival [clock_pin [get_cells -of_objects $end]] early]
  set total [expr {$arrival + $setup + $launch - $capture}]
  puts $out [format "%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $bit $arrival $setup $launch $capture $total \
    [expr {$budget - $total}] $slack]
  set worst [expr {max($worst, $total)}]
}
puts $out [format "worst\t%.1f ps of %.1f ps" $worst $budget]
close $out
puts "pointer path: worst $worst ps of $budget ps at $corner in $::env(POINTER_REPORT)"
if {$worst > $budget} {
  utl::error FLW 995 [format "pointer path: %.1f ps at %s, over the budget of %.1f ps" $worst $corner $budget]
}
