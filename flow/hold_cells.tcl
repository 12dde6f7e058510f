proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_hold_cell {inst} {
  string match hold* [$inst getName]
}

# driver of a net, back through buffers and inverters: an output pin or a port
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst] || [single_input $inst] eq "NULL"} {
      return [list pin $driver]
    }
    set net [[single_input $inst] getNet]
  }
}

# loads of a net, forward through buffers and inverters
proc loads_of {net} {
  set found {}
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
        lappend nets [[output_of $inst] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# clock-gating group and leaf driver of a register's clock pin
proc clock_group {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none none]
  }
  set net [$clock_pin getNet]
  set leaf [[[$net getFirstOutput] getInst] getName]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "ungated [$bterm getName]" $leaf]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none $leaf]
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return [list [$driver_inst getName] $leaf]
    }
    set input [single_input $driver_inst]
    if {$input eq "NULL"} {
      return [list none $leaf]
    }
    set net [$input getNet]
  }
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]}
}

# classes
set hold_class_names {
  scan_within "scan link within one gated group"
  scan_across "scan link across gated groups"
  register "register to register without logic"
  memory "memory inputs"
  port "input ports"
  logic "register to register through logic"
  other "others"
}

# class of the path through a hold cell, with its source (a port name or an output pin) and load pins
proc hold_class {inst} {
  lassign [source_of [[single_input $inst] getNet]] source_kind source
  set loads [loads_of [[output_of $inst] getNet]]
  set load_pins {}
  set kinds {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      lappend kinds output_port
      continue
    }
    set load_inst [$object getInst]
    set pin_name [[$object getMTerm] getName]
    lappend load_pins $object
    if {[[$load_inst getMaster] isBlock]} {
      lappend kinds memory
    } elseif {[is_register $load_inst] && $pin_name eq "SI"} {
      lappend kinds scan
    } elseif {[is_register $load_inst]} {
      lappend kinds register
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]

  if {$source_kind eq "port"} {
    set class port
  } elseif {"memory" in $kinds} {
    set class memory
  } elseif {$kinds eq "scan" && $source_kind eq "pin" && [is_register [$source getInst]]} {
    set launch [lindex [clock_group [$source getInst]] 0]
    set capture [lsort -unique [lmap pin $load_pins {lindex [clock_group [$pin getInst]] 0}]]
    set class [expr {$capture eq [list $launch] ? "scan_within" : "scan_across"}]
  } elseif {$kinds eq "register" && $source_kind eq "pin" && [is_register [$source getInst]]} {
    set class register
  } elseif {$source_kind eq "pin"} {
    set class logic
  } else {
    set class other
  }
  return [list $class $source $load_pins]
}

# odb escapes brackets in names, and reports do not
proc plain {name} {
  string map {\\ {}} $name
}

# points of a hold path at the fast corner: the launch clock path to the launch register's
# clock pin, the capture clock path to the capture register's, the crpr, the hold cells' delay,
# the slack, the launch register's clock to output and the rest of the data path
proc hold_path {launch capture end_pin} {
  with_output_to_variable text {
    report_checks -path_delay min -from [get_pins $launch/CLK] -to [get_pins $end_pin] -corner fast \
      -format full_clock_expanded -digits 3
  }
  set launch [plain $launch]
  set capture [plain $capture]
  set part launch
  set points(launch) {}
  set points(capture) {}
  set crpr 0.0
  set hold_cells 0.0
  set clock_to_q ""
  set other 0.0
  set slack ""
  set clock_done 0
  foreach line [split $text "\n"] {
    regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr
    regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
    if {[string match "*data arrival time*" $line]} {
      set part capture
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name master]} {
      continue
    }
    if {$part eq "launch" && $clock_done} {
      if {$clock_to_q eq ""} {
        set clock_to_q $delay
      } elseif {[string match hold* [file dirname $name]]} {
        set hold_cells [expr {$hold_cells + $delay}]
      } else {
        set other [expr {$other + $delay}]
      }
    } elseif {$part eq "launch"} {
      lappend points(launch) [list $name $time $master]
      set clock_done [expr {$name eq "$launch/CLK"}]
    } elseif {[lindex $points(capture) end 0] ne "$capture/CLK"} {
      lappend points(capture) [list $name $time $master]
    }
  }
  if {$slack eq ""} {
    return {}
  }
  if {!$clock_done || [lindex $points(capture) end 0] ne "$capture/CLK"} {
    utl::error FLW 951 "hold path: no clock path read from the report of $launch to [plain $end_pin]"
  }
  return [list $points(launch) $points(capture) $crpr $hold_cells $slack $clock_to_q $other]
}

# deepest point that both clock paths pass, as its index
proc parting_index {launch_points capture_points} {
  set index -1
  foreach a $launch_points b $capture_points {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
      break
    }
    incr index
  }
  return $index
}
