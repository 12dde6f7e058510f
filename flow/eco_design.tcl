package require json

lassign $argv source design_file output
set handle [open [file join $source [file tail $design_file]]]
set text [read $handle]
close $handle
set design [json::json2dict $text]

# sources, include folders, bench files and the model, taken from the patched copy
set paths [concat [dict get $design files] [dict get $design inc] \
  [dict get $design bench files] [dict get $design bench inc] [list [dict get $design model]]]
set moves {}
foreach path [lsort -unique $paths] {
  set copy [file join $source $path]
  if {[file exists $copy]} {
    lappend moves "\"$path\"" "\"$copy\""
  }
}

set handle [open $output w]
puts -nonewline $handle [string map $moves $text]
close $handle
