source [file join [file dirname [info script]] layout_common.tcl]

proc union_length {intervals} {
  set total 0
  set end ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if { $end eq "" || $low > $end } {
      incr total [expr { $high - $low }]
      set end $high
    } elseif { $high > $end } {
      incr total [expr { $high - $end }]
      set end $high
    }
  }
  return $total
}

if { [catch {
  set block [load_layout [setting CHECK_DEF]]
  set tech [[ord::get_db] getTech]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  set layer [$tech findLayer M7]
  if { $layer eq "NULL" } {
    error "the technology has no M7"
  }
  set windows [band_windows $block]

  puts "tracks"
  set grid [$block findTrackGrid $layer]
  if { $grid ne "NULL" && [llength [$grid getGridX]] > 0 } {
    set tracks [$grid getGridX]
  } else {
    note "the DEF has no M7 tracks, so they are laid from the layer pitch"
    set pitch [$layer getPitchX]
    set tracks {}
    for { set x [expr { [$die xMin] + $pitch / 2 }] } { $x < [$die xMax] } { incr x $pitch } {
      lappend tracks $x
    }
  }
  set height [expr { [$die yMax] - [$die yMin] }]
  set total [expr { double([llength $tracks]) * $height }]
  check [expr { [llength $tracks] > 0 }] [format "%d upright M7 tracks over %.1f um" [llength $tracks] [microns $block $height]]

  # a track is taken by a strap that a minimum wire on it would touch at wide-wire spacing
  set reach [expr { [$layer getWidth] / 2 + 0.072 * $units }]
  set shapes [layer_shapes $block M7]
  set straps [lmap shape $shapes { expr { [lindex $shape 0] in {grid special grid_via special_via} ? $shape : [continue] } }]
  set signals [lmap shape $shapes { expr { [lindex $shape 0] eq "signal" ? $shape : [continue] } }]
  check [expr { [llength $straps] > 0 }] "[llength $straps] grid shapes on M7"

  set band_length 0.0
  set grid_length 0.0
  set metal_area 0.0
  set blocked [dict create]
  set tracks [lsort -integer $tracks]
  foreach strap $straps {
    lassign $strap kind owner x_min y_min x_max y_max
    if { $kind in {grid special} } {
      set metal_area [expr { $metal_area + double($x_max - $x_min) * ($y_max - $y_min) }]
    }
    set first [expr { [lsearch -sorted -integer -bisect $tracks [expr { int(floor($x_min - $reach)) }]] + 1 }]
    for { set index $first } { $index < [llength $tracks] } { incr index } {
      set x [lindex $tracks $index]
      if { $x >= $x_max + $reach } {
        break
      }
      if { $x > $x_min - $reach } {
        dict lappend blocked $x [list $y_min $y_max]
      }
    }
  }
  set band_tracks 0
  foreach x $tracks {
    if { [in_band $windows $x $x] } {
      incr band_tracks
      set band_length [expr { $band_length + $height }]
    } elseif { [dict exists $blocked $x] } {
      set grid_length [expr { $grid_length + [union_length [dict get $blocked $x]] }]
    }
  }
  set signal_length 0.0
  foreach signal $signals {
    lassign $signal kind owner x_min y_min x_max y_max
    set signal_length [expr { $signal_length + max($x_max - $x_min, $y_max - $y_min) }]
  }

  puts "share of M7 track length"
  puts [format "  reserved bands  %6.1f%%  %d tracks" [expr { 100 * $band_length / $total }] $band_tracks]
  puts [format "  power grid      %6.1f%%  %.0f um of track (its metal covers %.1f%% of the die)" \
    [expr { 100 * $grid_length / $total }] [microns $block $grid_length] \
    [expr { 100 * $metal_area / (double([$die dx]) * [$die dy]) }]]
  if { [llength $signals] > 0 } {
    puts [format "  signals         %6.1f%%  %.0f um of wire in %d shapes" [expr { 100 * $signal_length / $total }] [microns $block $signal_length] [llength $signals]]
    puts [format "  free            %6.1f%%" [expr { 100 * ($total - $band_length - $grid_length - $signal_length) / $total }]]
  } else {
    puts "  signals            0.0%  no M7 signal wire"
    puts [format "  free            %6.1f%%" [expr { 100 * ($total - $band_length - $grid_length) / $total }]]
  }

  puts "bands"
  foreach window $windows {
    lassign $window low high
    puts [format "  band at %.3f to %.3f um" [microns $block $low] [microns $block $high]]
  }
  set intruders {}
  foreach shape $shapes {
    lassign $shape kind owner x_min y_min x_max y_max
    if { [in_band $windows $x_min $x_max] } {
      lappend intruders "$kind $owner at x [format %.3f [microns $block $x_min]]"
    }
  }
  check [expr { [llength $intruders] == 0 }] "no block shape on M7 inside a band ([llength $intruders] found[expr { [llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : "" }])"
} message] } {
  puts "m7_share: FAIL ($message)"
  exit 1
}

verdict m7_share
