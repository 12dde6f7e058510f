# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mac_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have one typical view only, so their cells take 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# mode
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open.
# OpenSTA passes no clock edge through a gate whose SE is held at 1, so openroad reports the
# registers behind clock gates as unconstrained in this mode. Sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# core ports
set core_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*] host_tready}]
set core_outputs [get_ports {in_tready host_tvalid host_tdata[*] host_tkeep[*] host_tlast host_tuser[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# uplink ports
set_input_delay {*}$mac_outside -max 2000 [get_ports up_tready]
set_input_delay {*}$mac_outside -min 0 [get_ports up_tready]
set uplink_outputs [get_ports {up_tvalid up_tdata[*] up_tkeep[*] up_tlast up_tuser[*]}]
set_output_delay {*}$mac_outside -max 2000 $uplink_outputs
set_output_delay {*}$mac_outside -min 0 $uplink_outputs

# scan
# A chain is clocked by core_clk or by mac_clk, so each scan port is timed against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 2000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$mac_outside -max 2000 -add_delay $scan_inputs
set_input_delay {*}$mac_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$mac_outside -max 2000 -add_delay $scan_outputs
set_output_delay {*}$mac_outside -min 0 -add_delay $scan_outputs

# resets
# The zero input delays only mark the resets as constrained inputs. The bounds below time them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mac_clk 0 [get_ports mac_rst_n]

# core_rst_n is asserted at any time and released through the core reset synchronizer. The raw
# reset also gates in_tready and host_tvalid, so that no port takes a transfer on the first edge of
# a reset, and reaches the ingress registers through in_tready. Every path from it is bounded to
# one shift period, less the outside budget where it ends at a port, which the output delay subtracts.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold and removal have no meaning for an asynchronous assertion, and the synchronizer releases the reset.
set_false_path -hold -from [get_ports core_rst_n]
# mac_rst_n is asserted at any time and released through the MAC reset synchronizer. Its spread
# is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports mac_rst_n]
# Hold and removal have no meaning for an asynchronous assertion, and the synchronizer releases the reset.
set_false_path -hold -from [get_ports mac_rst_n]

# clock domain crossings
# The two shift clocks come from separate sources, as in functional mode. Paths between them are
# the uplink FIFO's crossings, which the timer still follows to a scan flop's D input in this mode,
# and the scan ports' second clock. Each is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# The clocks are unrelated, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
# Gray read pointer, reset acknowledge and scan port paths into the core side, bounded as above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
