# loads a port that the netlist lacks, which reading drops with a warning only
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_load -pin_load 10.0000 [get_ports {in_tvalid}]
set_load -pin_load 10.0000 [get_ports {in_tabsent}]
