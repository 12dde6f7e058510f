report_power_profile -input_vcd $::env(WORKLOAD_VCD) -scope esw_tb/dut
