// read_slang options of the tile's operand link proof (operand_link.sby)
--top sumcheck_tile

// Arithmetic that the proof cuts to free outputs
--blackboxed-module mersenne_multiplier
--blackboxed-module mersenne_adder
--blackboxed-module eq_factor_pipeline
--blackboxed-module digest_feedthrough

// The tile's sources (designs/sumcheck_tile.json), the clock gate model, the monitor and its bind
sumcheck_pkg.sv
clock_gate.sv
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
icg_model.sv
operand_link_monitor.sv
operand_link_tile.sv
