source [file join [file dirname [info script]] bands.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M1 and M2 rails are 18 nm wide. M5 straps every 2.7 um keep a cluster of clock
# buffers within 1.35 um of a via stack; at 5.4 um such a cluster dropped 5 mV on the rails.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 carries the current sideways under the reserved bands, where no M7 strap stands.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7: pairs of VDD and VSS straps at the widest width, as close as the signals allow. Each
# gap keeps one M7 track wherever the track grid falls: the wide-metal spacing on both
# sides, the track, and a track pitch of play. The drop that this gives at SS is derived
# in the specification and judged by sign-off.
set core [$block getCoreArea]
set strap_width 0.544
set wide_spacing 0.072
set track_width 0.032
set track_pitch 0.064
set gap [expr {2 * $wide_spacing + $track_width + $track_pitch}]
set pitch [expr {ceil(2 * ($strap_width + $gap) / $track_pitch - 1e-6) * $track_pitch}]
set spacing [expr {$pitch / 2 - $strap_width}]

# the same number of pairs in each free span, a micron clear of the bands
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set narrowest 1e9
foreach span $::free_spans {
  lassign $span span_left span_right
  set narrowest [expr {min($narrowest, min($span_right, $core_right) - max($span_left, $core_left))}]
}
set pairs_per_span [expr {int(floor(($narrowest - 2.0) / $pitch))}]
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
puts [format "M7 grid: %d strap pairs of %.3f um at %.3f um pitch (gaps of %.3f um) over %.1f um of free M7, %.1f um per rail" \
  $placed_straps $strap_width $pitch $spacing $free_width [expr {$placed_straps * $strap_width}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# memories: M5 straps over their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
