include = ["signoff/esw-large.limits.toml", "signoff/esw-design.toml"]
design = "$design_file"

[vars]
variant = "large"
design_file = "design-large.json"

[files]
synth = "build/flow/results/asap7/esw/$variant/1_2_yosys.v"
def = "build/flow/results/asap7/esw/$variant/6_final.def"
gds = "build/flow/results/asap7/esw/$variant/6_final.gds"

# release 4.0: hold over both modes and corners, and every port register within 20 ps of
# the mean arrival, as on the compact
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "port_skew_ns"
max = 0.020
