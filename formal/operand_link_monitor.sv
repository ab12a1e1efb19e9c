// Operand link monitor

module operand_link_monitor
  import sumcheck_pkg::*;
#(
  parameter bit PROVE_TILE = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       opnd_in_valid,
  input  logic       opnd_in_ready,
  input  logic [1:0] opnd_in_kind,
  input  logic [9:0] opnd_in_fields,
  input  logic       opnd_out_valid,
  input  logic       opnd_out_ready,
  output logic       tile_running,
  output logic [9:0] results_owed
);

  logic       reset_pin_q;
  logic       pin_sampled = 1'b0;
  logic       tile_reset_n;
  logic       reset_seen = 1'b0;
  logic       config_taken;
  logic       result_taken;
  logic [1:0] config_pass;
  logic [3:0] config_round;
  logic [3:0] config_locals;
  logic [8:0] fold_pairs;
  logic [9:0] config_results;

  // Follow the tile's own reset.
  // The tile registers rst_n except in scan mode, so its reset lags the pin by a cycle. The copy
  // here starts from its own power-up value, so it counts only after the first clock edge.
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    pin_sampled <= 1'b1;
    if (!tile_reset_n && (scan_mode || pin_sampled)) begin
      reset_seen <= 1'b1;
    end
  end

  assign tile_reset_n = scan_mode ? rst_n : reset_pin_q;
  assign tile_running = reset_seen && tile_reset_n;

  // Count the results that a configuration beat asks for.
  // An evaluation gives q(0), q(1) and q(2) in two beats, and a fold gives one beat per pair.
  assign config_taken = opnd_in_valid && opnd_in_ready && opnd_in_kind == KIND_CONFIG;
  assign result_taken = opnd_out_valid && opnd_out_ready;
  assign config_pass = opnd_in_fields[1:0];
  assign config_round = opnd_in_fields[5:2];
  assign config_locals = opnd_in_fields[9:6];
  assign fold_pairs = 9'd1 << (config_locals - config_round);

  always_comb begin
    case (config_pass)
      PASS_EVAL: config_results = 10'd2;
      PASS_FOLD: config_results = {1'b0, fold_pairs};
      default: config_results = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!tile_reset_n) begin
      results_owed <= 10'd0;
    end else begin
      results_owed <= results_owed + (config_taken ? config_results : 10'd0) - {9'd0, result_taken};
    end
  end

  // Check one side of the link and take the other as given.
  // The tile's result at a clock edge follows from the beats before that edge, and a link can
  // always hold back a configuration beat, so proving each side under the other is sound.
  if (PROVE_TILE) begin : g_tile_side
    always_comb begin
      if (tile_running && opnd_in_valid && opnd_in_kind == KIND_CONFIG) begin
        config_when_owed_none: assume (results_owed == 10'd0);
      end
      if (tile_running && opnd_out_valid) begin
        result_when_owed: assert (results_owed != 10'd0);
      end
    end
  end else begin : g_link_side
    always_comb begin
      if (tile_running && opnd_in_valid && opnd_in_kind == KIND_CONFIG) begin
        config_when_owed_none: assert (results_owed == 10'd0);
      end
      if (tile_running && opnd_out_valid) begin
        result_when_owed: assume (results_owed != 10'd0);
      end
    end
  end

endmodule
