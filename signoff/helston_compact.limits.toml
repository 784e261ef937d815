# Helston-DACR compact derivative: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# signals route on Metal1 to Metal5 and the grid reaches TopMetal2; the chip's ports are its bond pads on
# TopMetal2, so the signal layers are held by the signal wire length on the two top metals
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_frame_cycles"
max = 160000

[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# outline of the compact derivative: 2,570 um square die for 65% utilisation of the core
[[goal]]
figure = "die_area_um2"
max = 6604900

# functional and memory BIST clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift clocks
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# sample port
[[timing.port]]
name = ["sample_i*", "sample_q*", "sample_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 9.0]

# output port, timed against the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_sof"]
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
load_ff = 10000.0

[[timing.port]]
name = ["out_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["out_clk"]
load_ff = 10000.0

# register ring
[[timing.port]]
name = ["ring_sdi", "ring_load"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_sdo"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]

# scan
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]
