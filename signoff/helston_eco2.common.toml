# the patched sources of release 1.2, both releases' patches applied by make to a copy in the build folder
design = "$build/eco2/design.json"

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
