source [file join [file dirname [info script]] bands.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 carries the current sideways under the reserved bands, where no M7 strap stands,
# so its straps are twice the width of M5's pitch share.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 per rail from the drop along a strap fed at both ends: I * rho * L / (8 * W)
set core [$block getCoreArea]
set strap_length [expr {double([$die dy]) / $dbu}]
# 78.3 mW in the workload at the typical corner (sign-off run of the first routed layout)
set rail_current 0.112
set sheet_resistance 0.401
set allowed_drop 0.021
set strap_width 0.544
set rail_width [expr {$rail_current * $sheet_resistance * $strap_length / (8 * $allowed_drop)}]
set straps_per_rail [expr {int(ceil($rail_width / $strap_width))}]

# the same number of strap pairs in each free span, on a pitch of whole M7 tracks, a micron clear of the bands
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set pairs_per_span [expr {int(ceil($straps_per_rail / double([llength $::free_spans])))}]
set narrowest 1e9
foreach span $::free_spans {
  lassign $span span_left span_right
  set narrowest [expr {min($narrowest, min($span_right, $core_right) - max($span_left, $core_left))}]
}
set pitch [expr {floor(($narrowest - 2.0) / $pairs_per_span / 0.064) * 0.064}]
set spacing [expr {$pitch / 2 - $strap_width}]
set free_width 0.0
set placed_straps 0
foreach span $::free_spans {
  lassign $span span_left span_right
  set left [expr {max($span_left, $core_left)}]
  set right [expr {min($span_right, $core_right)}]
  set free_width [expr {$free_width + $right - $left}]
  set offset [expr {$left - $core_left + ($right - $left - $pairs_per_span * $pitch + $spacing) / 2 + $strap_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $pairs_per_span -extend_to_boundary
  incr placed_straps $pairs_per_span
}
puts [format "M7 grid: %.3f A per rail over %.1f um at %.3f V drop needs %.1f um, %d straps of %.3f um; %d strap pairs at %.3f um pitch over %.1f um of free M7, %.1f um per rail" \
  $rail_current $strap_length $allowed_drop $rail_width $straps_per_rail $strap_width $placed_straps $pitch $free_width [expr {$placed_straps * $strap_width}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# memories: M5 straps over their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
