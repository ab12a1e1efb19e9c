# Sumcheck tile limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 25,000 cells
cells = 50000

# 3% at 1.25 times the virus power is 2.4% at that power; the tile's share is 0.4%
[limits]
ir_drop_pct = 0.4

# Signals on M1 to M6
[routing]
top_layer = "M6"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

# Scan shift and capture at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at about 58% utilization: the frozen tile's 3,734 um2 of cells over a 6,438 um2 core,
# plus the core margin, is about 6,800 um2
[[goal]]
figure = "die_area_um2"
min = 6450
max = 6950
