include = "signoff/bpa.common.toml"

[files]
synth = "build/bpa/results/1_2_yosys.v"
odb = "build/bpa-vt/results/6_final.odb"
gds = "build/bpa-vt/results/6_final.gds"

# The Vt recovery swaps masters between flavours of one outline and pins, so
# every cell keeps its place and every wire, via and fill shape stays.
[frozen]
start = "build/bpa/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the Vt recovery is delivered as an ECO on the closed, routed database; it swaps masters only"
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The swaps add, remove and move no cell and route no net again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
