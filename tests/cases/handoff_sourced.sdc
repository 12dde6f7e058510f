# takes the port budgets from a file outside the delivery instead of standing alone
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 400.0000 {*}[at_mean_arrival core_clk] -max [get_ports {in_tvalid}]
