# ECO on the routed database, before the final reports. The scan_en tree reaches some
# 10,600 pins over the whole die, and after extraction its far pins come out at the slew
# limit. Its buffers take the super-low-threshold flavour of the same footprint and pins,
# so no wire moves.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set visited {}
set nets [list [$block findNet scan_en]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $name] || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
      $inst swapMaster [$db findMaster $twin]
      incr swapped
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend nets [$pin getNet]
      }
    }
  }
}
puts "eco: [dict size $visited] buffers in the scan_en tree, $swapped swapped to the SLVT flavour"
