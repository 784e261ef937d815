include = ["signoff/helston.limits.toml", "signoff/helston.common.toml", "signoff/helston.power.toml"]
# the patched sources of release 1.1, copied and patched by make into the build folder
design = "$build/eco1/design.json"

[vars]
build = "build"
workload = "func"
workload_run = "test=workload,seed=1"

# the synthesis of the patched sources, and the layout of the ECO
[files]
synth = "$build/eco1/synth/helston_chip.v"
def = "$build/eco1/pnr/final.def"
gds = "$build/eco1/pnr/final.gds"

# The ECO starts from the layout that release 1.0 was signed off on and changes metal only: one input pin of
# one gate moves to another net, and the two nets are routed again.
[frozen]
start = "$build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "base_layers"]

# targets of the ECO, derived in the specification's section on release 1.1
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
min = 2
max = 2
