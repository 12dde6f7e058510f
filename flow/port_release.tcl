source [file join [file dirname [info script]] spare_flops.tcl]

# port registers and their clock buffers, held FIRM by the tree stage through the repair;
# the spares stay FIRM
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port registers and buffers released after global routing: $released"
