include = ["signoff/helston.limits.toml", "signoff/helston.common.toml"]
# the patched sources of release 1.2, both releases' patches applied by make to a copy in the build folder
design = "$build/eco2/design.json"
# the functional run is helston_eco2-func, the shift workload's helston_eco2-shift
name = "helston_eco2-$workload"

[vars]
build = "build"
workload = "func"
workload_run = "test=workload,seed=1"
# Bounds of the power goals, derived in the specification's section on release 1.2. The functional run keeps
# its power within 1% of release 1.1's; the shift run is given its own with -D, as make signoff does.
power_low_mw = "60.05"
power_high_mw = "61.27"
macro_power_high_mw = "1000"
pad_power_high_mw = "1000"

# the synthesis of the patched sources, and the layout of the ECO
[files]
synth = "$build/eco2/synth/helston_chip.v"
def = "$build/eco2/pnr/final.def"
gds = "$build/eco2/pnr/final.gds"

# The ECO starts from the layout that release 1.1 was signed off on and adds the hold gates in fillers' place.
[frozen]
start = "$build/eco1/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# The fillers whose sites the hold gates and their refill take need no except entry: the check leaves fill cells
# out, and names that match no change fail it.

# targets of the ECO, derived in the specification's section on release 1.2
[[goal]]
figure = "cells_added"
min = 87
max = 87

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
min = 229
max = 229

[[goal]]
figure = "power_low_margin_mw"
value = "power_mw - $power_low_mw"
min = 0

[[goal]]
figure = "power_high_margin_mw"
value = "$power_high_mw - power_mw"
min = 0

[[goal]]
figure = "macro_power_margin_mw"
value = "$macro_power_high_mw - macro_power_mw"
min = 0

[[goal]]
figure = "pad_power_margin_mw"
value = "$pad_power_high_mw - pad_power_mw"
min = 0
