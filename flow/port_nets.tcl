# Every port stays behind the buffer that port buffering gave it. Timing repair may
# otherwise rebuffer a port net and leave logic on the port itself, where the chip top's
# driver and load meet it unbuffered.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The scan ports reach their flops directly after stitching, and scan_en still needs its
# buffer tree, so a port net is kept only where buffers alone stand on it.
set kept 0
set left {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    $net setDoNotTouch 1
    incr kept
  } else {
    lappend left [$term getName]
  }
}
puts "port nets kept from repair: $kept; left to repair: [join $left {, }]"
