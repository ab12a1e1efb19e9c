// read_slang options of the operand bus proof (operand_bus.sby), for the sources that sby copies
// into its work folder under their own names
--top sumcheck_array

// Blocks that the proof cuts to free outputs: read as black boxes, then cut by cutpoint -blackbox.
// The bus_index tasks cut the command crossing as well (operand_bus.sby).
--blackboxed-module sumcheck_tile
--blackboxed-module ICGx1_ASAP7_75t_R
--blackboxed-module fakeram_256x128
--blackboxed-module reset_sync
--blackboxed-module ahb_registers
--blackboxed-module stream_load
--blackboxed-module stream_unload
--blackboxed-module round_sum_tree
--blackboxed-module digest_port_register

// The design's sources (designs/sumcheck_array.json), the kit cells' ports, the operand link
// monitor and the harness
sumcheck_pkg.sv
clock_gate.sv
sync_2ff.sv
reset_sync.sv
bank_ram.sv
carry_save_level.sv
digest_feedthrough.sv
eq_factor_pipeline.sv
mersenne_adder.sv
mersenne_multiplier.sv
operand_stage.sv
product_lane.sv
round_sequencer.sv
skid_buffer.sv
sumcheck_tile.sv
ahb_registers.sv
array_control.sv
bank_controller.sv
command_crossing.sv
digest_port_register.sv
round_sum_tree.sv
stream_load.sv
stream_unload.sv
sumcheck_array.sv
kit_cells_blackbox.sv
operand_link_monitor.sv
operand_bus_harness.sv
