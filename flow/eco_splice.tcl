# patched DEF with the touched nets' wiring from the scratch session's DEF, and any via
# that the router defined there
lassign $argv patched routed touched_list output

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

proc section_entries {lines section} {
  set entries [dict create]
  set inside 0
  set current ""
  foreach line $lines {
    if {[regexp "^$section \\d+ ;" $line]} {
      set inside 1
      continue
    }
    if {[regexp "^END $section" $line]} {
      break
    }
    if {!$inside} {
      continue
    }
    if {$current eq "" && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current [string map {\\ {}} $name]
      dict set entries $current {}
    }
    if {$current ne ""} {
      dict lappend entries $current $line
      if {[regexp {;\s*$} $line]} {
        set current ""
      }
    }
  }
  return $entries
}

set touched [dict create]
foreach name [read_lines $touched_list] {
  if {$name ne ""} {
    dict set touched [string map {\\ {}} $name] 1
  }
}
set patched_lines [read_lines $patched]
set routed_lines [read_lines $routed]
set routed_nets [section_entries $routed_lines NETS]
set patched_vias [section_entries $patched_lines VIAS]
set routed_vias [section_entries $routed_lines VIAS]

set missing {}
dict for {name -} $touched {
  if {![dict exists $routed_nets $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts stderr "eco splice: [llength $missing] touched nets not in $routed: [lrange $missing 0 4]"
  exit 1
}

set added_vias {}
dict for {name body} $routed_vias {
  if {![dict exists $patched_vias $name]} {
    lappend added_vias $name
  }
}

set kept {}
set section ""
set skipping 0
set spliced 0
foreach line $patched_lines {
  if {[regexp {^(NETS|VIAS) (\d+) ;} $line -> section count]} {
    if {$section eq "VIAS"} {
      set line "VIAS [expr {$count + [llength $added_vias]}] ;"
    }
    lappend kept $line
    continue
  }
  if {[regexp {^END (NETS|VIAS)} $line -> ended]} {
    if {$ended eq "VIAS"} {
      foreach name $added_vias {
        lappend kept {*}[dict get $routed_vias $name]
      }
    }
    set section ""
    lappend kept $line
    continue
  }
  if {$section eq "NETS"} {
    if {!$skipping && [regexp {^\s*-\s+(\S+)} $line -> name] && [dict exists $touched [string map {\\ {}} $name]]} {
      lappend kept {*}[dict get $routed_nets [string map {\\ {}} $name]]
      incr spliced
      set skipping 1
    }
    if {$skipping} {
      if {[regexp {;\s*$} $line]} {
        set skipping 0
      }
      continue
    }
  }
  lappend kept $line
}
set out [open $output w]
puts -nonewline $out [join $kept "\n"]
close $out
if {$spliced != [dict size $touched]} {
  puts stderr "eco splice: $spliced of [dict size $touched] touched nets found in $patched"
  exit 1
}
puts "eco splice: $spliced nets and [llength $added_vias] vias from $routed"
