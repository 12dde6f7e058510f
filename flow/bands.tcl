set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bands of M7 tracks reserved for the chip top, in eighteenths of the die width
set ::band_ranges {}
foreach {start end} {3 5 8 10 13 15} {
  set x0 [expr {[$die xMin] + round([$die dx] * $start / 18.0)}]
  set x1 [expr {[$die xMin] + round([$die dx] * $end / 18.0)}]
  lappend ::band_ranges [list [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
set ::free_spans {}
set span_start [expr {double([$die xMin]) / $dbu}]
foreach band $::band_ranges {
  lappend ::free_spans [list $span_start [lindex $band 0]]
  set span_start [lindex $band 1]
}
lappend ::free_spans [list $span_start [expr {double([$die xMax]) / $dbu}]]

# routing blockages over the bands, made once
set layer [[$block getTech] findLayer M7]
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    incr blocked
  }
}
if {$blocked == 0} {
  foreach band $::band_ranges {
    lassign $band x0 x1
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]
  }
  puts "M7 bands blocked: $::band_ranges"
}
