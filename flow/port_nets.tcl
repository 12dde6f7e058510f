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

proc only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# An input that timing-driven placement has rebuffered can already meet logic here, as
# core_rst_n met the gate of in_tready. It gets a buffer of its own in front of all its
# loads, placed at the pin, where the next legalization moves it into a row.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set inserted {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports || [string match scan_* $name]
      || [$term getIoType] ne "INPUT" || [only_buffers $net]} {
    continue
  }
  regsub -all {[][]} $name _ base
  set loads [$net getITerms]
  set buffered_net [odb::dbNet_create $block "${base}_port"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${base}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [$term getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend inserted $name
}
if {[llength $inserted] > 0} {
  global_connect
  puts "port buffers inserted: [join $inserted {, }]"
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
  if {[only_buffers $net]} {
    $net setDoNotTouch 1
    incr kept
  } else {
    lappend left [$term getName]
  }
}
puts "port nets kept from repair: $kept; left to repair: [join $left {, }]"
