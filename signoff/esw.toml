include = ["signoff/esw.limits.toml", "signoff/esw-design.toml"]
design = "$design_file"

[vars]
variant = "base"
design_file = "design.json"

[files]
synth = "build/flow/results/asap7/esw/$variant/1_2_yosys.v"
def = "build/flow/results/asap7/esw/$variant/6_final.def"
gds = "build/flow/results/asap7/esw/$variant/6_final.gds"

# release 2.0: the clock trees' power, the whole power and the hold kept at sign-off, each
# at SS under the workload or over both modes and corners
[[goal]]
figure = "clock_power_mw"
max = 3.40

[[goal]]
figure = "power_mw"
max = 73.55

[[goal]]
figure = "hold_slack_ns"
min = 0.010
