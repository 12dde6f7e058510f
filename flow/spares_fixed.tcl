# Legal spares are set FIRM, so that no later legalization moves them.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
utl::info FLW 925 "spares: $spare_count cells set FIRM"
