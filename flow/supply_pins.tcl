set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# supply pins at both ends of each M7 strap, where the chip's M7 meets them
set pin_length 1.0
set layer [[$block getTech] findLayer M7]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$net getBTerms]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + round($pin_length * $dbu)}] [expr {[$die yMax] - round($pin_length * $dbu)}] [$die yMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] $y0 [$box xMax] $y1
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net_name: $ends supply pins at the north and south ends of the M7 straps"
}
