set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area as the flops will be after scan replacement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_$flavor]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# core at the level's utilization, die of 1.4:1. The margin and the core height are whole multiples
# of eight rows (2.16 um), so that both core edges also lie on the 0.048 um M4 tracks on which
# the memories' pins must stand: the memories are then flush with the core edges.
set utilization $::env(FLOOR_UTILIZATION)
set aspect 1.4
set row_step [expr {8 * $row_height}]
set margin $row_step
set core_target [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set die_height [expr {(4.8 * $margin + sqrt(23.04 * $margin * $margin - 5.6 * (4 * $margin * $margin - $core_target))) / 2.8}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_step) * $row_step}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan size: cells %.1f um2 + scan flops %.1f um2 + macros %.1f um2 = %.1f um2, / %.2f = core %.1f um2 target; core %.3f x %.3f um = %.1f um2 (utilization %.3f); die %.3f x %.3f um, aspect %.3f" \
  $cell_area $scan_area $macro_area [expr {$cell_area + $scan_area + $macro_area}] $utilization $core_target \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
