# times in_tvalid from a register clock pin that the netlist lacks
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.absent_register/CLK}] [get_ports {in_tvalid}]
