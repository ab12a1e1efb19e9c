# Sumcheck tile

include = "signoff/sumcheck_tile.limits.toml"
design = "designs/sumcheck_tile.json"

[files]
synth = "build/sumcheck_tile/results/asap7/sumcheck_tile/base/1_2_yosys.v"
# The final database and GDS are those of the slew ECO on the routed tile (make tile-eco)
odb = "build/sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.odb"
gds = "build/sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.gds"

# SRAM of the top, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"

# Bench at the tile's own ports, for the back-pressure, reset and setup orders that the array
# never drives
[[extra_bench]]
top = "sumcheck_tile_tb"
files = ["tb/tile/sumcheck_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sumcheck_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sumcheck_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sumcheck_tile_capture.sdc"]

# Port budgets of the tile, derived in the plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Ports that the value format leaves unused
[[allow]]
what = "unread_input"
names = ["opnd_in_data[31]", "opnd_in_data[63]", "opnd_in_data[95]", "opnd_in_data[127]"]
reason = "bit 31 of every 32-bit slot of an operand beat is ignored on input (interface, Values)"

[[allow]]
what = "constant_output"
names = ["opnd_out_data[31]", "opnd_out_data[63]"]
reason = "bit 31 of both values in a result beat is zero (interface, Values)"

# Power on the fold window of the virus vector, where lanes and banks are busiest
[power]
workload = "test=virus"
from_ns = "fold_window_start_ns"
to_ns = "fold_window_end_ns"
