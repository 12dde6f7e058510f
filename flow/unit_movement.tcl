# centre of every standard cell of a stage, and for each clock gate the middle of the
# registers that its output reaches directly
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(MOVEMENT_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set out [open $::env(MOVEMENT_REPORT) w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [center $inst] x y
  puts $out [join [list cell [$inst getName] [$master getName] [format %.3f $x] [format %.3f $y]] \t]
  incr cells
  if {![string match ICG* [$master getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr count
    }
  }
  if {$count > 0} {
    puts $out [join [list gate [$inst getName] [format %.3f [expr {$sum_x / $count}]] [format %.3f [expr {$sum_y / $count}]] $count] \t]
  }
}
close $out
if {$cells == 0} {
  utl::error FLW 985 "unit movement: no standard cell in $::env(MOVEMENT_STAGE).odb"
}
