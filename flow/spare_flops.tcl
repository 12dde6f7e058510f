# The spare flops are left free for the tree builder, the chain order and hold repair,
# which are done by now.
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr flop_count
  }
}
utl::info FLW 926 "spares: $flop_count flops set dont_touch"
