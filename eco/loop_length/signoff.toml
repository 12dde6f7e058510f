# loopback length limits in metal only on the routed base: the base's configuration, with the
# base layout as the start of the frozen check
include = "signoff/esw.toml"
name = "esw-loop-length"

[frozen]
start = "build/flow/results/asap7/esw/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
reason = "a metal-only change rewires spare cells from V1 upward, so cells, places, fill, M1 and the clock tree stay as in the base"

# metal only: no cell added, removed, resized or moved, and no net rerouted but the 26 that
# the edits touch
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26
