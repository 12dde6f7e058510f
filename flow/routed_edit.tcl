# Clock edits of the routed stage on the routed and filled database: a port register moved
# to another net of its clock domain, a delay buffer before a register's clock pin, a leaf
# buffer of another size, a hold cell before a scan input. The fillers come out, the new cells are legalized with every
# other cell held, the changed nets are routed again, and the database and DEF are written
# before any extraction, which would drop the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTED_BASE) 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set edits {}
set handle [open $::env(ROUTED_EDITS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend edits [split [string trim $line] "\t"]
  }
}
close $handle

proc edit_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "routed stage: no instance $name"
  }
  return $inst
}

proc edit_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "routed stage: no cell $name"
  }
  return $master
}

# a cell between a pin and the net that fed it, at the pin's cell
proc insert_before {iterm master name sig_type} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $sig_type
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $old
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  list $inst $old $net
}

set have_routes [grt::have_routes]
remove_fillers
if {$have_routes} {
  global_route -start_incremental
}

set touched [dict create]
set added {}
set index 0
foreach edit $edits {
  lassign $edit kind register argument
  set inst [edit_inst $register]
  switch -- $kind {
    move {
      set clock_pin [$inst findITerm CLK]
      set net [$block findNet $argument]
      if {$net eq "NULL"} {
        utl::error FLW 976 "routed stage: no net $argument for $register"
      }
      dict set touched [[$clock_pin getNet] getName] 1
      $clock_pin disconnect
      $clock_pin connect $net
      dict set touched $argument 1
    }
    buffer {
      lassign [insert_before [$inst findITerm CLK] [edit_master $argument] port_delay_buffer_$index CLOCK] cell old net
      lappend added $cell
      dict set touched [$old getName] 1
      dict set touched [$net getName] 1
    }
    size {
      set master [edit_master $argument]
      if {![string match BUF* [[$inst getMaster] getName]] || ![string match BUF* $argument]} {
        utl::error FLW 983 "routed stage: $register is sized only from one buffer to another"
      }
      $inst swapMaster $master
      lappend added $inst
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          dict set touched [[$pin getNet] getName] 1
        }
      }
    }
    hold {
      lassign [split $argument :] pin master
      lassign [insert_before [$inst findITerm $pin] [edit_master $master] port_hold_$index SIGNAL] cell old net
      lappend added $cell
      dict set touched [$old getName] 1
      dict set touched [$net getName] 1
    }
    default {
      utl::error FLW 977 "routed stage: unknown edit $kind"
    }
  }
  incr index
}

# new cells only
if {[llength $added] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$have_routes} {
  global_route -end_incremental
} else {
  global_route
}
utl::info FLW 978 "routed stage: [llength $edits] edits, [llength $added] cells added or sized, [dict size $touched] nets routed again"

file delete -force $::env(REPORTS_DIR)/routed_stage_drc.rpt
set arguments [list -output_drc $::env(REPORTS_DIR)/routed_stage_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$arguments

# A call that ends with violations goes on from its own wires in the next one, at most
# three calls; any violation left stops the stage.
proc routed_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set report $::env(REPORTS_DIR)/routed_stage_drc.rpt
for {set call 2} {$call <= 3 && [routed_violations $report] > 0} {incr call} {
  utl::info FLW 979 "routed stage: [routed_violations $report] routing violations left, detailed routing again (call $call)"
  detailed_route {*}$arguments
}
if {[routed_violations $report] > 0} {
  utl::error FLW 980 "routed stage: [routed_violations $report] routing violations left after three calls, see $report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ROUTED_OUT).odb
write_def $::env(ROUTED_OUT).def
