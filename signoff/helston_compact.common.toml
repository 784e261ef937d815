# Release 2.4's sources (release 1.2's with every macro port deselected in shift and the decoder mended) and their synthesis
design = "$build/compact/design.json"

[files]
synth = "$build/compact/synth/helston_chip.v"
def = "$build/compact/pnr/final.def"
gds = "$build/compact/pnr/final.gds"

[power]
mode = "$workload"
workload = "$workload_run"
# Feed points written by scripts/power_sources.tcl: each core supply pad feeds the grid on its own strap to
# the ring, inside the pad's outline.
sources.VDD = [["TopMetal2", 2269.250, 500.125], ["TopMetal2", 2269.250, 2075.125], ["TopMetal2", 2173.480, 2269.250], ["TopMetal2", 2175.315, 300.750], ["TopMetal2", 300.750, 480.125], ["TopMetal2", 300.750, 2113.140]]
sources.VSS = [["TopMetal2", 2260.000, 391.655], ["TopMetal2", 2260.000, 2176.655], ["TopMetal1", 392.240, 2260.000], ["TopMetal1", 392.240, 310.000], ["TopMetal2", 310.000, 381.655], ["TopMetal2", 310.000, 2206.160]]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
