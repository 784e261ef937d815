# Release 2.5's sources (release 1.2's with every macro port deselected in shift and the decoder mended) and their synthesis
design = "$build/compact/design.json"

[files]
synth = "$build/compact/synth/helston_chip.v"
def = "$build/compact/pnr/final.def"
gds = "$build/compact/pnr/final.gds"

[power]
mode = "$workload"
workload = "$workload_run"
# Feed points written by scripts/power_sources.tcl: each core supply pad feeds the grid on its widest strap to
# the ring, inside the pad's outline (on the east and west edges the ring's own pad connection, where it is the
# wider or the pad has no strap of its own).
sources.VDD = [["TopMetal2", 2269.250, 514.780], ["TopMetal2", 2269.250, 2088.520], ["TopMetal2", 2178.085, 2269.250], ["TopMetal2", 2175.815, 300.750], ["TopMetal2", 300.750, 484.030], ["TopMetal2", 300.750, 2113.640]]
sources.VSS = [["TopMetal2", 2260.000, 391.655], ["TopMetal2", 2260.000, 2176.655], ["TopMetal1", 392.240, 2260.000], ["TopMetal1", 392.240, 310.000], ["TopMetal2", 310.000, 381.655], ["TopMetal2", 310.000, 2206.660]]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
