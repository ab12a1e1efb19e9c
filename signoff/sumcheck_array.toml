# Sumcheck array

# The bump feed points are generated from the floorplan by make array-bumps
include = ["signoff/sumcheck_array.limits.toml", "signoff/sumcheck_array.bumps.toml"]
design = "designs/sumcheck_array.json"
# The top holds eight tiles flat at sign-off, about 230,000 cells: allow each tool four times its usual time
patience = 4

# The tile's hand-off views; CI points this at views of its placed tile
[vars]
tile_views = "build/sumcheck_tile/views"

[files]
synth = "build/sumcheck_array/results/asap7/sumcheck_array/base/1_2_yosys.v"
# The routed top after its closing ECO (make array-eco)
odb = "build/sumcheck_array/results/asap7/sumcheck_array/eco/6_final.odb"
gds = "build/sumcheck_array/results/asap7/sumcheck_array/eco/6_final.gds"

# Command latency at the ports (Interface, Commands): LOAD and UNLOAD written at many phases of
# hclk against clk
[[extra_bench]]
top = "command_latency_tb"
files = ["tb/sumcheck_tb_pkg.sv", "tb/ahb_manager.sv", "tests/command_latency_tb.sv"]
plusargs = ["+commands=24"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sumcheck_array_func.sdc", "constraints/sumcheck_array_func_multicycle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sumcheck_array_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sumcheck_array_capture.sdc"]

# Hardened tile
[[macro]]
name = "sumcheck_tile"
lef = "$tile_views/sumcheck_tile.lef"
gds = "build/sumcheck_tile/results/asap7/sumcheck_tile/eco/6_final.gds"
lib = { slow = "$tile_views/sumcheck_tile_slow.lib", fast = "$tile_views/sumcheck_tile_fast.lib", typical = "$tile_views/sumcheck_tile_typical.lib" }

# SRAM view without its power groups, made by scripts/strip_liberty_power.py, so that each SRAM
# counts as exactly its 5 mW of macro power
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/views/fakeram_256x128_no_power.lib", typical = "build/views/fakeram_256x128_no_power.lib", fast = "build/views/fakeram_256x128_no_power.lib" }

# Ports that the specification gives no budget
# The scan ports carry nothing in functional mode; their hops to the chains are long
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.447]
output_ns = [0.0, 0.447]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan_en holds until 200 ps after the clock in shift mode, the figure that the flow repairs hold to
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Power on the fold window of the virus vector, where lanes and banks are busiest
[power]
workload = "test=virus"
from_ns = "fold_window_start_ns"
to_ns = "fold_window_end_ns"

# Crossings between clk and hclk, and the resets (interface, Resets and Command crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request", "u_command_crossing.acknowledge", "u_command_crossing.core_busy"]
reason = "flags of the four-phase command handshake and the core's busy flag, each into a two-stage synchronizer"

# The reset entries hold in functional mode only. In capture and shift mode scan_mode is high and
# the bypass takes both reset pins past the synchronizers; shift mode leaves scan_en free, so the
# flops' functional inputs are traced there as in capture.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_command_crossing.u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin, into a two-stage reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_command_crossing.u_host_reset_sync.stage1"]
reason = "hresetn is synchronous to hclk; it reaches the core clock only through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "hresetn"]
reason = "reset bypass: with scan_mode high each reset pin drives its resets in both clocks directly, so that the tester controls them; the tester drives both pins on the 10 ns tester timing, and the shift and capture constraints bound each path into the other clock to half the period"

[[crossing]]
scheme = "other"
from = ["u_ahb_registers.hrdata", "u_ahb_registers.point"]
to = ["scan_out"]
reason = "the last flops of the hclk scan chains drive scan_out, which the tester reads only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.command_code", "u_ahb_registers.local_vars", "u_ahb_registers.tile_vars", "u_ahb_registers.tile_mask", "u_ahb_registers.load_words", "u_ahb_registers.unload_words", "u_ahb_registers.challenge", "u_ahb_registers.point"]
reason = "command registers, which the host may not write while busy; the core copies them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.result_round", "u_command_crossing.result_loaded", "u_command_crossing.result_sequence_error", "u_command_crossing.result_tlast_error", "u_command_crossing.result_sum", "u_command_crossing.result_pass_cycles"]
reason = "results, held while the acknowledge is high; the host side copies them once the synchronized acknowledge is seen"

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers are whole words, and a read returns the whole word whatever its size (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans(1) alone, so IDLE and BUSY, and NONSEQ and SEQ, are alike (interface, Register port)"

[[allow]]
what = "unread_input"
names = ["hwdata[31]", "s_axis_tdata[31]", "s_axis_tdata[63]", "s_axis_tdata[95]", "s_axis_tdata[127]", "s_axis_tdata[159]", "s_axis_tdata[191]", "s_axis_tdata[223]", "s_axis_tdata[255]"]
reason = "bit 31 of every value slot is ignored on input (interface, Values)"

[[allow]]
what = "constant_output"
names = ["hrdata[31]"]
reason = "bit 31 of every value read is zero (interface, Values)"
