# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mac_clk -period 2560 [get_ports mac_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [get_clocks mac_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have one typical view only, so their cells take 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# mode
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mac_outside [at_mean_arrival mac_clk]

# ingress
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# host egress
set_input_delay {*}$core_outside -max 500 [get_ports host_tready]
set_input_delay {*}$core_outside -min 0 [get_ports host_tready]
set host_outputs [get_ports {host_tvalid host_tdata[*] host_tkeep[*] host_tlast host_tuser[*]}]
set_output_delay {*}$core_outside -max 500 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# uplink egress
set_input_delay {*}$mac_outside -max 900 [get_ports up_tready]
set_input_delay {*}$mac_outside -min 0 [get_ports up_tready]
set uplink_outputs [get_ports {up_tvalid up_tdata[*] up_tkeep[*] up_tlast up_tuser[*]}]
set_output_delay {*}$mac_outside -max 900 $uplink_outputs
set_output_delay {*}$mac_outside -min 0 $uplink_outputs

# scan
# A chain is clocked by core_clk or by mac_clk, so each scan port is timed against both clocks.
# In this mode scan_in only reaches deselected scan inputs and scan_out carries no function,
# so they get the ingress budget rather than the shift budget, which a 1000 ps clock can't meet.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$mac_outside -max 400 -add_delay $scan_inputs
set_input_delay {*}$mac_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 400 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$mac_outside -max 400 -add_delay $scan_outputs
set_output_delay {*}$mac_outside -min 0 -add_delay $scan_outputs

# resets
# The zero input delays only mark the resets as constrained inputs. The bounds below time them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock mac_clk 0 [get_ports mac_rst_n]

# core_rst_n is asserted at any time and released through the core reset synchronizer. The raw
# reset also gates in_tready and host_tvalid, so that no port takes a transfer on the first edge of
# a reset, and reaches no other register. Every path from it is bounded to one core_clk period, less
# the outside budget where it ends at a port, which the output delay subtracts.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold and removal have no meaning for an asynchronous assertion, and the synchronizer releases the reset.
set_false_path -hold -from [get_ports core_rst_n]
# mac_rst_n is asserted at any time and released through the MAC reset synchronizer.
# Its spread is bounded to one mac_clk period.
set_max_delay 2560 -ignore_clock_latency -from [get_ports mac_rst_n]
# Hold and removal have no meaning for an asynchronous assertion, and the synchronizer releases the reset.
set_false_path -hold -from [get_ports mac_rst_n]

# clock domain crossings
# Inside the block every path between core_clk and mac_clk ends in the uplink FIFO: the Gray
# pointers and the reset handshake into two-flop synchronizers, and the end-byte flag array, which
# the MAC side reads only behind the synchronized write pointer. The register files carry tdata
# across inside the macros, where no timing arc joins the clocks. The scan ports' second clock adds
# port paths. Each path is bounded to 1000 ps, the shorter period, so the bits of a Gray pointer
# land within one write cycle of each other and flag data settle long before the two-stage
# synchronized pointer releases them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# The Gray write pointer into its first synchronizer stage sets the uplink latency. At the worst
# mac_clk phase the first uplink beat leaves 19.24 ns after the first ingress beat plus this path,
# its stage's setup and the lead of core_clk over mac_clk at these registers, which together must
# stay within 760 ps for 20 cycles. The path takes 300 ps of that, and the rest is left to setup
# and the clock offsets.
set_max_delay 300 -ignore_clock_latency -from [get_cells {u_uplink_fifo.write_gray*}] \
  -to [get_pins {u_uplink_fifo.u_write_pointer_sync.first_stage*/D}]
# The clocks are unrelated, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
# Gray read pointer and reset acknowledge into the core side, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
