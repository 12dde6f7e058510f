# static drop of one supply net of the routed block, on a copy whose memory views may split
# the supply pins, fed at the block's own supply pins only
foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)

# the kit's resistances from the platform's RC settings: kohm per micron of a layer at its
# minimum width, and kohm per cut of a via; no library is read, so no cell has power of its own
set tech [ord::get_db_tech]
set settings [open $::env(GRID_RC)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm_per_um * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $settings
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "resistance %s %.4g" [$layer getName] [$layer getResistance]]
  }
}

# the strip pins of a split memory view join the rail of their name
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD(_[0-9]+)?$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS(_[0-9]+)?$} -ground
global_connect

set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power in watts, by the instance's name without escapes
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set missing 0
set powers [open $::env(GRID_POWER)]
while {[gets $powers line] >= 0} {
  lassign $line name watts
  if {![dict exists $names $name]} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
}
close $powers
if {$missing > 0} {
  puts "Error: $missing instances of the power list are not in the layout"
  exit 1
}

set net $::env(GRID_NET)
analyze_power_grid -net $net -voltage_file $::env(GRID_OUT).voltage.csv \
  -enable_em -em_outfile $::env(GRID_OUT).current.csv
puts "grid solve finished: $net"
