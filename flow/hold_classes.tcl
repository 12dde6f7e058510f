source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] hold_cells.tcl]

set block [ord::get_db_block]
set out [open $::env(HOLD_CLASS_REPORT) w]

foreach {class label} $hold_class_names {
  set count($class) 0
  set area($class) 0.0
  set examples($class) {}
}

set dbu [$block getDbUnitsPerMicron]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  lassign [hold_class $inst] class source load_pins
  incr count($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[llength $examples($class)] < 400 && [llength $load_pins] > 0} {
    lappend examples($class) [lindex $load_pins 0]
  }
}

puts $out "hold-fix cells (named hold*) in 6_final.odb: $total"
puts $out [format "%-40s %7s %10s" class cells "area um2"]
foreach {class label} $hold_class_names {
  puts $out [format "%-40s %7d %10.1f" $label $count($class) $area($class)]
}

# terms of the hold check at the fast corner, from the path report
proc path_terms {name} {
  with_output_to_variable text {
    report_checks -path_delay min -to [get_pins $name] -corner fast -format full -digits 2
  }
  set part launch
  set terms [dict create launch 0 capture 0 crpr 0 uncertainty 0 hold_time 0 clock_to_q 0 hold_cells 0 other 0 slack 0]
  set after_clock_pin 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> incr time rest]} {
      if {[string match "*clock network delay*" $rest]} {
        dict set terms [expr {$part eq "launch" ? "launch" : "capture"}] $incr
      } elseif {[string match "*clock reconvergence pessimism*" $rest]} {
        dict set terms crpr $incr
      } elseif {[string match "*clock uncertainty*" $rest]} {
        dict set terms uncertainty $incr
      } elseif {[string match "*library hold time*" $rest]} {
        dict set terms hold_time $incr
      } elseif {$part eq "launch" && [regexp {^[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $rest -> inst pin master]} {
        if {$after_clock_pin} {
          dict set terms clock_to_q $incr
          set after_clock_pin 0
        } elseif {$pin eq "CLK"} {
          set after_clock_pin 1
        } elseif {[string match hold* $inst]} {
          dict set terms hold_cells [expr {[dict get $terms hold_cells] + $incr}]
        } else {
          dict set terms other [expr {[dict get $terms other] + $incr}]
        }
      }
    }
    if {[string match "*data arrival time*" $line]} {
      set part capture
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set terms slack $slack
    }
  }
  return $terms
}

set term_names {launch capture crpr uncertainty hold_time clock_to_q other hold_cells slack}
puts $out "\nterms of the hold check at the fast corner, mean over sampled endpoints (ps)"
puts $out "skew = capture - launch clock network delay; other = data path without hold cells after clock to Q"
puts $out [format "%-40s %5s %s" class paths [join [lmap term $term_names {format %11s $term}] ""]]
foreach {class label} $hold_class_names {
  set pins [lsort -unique [lmap pin $examples($class) {
    format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]
  }]]
  set step [expr {max(1, [llength $pins] / 40)}]
  set sums [dict create]
  set paths 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set terms [path_terms [lindex $pins $i]]
    dict for {term value} $terms {
      dict set sums $term [expr {[dict get [dict merge [dict create $term 0] $sums] $term] + $value}]
    }
    incr paths
  }
  if {$paths == 0} {
    continue
  }
  puts $out [format "%-40s %5d %s" $label $paths [join [lmap term $term_names {format %11.1f [expr {[dict get $sums $term] / $paths}]}] ""]]
}

foreach {class label} $hold_class_names {
  puts $out "\n$label: example paths (fast corner)"
  foreach pin [lrange [lsort -unique $examples($class)] 0 1] {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    with_output_to_variable text {
      report_checks -path_delay min -to [get_pins $name] -corner fast -format full_clock_expanded -digits 1
    }
    puts $out $text
  }
}
close $out
