source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set work $::env(RESULTS_DIR)/model_compare
file mkdir $work

# port paths compared, each against the clock of its own registers
set compared(func) {
  {in_tdata[0]} core_clk
  {in_tdata[255]} core_clk
  {in_tkeep[31]} core_clk
  {in_tuser[21]} core_clk
  in_tlast core_clk
  in_tvalid core_clk
  in_tready core_clk
  host_tready core_clk
  {host_tdata[0]} core_clk
  {host_tdata[255]} core_clk
  {host_tkeep[0]} core_clk
  {host_tuser[8]} core_clk
  host_tlast core_clk
  host_tvalid core_clk
  up_tready mac_clk
  {up_tdata[0]} mac_clk
  {up_tdata[255]} mac_clk
  {up_tkeep[31]} mac_clk
  {up_tuser[0]} mac_clk
  up_tlast mac_clk
  up_tvalid mac_clk
}

# scan ports of the first chain, the first chain on mac_clk and the last chain, in both modes
set chains {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) } $line -> index clock]} {
    dict set chains $index $clock
  }
}
close $chain_file
set shown [list 0 [lindex [dict keys [dict filter $chains value mac_clk]] 0] [lindex [dict keys $chains] end]]
set compared(shift) {}
foreach side {scan_in scan_out} {
  foreach index $shown {
    lappend compared(shift) "$side\[$index\]" [dict get $chains $index]
  }
}
lappend compared(func) {*}$compared(shift)

# worst slack of the paths of one clock that start or end at a port, empty when none is timed;
# with required, the required time at the end of that path instead
proc port_slack {port clock check {property slack}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay -path_group $clock] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property [lindex [get_property $end points] end] $property]]
    }
  }
  return [lindex $worst end]
}

# earliest and latest register latency of each clock, as the timer prints them
proc clock_latencies {args} {
  set found {}
  foreach clock {core_clk mac_clk} {
    with_output_to_variable text {report_clock_latency -clock $clock {*}$args}
    if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

if {$view eq "block"} {
  set mode $::env(COMPARE_MODE)
  read_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Parasitics are read before the SDC, so that the port budgets measure the clock arrival
  # on the extracted tree as sign-off does, and again after it, for the SDC's loads.
  set spef $::env(RESULTS_DIR)/6_final.spef
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  read_spef -corner $corner $spef
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # figures of the block, and the arrival at each budget's reference register
  set figures [open $work/block_${mode}_$corner.tcl w]
  foreach {port clock} $compared($mode) {
    foreach check {setup hold} {
      puts $figures [list set block_slack($port,$check) [port_slack $port $clock $check]]
    }
  }
  foreach clock {core_clk mac_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
    foreach {name pin} [list reference $reference clock_root $root] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
      }
      puts $figures [list set ${name}($clock) [list [get_full_name $pin] $early $late]]
    }
    puts $figures [list set mean_arrival($clock) [format %.2f [mean_clock_arrival $clock]]]
  }
  puts $figures [list set block_latency [clock_latencies]]
  close $figures
  write_sdc $work/block_${mode}_$corner.sdc

  # wrapper that holds the model as one instance, with the block's own ports
  if {$mode eq "func"} {
    set buses {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction ni {input output}} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
        dict set buses $base [list $direction $width]
      } else {
        dict set buses $name [list $direction 0]
      }
    }
    set names [lsort [dict keys $buses]]
    set wrapper [open $work/esw_wrapper.v w]
    puts $wrapper "module esw_wrapper ([join $names {, }]);"
    foreach name $names {
      lassign [dict get $buses $name] direction width
      puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $wrapper "  esw u_esw ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
  }
  exit
}

# The model stands alone in a wrapper linked from Liberty, because a session that holds the
# database can't link a cell without LEF, and has no way to drop one mode's constraints.
read_liberty -corner $corner $::env(RESULTS_DIR)/views/esw_$corner.lib
read_verilog $work/esw_wrapper.v

# Each port delay that counts from a reference register in the block counts from that register's
# arrival instead: the late one for a latest input and an earliest output, the early one otherwise.
# Without drivers the clock reaches the model's pin at once, so the register's arrival loses the
# delay of the clock port's driving cell, taken as the arrival at the root buffer.
proc read_block_sdc {file drivers} {
  upvar #0 reference reference clock_root clock_root
  set moved 0
  set input [open $file r]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  foreach line [split $text \n] {
    if {[string match current_design* $line] || (!$drivers && [string match set_driving_cell* $line])} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> command direction value options ports]} {
      regexp {\-clock \[get_clocks \{(\w+)\}\]} $options -> clock
      lassign $reference($clock) pin early late
      if {!$drivers} {
        set early [expr {$early - [lindex $clock_root($clock) 1]}]
        set late [expr {$late - [lindex $clock_root($clock) 2]}]
      }
      set late_path [regexp { -max( |$)} $options]
      if {$direction eq "input"} {
        set value [expr {$value + ($late_path ? $late : $early)}]
      } else {
        set value [expr {$value - ($late_path ? $early : $late)}]
      }
      set line "$command $value $options $ports"
      incr moved
    }
    eval $line
  }
  return $moved
}

set report [open $::env(REPORTS_DIR)/model_compare_$corner.rpt w]
set model_file $::env(RESULTS_DIR)/views/esw_$corner.lib
puts $report "block against its Liberty model at the $corner corner"
puts $report "block: 6_final.odb with 6_final.spef, model: [file tail $model_file]"
puts $report "slack in ps against the same port constraints, difference = model - block\n"
puts $report [format "%-6s %-16s %-9s %-6s %9s %9s %10s" mode port clock check block model difference]
set largest {0 {}}
set untimed 0
foreach mode {func shift} {
  array unset block_slack
  source $work/block_${mode}_$corner.tcl
  link_design esw_wrapper
  set moved [read_block_sdc $work/block_${mode}_$corner.sdc 1]
  set_propagated_clock [all_clocks]
  puts "$mode: $moved port delays count from the reference register's arrival"
  foreach {port clock} $compared($mode) {
    foreach check {setup hold} {
      set block $block_slack($port,$check)
      set model [port_slack $port $clock $check]
      if {$block eq "" || $model eq ""} {
        set difference "not timed"
        incr untimed
      } else {
        set difference [format %.2f [expr {$model - $block}]]
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference "$mode $port $check"]
        }
      }
      puts $report [format "%-6s %-16s %-9s %-6s %9s %9s %10s" $mode $port $clock $check \
        [expr {$block eq "" ? "none" : [format %.2f $block]}] [expr {$model eq "" ? "none" : [format %.2f $model]}] $difference]
    }
  }
}
puts $report "\nlargest difference: [lindex $largest 0] ps ([lindex $largest 1]), $untimed checks timed on one side only"

# the same without driving cells
source $work/block_func_$corner.tcl
link_design esw_wrapper
read_block_sdc $work/block_func_$corner.sdc 0
set_propagated_clock [all_clocks]

# clock arrival at the registers from the block's clock pin
puts $report "\nclock arrival at the registers from the edge at the clock pin, func mode, in ps"
puts $report [format "%-9s %9s %9s %9s %9s %9s" "" block block block model model]
puts $report [format "%-9s %9s %9s %9s %9s %9s" clock mean earliest latest earliest latest]
set model_latency [clock_latencies -include_internal_latency]
foreach clock {core_clk mac_clk} {
  lassign $clock_root($clock) root drive_early drive_late
  lassign [dict get $block_latency $clock] early late
  puts $report [format "%-9s %9.2f %9.2f %9.2f %9.2f %9.2f" $clock [expr {$mean_arrival($clock) - ($drive_early + $drive_late) / 2}] \
    [expr {$early - $drive_early}] [expr {$late - $drive_late}] {*}[dict get $model_latency $clock]]
  lassign $reference($clock) pin early late
  puts $report "          budgets count from $pin, early [format %.2f [expr {$early - $drive_early}]], late [format %.2f [expr {$late - $drive_late}]]"
}

# hold at the input pins
puts $report "\nhold at the input pins without a driving cell, func mode, worst bit of each group"
puts $report "required: earliest change after the clock edge at the block's clock pin, with the 10 ps uncertainty"
puts $report "slack: with the minimum input delay of 0 counted from the budget register's early arrival"
puts $report [format "%-12s %-9s %-16s %9s %9s" group clock pin required slack]
foreach {group clock} {in_tdata core_clk in_tkeep core_clk in_tuser core_clk in_tlast core_clk in_tvalid core_clk
  host_tready core_clk up_tready mac_clk scan_in core_clk scan_in mac_clk} {
  set worst ""
  foreach port [get_ports $group*] {
    set slack [port_slack [get_full_name $port] $clock hold]
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name $port] [port_slack [get_full_name $port] $clock hold required]]
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-12s %-9s %-16s %9s %9s" $group $clock none - -]
  } else {
    lassign $worst slack pin required
    puts $report [format "%-12s %-9s %-16s %9.2f %9.2f" $group $clock $pin $required $slack]
  }
}
close $report
