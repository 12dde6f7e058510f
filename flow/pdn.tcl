source [file join [file dirname [info script]] bands.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# With feeds only at the north and south ends of the M7 straps, the upright M5 straps carry
# a quarter of the current from edge to middle beside M7, so they are 0.312 um wide and cover
# 23% of M5. Pairs every 2.7 um keep a cluster of clock buffers within 1.35 um of a via
# stack; at 5.4 um such a cluster dropped 5 mV on the rails.
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 carries the current sideways under the reserved bands, where no M7 strap stands.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7: pairs of VDD and VSS straps at the widest width, as close as the wide-metal spacing
# allows on a pitch of whole track pairs. Signals do not use M7, so the free spans hold
# straps only.
set core [$block getCoreArea]
set strap_width 0.544
set wide_spacing 0.072
set track_pitch 0.064
set pitch [expr {ceil(2 * ($strap_width + $wide_spacing) / (2 * $track_pitch) - 1e-6) * 2 * $track_pitch}]
set spacing [expr {$pitch / 2 - $strap_width}]
# clearance from a band to the nearest strap edge
set band_clearance 0.5

set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set free_width 0.0
set placed_straps 0
foreach span $::free_spans {
  lassign $span span_left span_right
  set left [expr {$span_left > $core_left ? $span_left + $band_clearance : $core_left}]
  set right [expr {$span_right < $core_right ? $span_right - $band_clearance : $core_right}]
  set pairs [expr {int(floor(($right - $left + $spacing) / $pitch))}]
  set free_width [expr {$free_width + $right - $left}]
  set offset [expr {$left - $core_left + ($right - $left - $pairs * $pitch + $spacing) / 2 + $strap_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $pairs -extend_to_boundary
  incr placed_straps $pairs
}
puts [format "M7 grid: %d strap pairs of %.3f um at %.3f um pitch (gaps of %.3f um) over %.1f um of free M7, %.1f um per rail" \
  $placed_straps $strap_width $pitch $spacing $free_width [expr {$placed_straps * $strap_width}]]

add_pdn_connect -grid core -layers {M1 M2}
# At most two cut columns in the stacks from the rails, so the M3 and M4 landing pads under a
# wide M5 strap leave the M3 tracks beside them free
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# memories: M5 straps over their M4 supply pins, wider than over the logic because no signal
# needs M5 over a memory and its current enters only through them. The halo stays within
# the channels' outer half micron, so the channels keep the core grid.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.6 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
