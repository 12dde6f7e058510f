# the block's functional constraints with core_clk arriving 600 ps late at its pin
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_clock_latency -source 600 [get_clocks core_clk]
