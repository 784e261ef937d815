# power workloads and the IR feed points of the 2,790 um die, which releases 1.0, 1.1 and 1.2 share
[power]
mode = "$workload"
workload = "$workload_run"
# Feed points written by scripts/power_sources.tcl: each core supply pad feeds the grid on its widest strap to
# the ring, inside the pad's outline (on the east and west edges the ring's own pad connection, where it is the
# wider or the pad has no strap of its own).
sources.VDD = [["TopMetal2", 2489.250, 523.040], ["TopMetal2", 2489.250, 2240.250], ["TopMetal2", 2422.550, 2489.250], ["TopMetal2", 2374.775, 300.750], ["TopMetal2", 300.750, 517.670], ["TopMetal2", 300.750, 2305.120]]
sources.VSS = [["TopMetal2", 2480.000, 423.660], ["TopMetal2", 2480.000, 2392.655], ["TopMetal1", 394.640, 2480.000], ["TopMetal1", 394.640, 310.000], ["TopMetal2", 310.000, 392.655], ["TopMetal2", 310.000, 2426.660]]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
