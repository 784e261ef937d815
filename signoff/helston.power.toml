# power workloads and the IR feed points of the 2,790 um die, which releases 1.0, 1.1 and 1.2 share
[power]
mode = "$workload"
workload = "$workload_run"
# Feed points written by scripts/power_sources.tcl: each core supply pad feeds the grid on its own strap to
# the ring, inside the pad's outline.
sources.VDD = [["TopMetal2", 2489.250, 523.040], ["TopMetal2", 2489.250, 2277.500], ["TopMetal2", 2374.525, 2489.250], ["TopMetal2", 2375.275, 300.750], ["TopMetal2", 300.750, 502.125], ["TopMetal2", 300.750, 2304.125]]
sources.VSS = [["TopMetal2", 2480.000, 423.160], ["TopMetal2", 2480.000, 2392.655], ["TopMetal1", 394.640, 2480.000], ["TopMetal1", 394.640, 310.000], ["TopMetal2", 310.000, 392.655], ["TopMetal2", 310.000, 2426.160]]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
