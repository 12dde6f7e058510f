#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh technology.tcl KIT_PLATFORM_DIR TARGET_DIR"
  exit 2
}
set source_dir [file normalize [lindex $argv 0]]
set target_dir [file normalize [lindex $argv 1]]
set removed_layers {M8 M9 V7 V8}
set layer_pattern {\m(M8|M9|V7|V8)\M}

# files that name the removed layers
set edited_files {
  lef/asap7_tech_1x_201209.lef
  setRC.tcl
  openRoad/make_tracks.tcl
  KLayout/asap7.lyt
  KLayout/asap7.lyp
}

# settings of another flow, not read here
set skipped_entries {openlane}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_if_changed {path text} {
  if {[file exists $path] && [file type $path] eq "file" && [read_text $path] eq $text} {
    return
  }
  file delete -force $path
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc link_if_changed {path target} {
  if {![catch {file readlink $path} current] && $current eq $target} {
    return
  }
  file delete -force $path
  file mkdir [file dirname $path]
  file link -symbolic $path $target
}

proc drop_lines {text pattern} {
  set kept {}
  foreach line [split $text \n] {
    if {![regexp $pattern $line]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

# lef layers, vias and via rules on removed layers
proc filter_lef {text} {
  global removed_layers
  set kept {}
  set block {}
  set block_name {}
  set drop 0
  foreach line [split $text \n] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set block_name $name
      set block [list $line]
      set drop [expr {$kind eq "LAYER" && $name in $removed_layers}]
      continue
    }
    if {$block_name ne ""} {
      lappend block $line
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
        set drop 1
      }
      if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
        if {!$drop} {
          lappend kept {*}$block
        }
        set block_name {}
      }
      continue
    }
    lappend kept $line
  }
  return [join $kept \n]
}

proc filter_lyt {text} {
  global layer_pattern target_dir
  regsub -all {'(M8|M9|V7|V8)(\.[A-Z]+)? : [0-9]+/[0-9]+';?} $text {} text
  set text [drop_lines $text "<(connection|symbols)>.*$layer_pattern"]
  regsub {<base-path>[^<]*</base-path>} $text "<base-path>$target_dir/KLayout/</base-path>" text
  regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>$target_dir/lef/asap7_tech_1x_201209.lef</lef-files>" text
  return $text
}

# display entries of removed layers
proc filter_lyp {text} {
  set result {}
  set start 0
  while {[regexp -start $start -indices {<properties>.*?</properties>\n} $text block]} {
    lassign $block first last
    append result [string range $text $start [expr {$first - 1}]]
    set entry [string range $text $first $last]
    if {![regexp {<source>(75|80|85|90)/[0-9]+@} $entry]} {
      append result $entry
    }
    set start [expr {$last + 1}]
  }
  append result [string range $text $start end]
  return $result
}

proc filter_file {relative text} {
  global layer_pattern
  switch -- $relative {
    lef/asap7_tech_1x_201209.lef { return [filter_lef $text] }
    KLayout/asap7.lyt { return [filter_lyt $text] }
    KLayout/asap7.lyp { return [filter_lyp $text] }
    default { return [drop_lines $text $layer_pattern] }
  }
}

# input content
set script_path [file normalize [info script]]
set hashed_files [list $script_path]
foreach relative $edited_files {
  lappend hashed_files [file join $source_dir $relative]
}
set listing [lsort [glob -directory $source_dir -tails *]]
set input_hash [lindex [exec sha256sum << "$target_dir\n$listing\n[exec sha256sum {*}$hashed_files]"] 0]
set stamp_path [file join $target_dir inputs.sha256]
if {[file exists $stamp_path] && [string trim [read_text $stamp_path]] eq $input_hash} {
  puts "platform $target_dir is up to date"
  exit 0
}

# unchanged entries are links into the kit
file mkdir $target_dir
set edited_dirs {}
foreach relative $edited_files {
  lappend edited_dirs [lindex [file split $relative] 0]
}
foreach entry $listing {
  if {$entry in $skipped_entries} {
    continue
  }
  set source_path [file join $source_dir $entry]
  if {[file isdirectory $source_path] && $entry in $edited_dirs} {
    foreach name [lsort [glob -directory $source_path -tails *]] {
      set relative $entry/$name
      if {$relative ni $edited_files} {
        link_if_changed [file join $target_dir $relative] [file join $source_path $name]
      }
    }
  } elseif {$entry ni $edited_files} {
    link_if_changed [file join $target_dir $entry] $source_path
  }
}
foreach relative $edited_files {
  set text [filter_file $relative [read_text [file join $source_dir $relative]]]
  write_if_changed [file join $target_dir $relative] $text
}

# no removed layer may be left
foreach relative $edited_files {
  set lines [split [read_text [file join $target_dir $relative]] \n]
  set names {}
  foreach line $lines {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp -all -inline {'(M8|M9|V7|V8)[ .]|>(M8|M9|V7|V8)[,<]|\s(M8|M9|V7|V8)\s|(75|80|85|90)/[0-9]+@} $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {$names ne ""} {
    puts stderr "error: $relative still names a removed layer: [lindex $names 0]"
    exit 1
  }
}

# content of the platform, which later steps depend on
set output_files {}
foreach relative $edited_files {
  lappend output_files [file join $target_dir $relative]
}
set output_listing [lsearch -all -inline -not [lsort [glob -directory $target_dir -tails *]] *.sha256]
set output_hash [lindex [exec sha256sum << "$output_listing\n[exec sha256sum {*}$output_files]"] 0]
write_if_changed [file join $target_dir platform.sha256] "$output_hash\n"
write_if_changed $stamp_path "$input_hash\n"
puts "platform $target_dir derived from $source_dir without $removed_layers"
