# loopback length limits in the free-descriptor bit of the lookup's E7 record
# The resynthesised cone of f_desc_free is ~(low | need_long[9] | ~rst_n | ~desc_free), where
# low is the AND of the inverted need_plain[9:1]. The base's NOR2 on that D already gives
# desc_free & rst_n, so the edits AND it with ~(low | need_long[9]) and leave it in place.
# The reservation registers stand about 45 um west of f_desc_free, so the length term is
# built from the clusters beside them and only its output crosses to the AND at the flop.
proc lookup_register {name} {
  return "u_lookup.$name\$_DFF_P_"
}

set desc_free_flop "u_lookup.f_desc_free\$_SDFF_PP0_"
set term_anchor [lookup_register "need_long\\\[9\\\]"]

# inverted outputs of the reservation registers
foreach bit {1 2 3 4 5 6 7 8 9} {
  set plain_n($bit) [eco_net_of [lookup_register "need_plain\\\[$bit\\\]"] QN]
}
set long_n [eco_net_of $term_anchor QN]
set desc_free_d [eco_net_of $desc_free_flop D]

# first level: pairs of need_plain bits, any of two set
set pair_gates [list \
  [eco_take nand2 [lookup_register "need_plain\\\[1\\\]"]] \
  [eco_take oai22 [lookup_register "need_plain\\\[3\\\]"]] \
  [eco_take nand2 [lookup_register "need_plain\\\[5\\\]"]] \
  [eco_take oai22 [lookup_register "need_plain\\\[7\\\]"]]]
foreach gate $pair_gates first {1 3 5 7} {
  set second [expr {$first + 1}]
  set output eco_loop_length_any_$first$second
  if {[string match *_oai22_* $gate]} {
    eco_connect $gate A1 $plain_n($first)
    eco_connect $gate A2 [eco_tie $gate low]
    eco_connect $gate B1 $plain_n($second)
    eco_connect $gate B2 [eco_tie $gate low]
  } else {
    eco_connect $gate A $plain_n($first)
    eco_connect $gate B $plain_n($second)
  }
  eco_connect $gate Y $output
}

# second level: none of bits 1 to 4, none of bits 5 to 8, then none of bits 1 to 8
set none_low [eco_take nor2 $term_anchor]
eco_connect $none_low A eco_loop_length_any_12
eco_connect $none_low B eco_loop_length_any_34
eco_connect $none_low Y eco_loop_length_none_1_4

set none_high [eco_take aoi22 $term_anchor]
eco_connect $none_high A1 eco_loop_length_any_56
eco_connect $none_high A2 [eco_tie $none_high high]
eco_connect $none_high B1 eco_loop_length_any_78
eco_connect $none_high B2 [eco_tie $none_high high]
eco_connect $none_high Y eco_loop_length_none_5_8

set none_all [eco_take ao22 $term_anchor]
eco_connect $none_all A1 eco_loop_length_none_1_4
eco_connect $none_all A2 eco_loop_length_none_5_8
eco_connect $none_all B1 [eco_tie $none_all low]
eco_connect $none_all B2 [eco_tie $none_all low]
eco_connect $none_all Y eco_loop_length_none_1_8

# fits = ~((none of bits 1 to 8 & ~need_plain[9]) | need_long[9])
set long [eco_take inv $term_anchor]
eco_connect $long A $long_n
eco_connect $long Y eco_loop_length_long

set fits [eco_take aoi22 $term_anchor]
eco_connect $fits A1 eco_loop_length_none_1_8
eco_connect $fits A2 $plain_n(9)
eco_connect $fits B1 eco_loop_length_long
eco_connect $fits B2 [eco_tie $fits high]
eco_connect $fits Y eco_loop_length_fits

# f_desc_free's D = base D & fits, at the flop
set record [eco_take ao22 $desc_free_flop]
eco_connect $record A1 $desc_free_d
eco_connect $record A2 eco_loop_length_fits
eco_connect $record B1 [eco_tie $record low]
eco_connect $record B2 [eco_tie $record low]
eco_connect $record Y eco_loop_length_desc_free_d
eco_connect $desc_free_flop D eco_loop_length_desc_free_d
