# fan-in cones of registers in a mapped netlist, back to registers, ports and constants
# usage: tclsh flow/eco_cone.tcl NETLIST REGISTER...
set outputs {Y QN Q GCLK CON SN H L}
set registers [lassign $argv netlist]
set handle [open $netlist]
set text [read $handle]
close $handle

# cells and the driver of each net
set cells [dict create]
set driver [dict create]
foreach {- master name body} [regexp -all -inline -lineanchor {^\s+(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  dict set cells $name [list $master $pins]
  dict for {pin net} $pins {
    if {$pin in $outputs} {
      dict set driver $net $name
    }
  }
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
}

foreach register $registers {
  dict for {name cell} $cells {
    lassign $cell master pins
    if {[string first $register $name] < 0 || ![is_register $master]} {
      continue
    }
    set data [expr {[dict exists $pins D] ? [dict get $pins D] : ""}]
    puts "$name $master D=$data"
    set seen [dict create]
    set frontier [list $data]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {![dict exists $driver $net]} {
        puts "  $net: port or constant"
        continue
      }
      set gate [dict get $driver $net]
      lassign [dict get $cells $gate] gate_master gate_pins
      if {[is_register $gate_master]} {
        puts "  $net: $gate_master $gate"
        continue
      }
      set inputs [dict filter $gate_pins script {pin -} {expr {$pin ni $outputs}}]
      puts "  $net = $gate_master $gate $inputs"
      lappend frontier {*}[dict values $inputs]
    }
  }
}
