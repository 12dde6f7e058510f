set db [ord::get_db]
set block [ord::get_db_block]

# scan enable port
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan replace: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# scan twin of each flop master
# The twin is the regular-threshold flavour. Its clock to output is 7 ps slower
# at the fast corner, which every scan link and most register-to-register paths
# without logic need for hold, and about 20 ps slower at the slow corner, where
# setup has room. Chains hold rising-edge flops only. A falling-edge flop or one with a true
# output has no twin here and stops the script, as synthesis must not use them.
set scan_master_of [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_\w+$} $name -> drive] } {
      dict set scan_master_of $name [$db findMaster SDFHx${drive}_ASAP7_75t_R]
    } elseif { [regexp {^DFF[HL]QN?x[0-9]+_} $name] } {
      dict set scan_master_of $name NULL
    }
  }
}

# plain flops
# Flops with an asynchronous clear or preset (the reset synchronizers) match no
# pattern above and are kept.
set flops {}
set refused {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [dict exists $scan_master_of $master_name] } {
    lappend flops $inst
    if { [dict get $scan_master_of $master_name] == "NULL" } {
      lappend refused "[$inst getName] ($master_name)"
    }
  } elseif { [$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" } {
    lappend kept [$inst getName]
  }
}
if { [llength $refused] > 0 } {
  error "scan replace: [llength $refused] flops have no scan twin, such as [lindex $refused 0]"
}

# swap in place
# The scan flop is a new instance under the old name, because the database
# swaps masters only between cells with the same pins.
foreach inst $flops {
  set name [$inst getName]
  set scan_master [dict get $scan_master_of [[$inst getMaster] getName]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_inst
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  # each flop shifts into itself until the chains are stitched
  set output_net [dict get $nets QN]
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
}

puts "scan replace: [llength $flops] flops replaced by scan flops, [llength $kept] clocked cells kept"
foreach name $kept {
  puts "scan replace: kept $name"
}
