# Sumcheck array limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

# 3% at 1.25 times the virus power is 2.4% at that power; the top's share is 2.0%
[limits]
ir_drop_pct = 2.0

# Signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# Each SRAM counts as 5 mW
[power]
macro_mw.fakeram_256x128 = 5.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

# AHB-Lite fabric clock, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# Scan shift and capture at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# AXI4-Stream load
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.447]
output_ns = [0.0, 0.447]

# AXI4-Stream unload
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.447]
output_ns = [0.0, 0.447]

# Commitment digest feedthrough
[[timing.port]]
name = "digest_*"
modes = ["func"]
input_ns = [0.0, 0.402]
output_ns = [0.0, 0.402]

# AHB-Lite subordinate, against hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Sustained throughput of the virus vector
[[goal]]
figure = "bench_lane_cycles_per_pair"
max = 10.5

# Outline: eight tiles of the 58% outline in one row with channels of at most 10 um, their SRAM
# pairs below and the south strip
[[goal]]
figure = "die_area_um2"
max = 140000
