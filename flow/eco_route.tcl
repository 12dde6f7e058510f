# Scratch session from the patched DEF. The router reroutes neighbours and clock trunks
# whatever their wire type, so every net that the change did not touch is turned into a
# special net with its shapes as special wires, and only the touched nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_patched.def
set block [ord::get_db_block]

set touched [dict create]
set handle [open $::env(RESULTS_DIR)/eco_touched.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 940 "eco: $held nets held as special wires ($shapes shapes), [dict size $touched] nets to route"

# touched nets only
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -verbose
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$arguments -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# A call that ends with violations goes on from its own wires in the next one. On the
# compact's trial the first call left 5, and sign-off found one of them in the spliced
# block. At most three calls; any violation left stops the stage.
proc eco_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set call 2} {$call <= 3 && [eco_violations $report] > 0} {incr call} {
  utl::info FLW 942 "eco: [eco_violations $report] routing violations left, detailed routing again (call $call)"
  detailed_route {*}$arguments -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
if {[eco_violations $report] > 0} {
  utl::error FLW 943 "eco: [eco_violations $report] routing violations left after three calls, see $report"
}

# every touched net with a driver and a load is routed
set open {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  utl::error FLW 941 "eco: [llength $open] touched nets left unrouted: [lrange $open 0 4]"
}
write_def $::env(RESULTS_DIR)/eco_routed.def
