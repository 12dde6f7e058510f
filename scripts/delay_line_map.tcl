#!/usr/bin/env tclsh
proc fail {message} {
  puts stderr "delay_line_map: $message"
  exit 1
}

if {[llength $argv] != 2 && [llength $argv] != 6} {
  fail "usage: delay_line_map.tcl ORDER.v MAP \[STAGE SLICE BIT BIT\]"
}
lassign $argv order_file map_file

set stages {2 3 4 5 6 7}
set slice_bits 32

# stored bit to beat bit
set handle [open $order_file r]
set lines [split [read $handle] \n]
close $handle

set inside 0
set found 0
set line_number 0
foreach line $lines {
  incr line_number
  set text [string trim $line]
  if {!$inside} {
    if {[regexp {^module\s+esw_delay_line_order\s*\($} $text]} {
      set inside 1
      set found 1
    }
    continue
  }
  if {$text eq "" || [string match "//*" $text]} {
    continue
  }
  if {$text eq "endmodule"} {
    set inside 0
    continue
  }
  if {[regexp {^(input|output)\s+\[287:0\]\s+(beat|stored),?$} $text]
      || $text eq ");"} {
    continue
  }
  if {[regexp {^assign\s+stored\[(\d+)\]\s*=\s*beat\[(\d+)\]\s*;$} $text -> stored beat]} {
    if {[info exists source($stored)]} {
      fail "$order_file:$line_number: stored\[$stored\] assigned twice"
    }
    set source($stored) $beat
    continue
  }
  fail "$order_file:$line_number: line not understood: $text"
}
if {!$found} {
  fail "$order_file has no module esw_delay_line_order"
}
if {$inside} {
  fail "$order_file: esw_delay_line_order has no endmodule"
}

# a permutation of whole slices
set bits [array size source]
if {$bits == 0 || $bits % $slice_bits != 0} {
  fail "$bits stored bits are not whole slices of $slice_bits"
}
for {set stored 0} {$stored < $bits} {incr stored} {
  if {![info exists source($stored)]} {
    fail "stored\[$stored\] is not assigned"
  }
  set beat $source($stored)
  if {$beat >= $bits} {
    fail "stored\[$stored\] takes beat\[$beat\], outside $bits bits"
  }
  if {[info exists taken($beat)]} {
    fail "beat\[$beat\] is stored twice, at $taken($beat) and $stored"
  }
  set taken($beat) $stored
}

# Two bits of one slice in one stage may be swapped, which gives a wrong map
# for the proof's bad case.
if {[llength $argv] == 6} {
  lassign [lrange $argv 2 end] swap_stage swap_slice swap_first swap_second
  if {$swap_stage ni $stages || $swap_slice * $slice_bits >= $bits
      || $swap_first == $swap_second
      || $swap_first >= $slice_bits || $swap_second >= $slice_bits} {
    fail "no such pair to swap: stage $swap_stage slice $swap_slice bits $swap_first $swap_second"
  }
}

set handle [open $map_file w]
foreach stage $stages {
  for {set stored 0} {$stored < $bits} {incr stored} {
    set slice [expr {$stored / $slice_bits}]
    set bit [expr {$stored % $slice_bits}]
    set old $source($stored)
    if {[info exists swap_stage] && $stage == $swap_stage && $slice == $swap_slice} {
      if {$bit == $swap_first} {
        set old $source([expr {$slice * $slice_bits + $swap_second}])
      } elseif {$bit == $swap_second} {
        set old $source([expr {$slice * $slice_bits + $swap_first}])
      }
    }
    puts $handle "delay_stage\[$stage\].slice\[$slice\].beat\[$bit\] delay_stage\[$stage\].beat\[$old\]"
  }

  # The slices' gates share the stage's enable, so the first takes the old gate's
  # name and the others are named as its copies.
  for {set slice 0} {$slice < $bits / $slice_bits} {incr slice} {
    set copy [expr {$slice == 0 ? "" : "_copy$slice"}]
    puts $handle "delay_stage\[$stage\].slice\[$slice\].u_gate.u_cell delay_stage\[$stage\].u_gate.u_cell$copy"
  }
}
close $handle
puts "delay_line_map: [llength $stages] stages of $bits bits in [expr {$bits / $slice_bits}] slices, with their clock gates"
