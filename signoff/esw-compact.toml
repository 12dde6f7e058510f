include = ["signoff/esw-compact.limits.toml", "signoff/esw-design.toml"]
design = "$design_file"

[vars]
variant = "compact"
design_file = "design.json"

[files]
synth = "build/flow/results/asap7/esw/$variant/1_2_yosys.v"
def = "build/flow/results/asap7/esw/$variant/6_final.def"
gds = "build/flow/results/asap7/esw/$variant/6_final.gds"

# release 3.0: hold over both modes and corners, power at SS under the workload no more
# than the block's, and every port register within 20 ps of the mean arrival
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 73.24

[[goal]]
figure = "port_skew_ns"
max = 0.020
