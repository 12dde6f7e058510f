source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ARRIVAL_STAGE)
set corner $::env(ARRIVAL_CORNER)
set stages {3_6_place_repair_timing 4_cts 5_1_grt 5_route 6_final}
if {$stage ni $stages} {
  utl::error FLW 980 "arrival trace: ARRIVAL_STAGE is $stage, not one of $stages"
}
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  utl::error FLW 981 "arrival trace: load exactly the corner $corner, not '$::env(CORNERS)'"
}
if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
  utl::error FLW 982 "arrival trace: $::env(RESULTS_DIR)/$stage.odb is missing"
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The stage SDCs name the slow library in their driving cells, so the typical and fast
# sessions read the project's constraints instead, as sign-off does.
set ::clock_tree_built [expr {$stage ne "3_6_place_repair_timing"}]
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics as each stage judged its own layout
switch $stage {
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
  }
  5_1_grt {
    set guides $::env(RESULTS_DIR)/route.guide
    if {![file exists $guides]} {
      utl::error FLW 982 "arrival trace: $guides is missing"
    }
    read_guides $guides
    estimate_parasitics -global_routing
    set parasitics "global-route estimate from route.guide"
  }
  5_route {
    set spef $::env(ARRIVAL_DIR)/5_route_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extraction with [file tail $::env(RCX_RULES)]"
  }
  6_final {
    set spef $::env(ARRIVAL_SPEF)
    if {![file exists $spef]} {
      utl::error FLW 982 "arrival trace: $spef is missing"
    }
    read_spef $spef
    set parasitics "sign-off's [file tail $spef]"
  }
  default {
    set parasitics "none, before the tree"
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc location {inst} {
  set box [$inst getBBox]
  format "%.3f %.3f" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]
}

# rising clock arrival midway between early and late, as the tree stage reads it
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    utl::error FLW 983 "arrival trace: no rising clock arrives at $pin at $::corner"
  }
  list $clock [expr {($early + $late) / 2}]
}

# port registers as the port register step finds them
set names {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend names {*}[lmap cell [get_fanout -from $port -endpoints_only -only_cells] {get_full_name $cell}]
  }
}
lappend names {*}[lmap cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {get_full_name $cell}]
set port_registers {}
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] \
      || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend port_registers $name
}

# Registers named for the trace must be port registers of the layout once the tree is
# built. Before it, the chains are not yet ordered by leaf, so heads and tails differ.
foreach name [split [string trim $::env(ARRIVAL_REGISTERS)] ","] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 984 "arrival trace: no register $name in $stage.odb"
  }
  if {$::clock_tree_built && $name ni $port_registers} {
    utl::error FLW 984 "arrival trace: $name in $stage.odb is no port register"
  }
}

set out [open $::env(ARRIVAL_REPORT) w]
puts $out "# stage $stage, corner $corner, parasitics: $parasitics"

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set mean([get_name $clock]) [mean_clock_arrival [get_name $clock] $corner]
    puts $out [format "mean\t%s\t%.3f" [get_name $clock] $mean([get_name $clock])]
  }
}

# each register: its arrival, its leaf net and buffer, where both stand, and the hold
# cells that stand within the leaf's reach
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells [list $inst {*}[location $inst]]
  }
}
puts $out [join {register clock arrival offset leaf_net sinks driver driver_master driver_in driver_out \
  x y driver_x driver_y leaf_hold_cells} "\t"]
foreach name $port_registers {
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  lassign [location $inst] x y
  set driver_term [$net getFirstOutput]
  set driver_name -
  set driver_master -
  set driver_x -
  set driver_y -
  set xs {}
  set ys {}
  if {$driver_term ne "NULL"} {
    set driver [$driver_term getInst]
    set driver_name [plain [$driver getName]]
    set driver_master [[$driver getMaster] getName]
    lassign [location $driver] driver_x driver_y
    lappend xs $driver_x
    lappend ys $driver_y
  }

  # before the tree the clock is the port's own net, with no leaf to count
  set near -
  if {$driver_term ne "NULL"} {
    foreach iterm [$net getITerms] {
      lassign [location [$iterm getInst]] sink_x sink_y
      lappend xs $sink_x
      lappend ys $sink_y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set near 0
    foreach entry $hold_cells {
      lassign $entry cell cell_x cell_y
      if {$cell_x >= $x0 && $cell_x <= $x1 && $cell_y >= $y0 && $cell_y <= $y1} {
        incr near
      }
    }
  }

  set clock -
  set arrival -
  set offset -
  set driver_in -
  set driver_out -
  if {$::clock_tree_built} {
    lassign [clock_arrival $name/CLK] clock arrival
    set offset [format %.3f [expr {$arrival - $mean($clock)}]]
    set arrival [format %.3f $arrival]
    if {[$driver findITerm A] ne "NULL"} {
      set driver_in [format %.3f [lindex [clock_arrival $driver_name/A] 1]]
    }
    set driver_out [format %.3f [lindex [clock_arrival $driver_name/[[$driver_term getMTerm] getName]] 1]]
  }
  puts $out [join [list $name $clock $arrival $offset [$net getName] $sinks $driver_name $driver_master \
    $driver_in $driver_out $x $y $driver_x $driver_y $near] "\t"]
}
close $out
puts "arrival trace: [llength $port_registers] port registers of $stage at $corner in $::env(ARRIVAL_REPORT)"
