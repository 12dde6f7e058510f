set ::repository [file normalize [file join [file dirname [info script]] ..]]
set ::check_count 0
set ::check_failures {}

# results
proc check {ok message} {
  incr ::check_count
  if { $ok } {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    lappend ::check_failures $message
  }
}

proc note {message} {
  puts "  note  $message"
}

proc verdict {name} {
  set failed [llength $::check_failures]
  if { $::check_count == 0 } {
    puts "$name: FAIL (nothing was checked)"
    exit 1
  }
  if { $failed > 0 } {
    puts "$name: FAIL ($failed of $::check_count checks, first: [lindex $::check_failures 0])"
    exit 1
  }
  puts "$name: PASS ($::check_count checks)"
  exit 0
}

proc setting {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "$name is not set"
  }
  return $default
}

# design
# A DEF is read on the derived seven-layer platform unless CHECK_LEFS names the LEF files.
proc load_layout {def} {
  if { ![file readable $def] } {
    error "cannot read $def"
  }
  set platform [setting CHECK_PLATFORM $::repository/build/platform/asap7_m7]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram7_256x256.lef $platform/lef/fakeregfile_64x64.lef
  set lefs [setting CHECK_LEFS $lefs]
  foreach lef $lefs {
    if { ![file readable $lef] } {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "no design in $def"
  }
  if { [llength [$block getInsts]] == 0 } {
    error "no components in $def"
  }
  return $block
}

proc microns {block value} {
  expr { double($value) / [$block getDefUnits] }
}

# reserved M7 bands, each a ninth of the die width, leaving four free spans of a sixth
proc band_windows {block} {
  set die [$block getDieArea]
  set left [$die xMin]
  set width [expr { [$die xMax] - [$die xMin] }]
  set windows {}
  foreach {low high} {{1 6} {5 18} {4 9} {5 9} {13 18} {5 6}} {
    lappend windows [list \
      [expr { $left + double($width) * [lindex $low 0] / [lindex $low 1] }] \
      [expr { $left + double($width) * [lindex $high 0] / [lindex $high 1] }]]
  }
  return $windows
}

proc in_band {windows x_min x_max} {
  foreach window $windows {
    lassign $window low high
    if { $x_max > $low && $x_min < $high } {
      return 1
    }
  }
  return 0
}

# every shape on a layer: {kind owner x_min y_min x_max y_max}
proc layer_shapes {block layer_name} {
  set shapes {}

  # special wiring
  foreach net [$block getNets] {
    set kind [expr { [$net getSigType] in {POWER GROUND} ? "grid" : "special" }]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          # a via is taken by its outline on each metal layer that it joins
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { $layer_name in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]] } {
            lappend shapes [list ${kind}_via [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        } elseif { [[$sbox getTechLayer] getName] eq $layer_name } {
          lappend shapes [list $kind [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  # signal wiring
  foreach {kind layer box net} [signal_shapes $block] {
    if { $layer eq $layer_name } {
      lappend shapes [list signal $net {*}$box]
    }
  }

  # block pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name } {
          lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # cells that draw on the layer, taken by their outline
  set drawn [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $drawn $name] } {
      dict set drawn $name [master_uses_layer $master $layer_name]
    }
    if { [dict get $drawn $name] } {
      set box [$inst getBBox]
      lappend shapes [list cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # fill
  foreach fill [$block getFills] {
    if { [[$fill getTechLayer] getName] eq $layer_name } {
      set rect [$fill getRect]
      lappend shapes [list fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc master_uses_layer {master layer_name} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name } {
          return 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name } {
      return 1
    }
  }
  return 0
}

# routed signal shapes as a flat list: kind layer {x_min y_min x_max y_max} net
# A via appears once for each metal layer that it joins.
proc signal_shapes {block} {
  set result {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend result via [$layer getName] $box [$net getName]
          }
        } else {
          lappend result segment [[$shape getTechLayer] getName] $box [$net getName]
        }
      }
    }
  }
  return $result
}
