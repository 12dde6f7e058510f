source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set faults {}

# the project's constraints as written, every name matching something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

# every endpoint constrained, every register clocked
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  lappend faults "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

# every supply pin on its net, and each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  lappend faults "$loose supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

# files for the early sign-off and for equivalence
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/placed.v

report_worst_slack -max
report_worst_slack -min
report_design_area

if {$faults ne ""} {
  foreach fault $faults {
    puts "CI FAULT: $fault"
  }
  error "[llength $faults] faults in the placed design"
}
puts "CI checks passed"
