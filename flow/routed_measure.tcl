# One corner and one mode of a routed DEF with the parasitics of routed_extract.tcl: the
# clock arrival of every port register against its clock's mean, the arrival of every leaf
# of the trees, hold slack at and from each port register, the worst hold slack, and the
# slew at every register clock pin. Written as a table for scripts/routed_stage.py.
set kit $::env(ROUTED_KIT_DIR)
set corner $::env(ROUTED_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL SRAM} {
  read_lef $kit/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x256.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(ROUTED_DEF)
read_spef $::env(ROUTED_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock gate whose SE is held at 1 passes no rising edge in this timer, and would leave
# every register behind it untimed in shift mode, and the mean arrival that the port
# budgets count from taken over the ungated registers alone. The shift constraints' hold
# of scan_en at 1 is therefore put on the registers' scan enables instead, which sets up
# the scan paths alike and leaves the gates passing.
set ::clock_tree_built 1
if {$::env(ROUTED_MODE) eq "shift"} {
  set ::scan_enables {}
  foreach cell [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend ::scan_enables $pin
      }
    }
  }
  if {[llength $::scan_enables] == 0} {
    utl::error FLW 982 "routed stage: no scan enable pin found on the registers"
  }
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      set objects $::scan_enables
      incr ::scan_enable_cases
    }
    sdc_set_case_analysis $value $objects
  }
  set ::scan_enable_cases 0
  read_sdc $::env(ROUTED_SDC)
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
  if {$::scan_enable_cases != 1} {
    utl::error FLW 984 "routed stage: the shift constraints hold scan_en $::scan_enable_cases times, not once"
  }
} else {
  read_sdc $::env(ROUTED_SDC)
}
set_propagated_clock [all_clocks]

set out [open $::env(ROUTED_REPORT) w]
puts $out "# corner $corner mode $::env(ROUTED_MODE) def $::env(ROUTED_DEF)"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# clock and arrival midway between early and late
# The report is taken through the timer's own redirection: with_output_to_variable
# catches nothing from report_arrival in this session.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    utl::error FLW 972 "routed stage: no clock arrives at $pin"
  }
  list $clock [expr {($early + $late) / 2}]
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# registers whose hold is read pin by pin: those named in the focus file, and any off
# its clock's mean by more than the detail limit at this corner
set focus [dict create]
if {[info exists ::env(ROUTED_FOCUS)] && [file exists $::env(ROUTED_FOCUS)]} {
  set handle [open $::env(ROUTED_FOCUS)]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set focus $name 1
    }
  }
  close $handle
}
set detail_limit $::env(ROUTED_DETAIL)

# port registers: the first flop after each input but the clocks and scan_en, and the
# last flop before each output, found through the netlist's logic, since get_fanout
# stops short of most of them in this session
proc sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}
set found [dict create]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "scan_en" || [$bterm getName] in $clock_ports} {
    continue
  }
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$bterm getIoType] eq "INPUT"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    } else {
      set next {}
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[sequential $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend next [$input getNet]
        }
      }
    }
    foreach other $next {
      if {![dict exists $seen [$other getName]]} {
        dict set seen [$other getName] 1
        lappend nets $other
      }
    }
  }
}
set registers {}
dict for {name inst} $found {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  lappend registers $inst
}
if {[llength $registers] == 0} {
  utl::error FLW 973 "routed stage: no port register found"
}

# means of each clock
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name $corner]
  puts $out "mean\t$name\t[format %.3f [dict get $means $name]]"
}

# hold over the whole block, with the worst path's ends
set paths [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $paths] == 0} {
  utl::error FLW 981 "routed stage: no hold path in $::env(ROUTED_MODE) mode"
}
set path [lindex $paths 0]
puts $out [join [list worst_hold [format %.3f [get_property $path slack]] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]

# port registers
foreach inst $registers {
  set name [$inst getName]
  lassign [clock_arrival $name/CLK] clock arrival
  lassign [center $inst] x y
  set offset [expr {$arrival - [dict get $means $clock]}]
  if {[dict exists $focus $name] || abs($offset) > $detail_limit} {
    set into [worst_hold -to [get_cells $name]]
    set from [worst_hold -from [get_cells $name]]
    set scan_into [expr {[$inst findITerm SI] eq "NULL" ? "" : [worst_hold -to [get_pins $name/SI]]}]
  } else {
    lassign {- - -} into from scan_into
  }
  puts $out [join [list register $name $clock [format %.3f $arrival] [format %.3f $offset] \
    [[[$inst findITerm CLK] getNet] getName] [format %.3f $x] [format %.3f $y] $into $from $scan_into] \t]
}

# leaves and other nets of the trees: the mean arrival of up to four register clock pins,
# or the driver's output where the net drives no register
foreach net [expr {$::env(ROUTED_MODE) eq "func" ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* $master] && ![string match ICG* $master]} {
      lappend pins [$iterm getInst]
    }
  }
  set sinks [llength $pins]
  if {$sinks == 0} {
    set pins [list [$driver getInst]]
    set pin_names [list [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  } else {
    set pins [lrange $pins 0 3]
    set pin_names [lmap inst $pins {string cat [$inst getName] /CLK}]
  }
  set sum 0.0
  foreach pin $pin_names {
    set sum [expr {$sum + [lindex [clock_arrival $pin] 1]}]
  }
  lassign [center [$driver getInst]] x y
  set input [[[$driver getInst] findITerm A] getNet]
  puts $out [join [list leaf [$net getName] [format %.3f [expr {$sum / [llength $pin_names]}]] $sinks \
    [format %.3f $x] [format %.3f $y] [[$driver getInst] getName] [expr {$input eq "NULL" ? "" : [$input getName]}] \
    [[[$driver getInst] getMaster] getName]] \t]
}

# slew at the clock pins of flops, as sign-off limits it; the memories' clock pins are
# left out
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $out "clock_slew\t[format %.3f $worst_slew]\t$worst_pin"
close $out
puts "routed stage: [llength $registers] port registers at $corner in $::env(ROUTED_MODE) mode"
