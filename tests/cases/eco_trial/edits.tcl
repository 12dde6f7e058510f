# sticky duplicate-match flag in the flow-table channel, read through f_exception
# The flag's flop, its clock gate and the pair logic come from the channel's lower
# cluster. The flop is clocked through the spare clock gate on the E7 record enable
# (record_load | ~rst_n), so its D needs no record_load term. Gates that meet the lookup's
# registers at the channel's mouth come from the cluster nearest to them.
set flop [eco_take flop spare_03_flop_0]
set gate [eco_take gate spare_03_flop_0]
set pair_and [eco_take oai22 spare_03_flop_0]
set pair_or [eco_take aoi22 spare_03_flop_0]
set not_duplicate [eco_take oai22 "u_lookup.way_hit\\\[0\\\]\$_DFF_P_"]
set next_flag [eco_take aoi22 "u_lookup.way_hit\\\[0\\\]\$_DFF_P_"]
set exception [eco_take ao22 "u_lookup.f_exception\$_SDFF_PP0_"]
set enable_buffer [eco_take buf4 u_lookup.u_e7_gate.u_cell]
# On the release 2.0 base f_exception lies about 120 um from the flag's cluster, too far
# for the AOI22 of the next flag to drive at SS (0.39 ns of slew against 0.32), so a
# buffer beside it takes the far branch.
set far_buffer [eco_take buf4 "u_lookup.way_hit\\\[0\\\]\$_DFF_P_"]
# On route-37 the flag's flop stands far from the hit registers too, and its output, which
# also carries the next scan link, reached 0.34 ns of slew with the next flag's AOI22 on it,
# so a buffer beside the flop takes that branch.
set flag_buffer [eco_take buf4 spare_03_flop_0]

# existing nets, found through the registers and gates that drive or read them
set hit_n {}
foreach way {0 1 2 3} {
  lappend hit_n [eco_net_of "u_lookup.way_hit\\\[$way\\\]\$_DFF_P_" QN]
}
set exception_n [eco_net_of "u_lookup.lookup_exception\$_SDFFE_PP0P_" QN]
set reset_n_low [eco_tree_net [eco_net_of "u_core_reset.second_stage\$_DFF_PN0_" QN] $next_flag]
set record_enable [eco_net_of u_lookup.u_e7_gate.u_cell ENA]
set exception_d [eco_net_of "u_lookup.f_exception\$_SDFF_PP0_" D]
set flag_n [eco_net_of $flop QN]
set flop_clock [eco_net_of $flop CLK]
set flop_scan_enable [eco_net_of $flop SE]

# two or more ways hit: (ab | cd) | ((a | b) & (c | d)), from the inverted outputs
foreach pin {A1 A2 B1 B2} net $hit_n {
  eco_connect $pair_and $pin $net
  eco_connect $pair_or $pin $net
}
eco_connect $pair_and Y eco_trial_pair_and
eco_connect $pair_or Y eco_trial_pair_or

# ~duplicate_hit = ~((two or more) & ~lookup_exception)
eco_connect $not_duplicate A1 eco_trial_pair_and
eco_connect $not_duplicate A2 eco_trial_pair_or
eco_connect $not_duplicate B1 $exception_n
eco_connect $not_duplicate B2 [eco_tie $not_duplicate low]
eco_connect $not_duplicate Y eco_trial_not_duplicate

# next flag = rst_n & (flag | duplicate_hit), loaded on the E7 enable
eco_connect $flag_buffer A $flag_n
eco_connect $flag_buffer Y eco_trial_flag_far
eco_connect $next_flag A1 eco_trial_flag_far
eco_connect $next_flag A2 eco_trial_not_duplicate
eco_connect $next_flag B1 $reset_n_low
eco_connect $next_flag B2 [eco_tie $next_flag high]
eco_connect $next_flag Y eco_trial_next_flag
eco_connect $flop D eco_trial_next_flag
eco_connect $enable_buffer A $record_enable
eco_connect $enable_buffer Y eco_trial_record_enable
eco_connect $gate CLK $flop_clock
eco_connect $gate ENA eco_trial_record_enable
eco_connect $gate SE $flop_scan_enable
eco_connect $gate GCLK eco_trial_flag_clock
eco_connect $flop CLK eco_trial_flag_clock

# f_exception = (rst_n & lookup_exception) | next flag
eco_connect $exception A1 $exception_d
eco_connect $exception A2 [eco_tie $exception high]
eco_connect $far_buffer A eco_trial_next_flag
eco_connect $far_buffer Y eco_trial_next_flag_far
eco_connect $exception B1 eco_trial_next_flag_far
eco_connect $exception B2 [eco_tie $exception high]
eco_connect $exception Y eco_trial_exception_d
eco_connect "u_lookup.f_exception\$_SDFF_PP0_" D eco_trial_exception_d
