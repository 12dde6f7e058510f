proc fail {message} {
  puts "slvt_share: FAIL ($message)"
  exit 1
}

proc read_text {path} {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  set handle [open $path rb]
  if { [string match *.gz $path] } {
    zlib push gunzip $handle
  }
  set text [encoding convertfrom utf-8 [read $handle]]
  close $handle
  return $text
}

# cell kinds by master name
proc kind {master} {
  if { [regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL|SRAM)$} $master] } {
    return physical
  }
  if { [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor] } {
    return $flavor
  }
  if { [regexp {^(fakeram7_256x256|fakeregfile_64x64)$} $master] } {
    return macro
  }
  return ""
}

# masters of a structural netlist, counted through its hierarchy
proc netlist_masters {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text
  set modules [dict create]
  set module ""
  set number 0
  foreach statement [split [regsub -all {\mendmodule\M} $text ";endmodule;"] ";"] {
    incr number
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { $statement eq "endmodule" } {
      set module ""
      continue
    }
    if { [regexp {^module\s+(\S+)} $statement -> name] } {
      set module $name
      dict set modules $module {}
      continue
    }
    if { $module eq "" } {
      fail "statement $number lies outside a module: [string range $statement 0 60]"
    }
    if { [regexp {^(input|output|inout|wire|tri|supply0|supply1|assign)\M} $statement] } {
      continue
    }
    set opening [regexp -all {\(} $statement]
    set closing [regexp -all {\)} $statement]
    if { $opening > 0 && $opening == $closing && [regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(.*\)$} $statement -> master] } {
      dict lappend modules $module $master
      continue
    }
    fail "statement $number is not understood: [string range $statement 0 60]"
  }
  if { [dict size $modules] == 0 } {
    fail "no module in the netlist"
  }

  # the top is the module that no other instantiates
  set children {}
  dict for {name masters} $modules {
    foreach master $masters {
      if { [dict exists $modules $master] } {
        lappend children $master
      }
    }
  }
  set tops [lmap name [dict keys $modules] { expr { $name in $children ? [continue] : $name } }]
  if { [llength $tops] != 1 } {
    fail "[llength $tops] top modules ([join $tops {, }])"
  }
  return [expand $modules [lindex $tops 0]]
}

proc expand {modules name} {
  set masters {}
  foreach master [dict get $modules $name] {
    if { [dict exists $modules $master] } {
      lappend masters {*}[expand $modules $master]
    } else {
      lappend masters $master
    }
  }
  return $masters
}

# masters of the COMPONENTS section of a DEF
proc def_masters {text} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if { $start < 0 || $end < $start } {
    fail "no COMPONENTS section"
  }
  set head [string first ";" $text $start]
  if { ![regexp {^\s*COMPONENTS\s+(\d+)\s*$} [string range $text $start [expr { $head - 1 }]] -> declared] } {
    fail "COMPONENTS line not understood"
  }
  set body [string range $text [expr { $head + 1 }] $end]
  set masters {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { ![regexp {^-\s+\S+\s+(\S+)} $statement -> master] } {
      fail "component not understood: [string range $statement 0 60]"
    }
    lappend masters $master
  }
  if { [llength $masters] != $declared } {
    fail "[llength $masters] components read of $declared declared"
  }
  return $masters
}

set path [expr { [llength $argv] == 1 ? [lindex $argv 0] : [expr { [info exists env(CHECK_FILE)] ? $env(CHECK_FILE) : "" }] }]
if { $path eq "" } {
  fail "name one netlist or DEF"
}
set text [read_text $path]
if { [regexp {\.def(\.gz)?$} $path] } {
  set masters [def_masters $text]
} else {
  set masters [netlist_masters $text]
}

set counts [dict create L 0 R 0 SL 0 SRAM 0 macro 0 physical 0]
foreach master $masters {
  set flavor [kind $master]
  if { $flavor eq "" } {
    fail "unknown cell $master"
  }
  dict incr counts $flavor
}
set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts SRAM] }]
if { $cells == 0 } {
  fail "no standard cells in $path"
}
set share [expr { 100.0 * [dict get $counts SL] / $cells }]
puts [format "  cells %d: LVT %d, RVT %d, SLVT %d, SRAM %d (macros %d and physical cells %d left out)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM] [dict get $counts macro] [dict get $counts physical]]
if { $share > 25.0 } {
  puts [format "slvt_share: FAIL (SLVT %.1f%% of %d cells, limit 25%%)" $share $cells]
  exit 1
}
puts [format "slvt_share: PASS (SLVT %.1f%% of %d cells, limit 25%%)" $share $cells]
exit 0
