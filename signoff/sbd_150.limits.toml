# Serial-bus decode and trigger block limits: the 150 MHz speed grade (1.2 GSa/s sample rate / 8)

kind = "block"
kit = "ihp-sg13g2"

# Twice the estimated 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: main at 150 MHz, ring unchanged at 50 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift in both domains
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets as at 137.5 MHz: the chip's floorplan is shared, so the neighbours and their wires are unchanged
# Sample word
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# Trigger
[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 2.6]

# Record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Ring
[[timing.port]]
name = "ring_din"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_upd"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_dout"
modes = ["func"]
output_ns = [0.0, 9.0]

# One word per cycle in every slot
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

# Trigger latency, equal for every protocol and slot
[[goal]]
figure = "bench_max_trigger_latency"
max = 11

[[goal]]
figure = "bench_max_trigger_latency_spread"
max = 0

# The outline of the 137.5 MHz grade: the chip's floorplan is shared (2360 x 1180 um, notch 944 x 590 um);
# the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 2784800
