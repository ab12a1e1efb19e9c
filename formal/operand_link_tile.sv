// Tile side of the operand link proof

// Strengthening invariants, proven with the property: the monitor's count covers every result
// that the tile still holds or can still make
module operand_link_invariants
  import sumcheck_pkg::*;
(
  input logic         reset_seen,
  input logic         pin_sampled,
  input logic         monitor_pin_q,
  input logic         tile_pin_q,
  input logic [9:0]   results_owed,
  input logic         in_main_valid,
  input logic [1:0]   in_main_kind,
  input logic [127:0] in_main_data,
  input logic         in_spare_valid,
  input logic [1:0]   in_spare_kind,
  input logic [127:0] in_spare_data,
  input logic [2:0]   sequencer_state,
  input logic [2:0]   slot,
  input logic [8:0]   pairs_left,
  input logic [3:0]   fold_stage_valid,
  input logic         fold_valid,
  input logic         out_main_valid,
  input logic         out_spare_valid
);

  // round_sequencer's states (state_t)
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] POINTS = 3'd1;
  localparam logic [2:0] EVAL_WAIT = 3'd2;
  localparam logic [2:0] EVAL_RUN = 3'd3;
  localparam logic [2:0] SUM_LOW = 3'd4;
  localparam logic [2:0] SUM_HIGH = 3'd5;
  localparam logic [2:0] FOLD_RUN = 3'd6;

  logic [15:0] held_configs;
  logic [15:0] pass_results;
  logic [15:0] held_results;

  function automatic logic [15:0] results_of(input logic valid, input logic [1:0] kind, input logic [9:0] fields);
    results_of = 16'd0;
    if (valid && kind == KIND_CONFIG) begin
      if (fields[1:0] == PASS_EVAL) begin
        results_of = 16'd2;
      end else if (fields[1:0] == PASS_FOLD) begin
        results_of = {7'd0, 9'd1 << (fields[9:6] - fields[5:2])};
      end
    end
  endfunction

  // Count what the tile holds
  assign held_configs = results_of(in_main_valid, in_main_kind, in_main_data[9:0])
                      + results_of(in_spare_valid, in_spare_kind, in_spare_data[9:0]);

  always_comb begin
    case (sequencer_state)
      EVAL_WAIT, EVAL_RUN, SUM_LOW: pass_results = 16'd2;
      SUM_HIGH: pass_results = 16'd1;
      FOLD_RUN: pass_results = {7'd0, pairs_left} + 16'(fold_stage_valid[0]) + 16'(fold_stage_valid[1])
                             + 16'(fold_stage_valid[2]) + 16'(fold_stage_valid[3]) + 16'(fold_valid && !slot[0]);
      default: pass_results = 16'd0;
    endcase
  end

  assign held_results = 16'(out_main_valid) + 16'(out_spare_valid);

  always_comb begin
    if (pin_sampled) begin
      pin_copy_matches: assert (monitor_pin_q == tile_pin_q);
    end
    if (reset_seen) begin
      reset_after_edge: assert (pin_sampled);
      owed_bounded: assert (results_owed <= 10'd256);
      owed_covers_tile: assert ({6'd0, results_owed} >= held_configs + pass_results + held_results);
      known_state: assert (sequencer_state <= FOLD_RUN);
      if (sequencer_state != FOLD_RUN) begin
        lane_idle_outside_fold: assert (fold_stage_valid == 4'd0 && !fold_valid);
      end
      pairs_bounded: assert (pairs_left <= 9'd256);
    end
  end

endmodule

bind sumcheck_tile operand_link_monitor #(
  .PROVE_TILE (1'b1)
) u_operand_link_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_mode      (scan_mode),
  .opnd_in_valid  (opnd_in_valid),
  .opnd_in_ready  (opnd_in_ready),
  .opnd_in_kind   (opnd_in_kind),
  .opnd_in_fields (opnd_in_data[9:0]),
  .opnd_out_valid (opnd_out_valid),
  .opnd_out_ready (opnd_out_ready),
  .tile_running   (),
  .results_owed   ()
);

bind sumcheck_tile operand_link_invariants u_operand_link_invariants (
  .reset_seen       (u_operand_link_monitor.reset_seen),
  .pin_sampled      (u_operand_link_monitor.pin_sampled),
  .monitor_pin_q    (u_operand_link_monitor.reset_pin_q),
  .tile_pin_q       (reset_pin_q),
  .results_owed     (u_operand_link_monitor.results_owed),
  .in_main_valid    (u_operand_stage.u_in_buffer.main_valid),
  .in_main_kind     (u_operand_stage.u_in_buffer.main_kind),
  .in_main_data     (u_operand_stage.u_in_buffer.main_data),
  .in_spare_valid   (u_operand_stage.u_in_buffer.spare_valid),
  .in_spare_kind    (u_operand_stage.u_in_buffer.spare_kind),
  .in_spare_data    (u_operand_stage.u_in_buffer.spare_data),
  .sequencer_state  (u_round_sequencer.state),
  .slot             (u_round_sequencer.slot),
  .pairs_left       (u_round_sequencer.pairs_left),
  .fold_stage_valid (g_lane[0].u_product_lane.fold_stage_valid),
  .fold_valid       (g_lane[0].u_product_lane.fold_valid),
  .out_main_valid   (u_operand_stage.u_out_buffer.main_valid),
  .out_spare_valid  (u_operand_stage.u_out_buffer.spare_valid)
);

`ifdef OPERAND_LINK_COVER
// Placeholder for the cover task's clock model (operand_link_clock.v), which replaces it
module clock_alternation (
  input logic clk
);
endmodule

// Not vacuous: the tile ends an evaluation and a fold with the last result asked for
module operand_link_cover (
  input logic       clk,
  input logic       scan_en,
  input logic       scan_mode,
  input logic       tile_running,
  input logic [9:0] results_owed,
  input logic       opnd_out_valid,
  input logic       opnd_out_ready,
  input logic       opnd_out_kind
);

  // Hold the test pins in functional mode and run the clock, which shortens the search
  always_comb begin
    functional_mode: assume (!scan_en && !scan_mode);
  end

  clock_alternation u_clock_alternation (
    .clk (clk)
  );

  always_comb begin
    last_sum_beat: cover (tile_running && opnd_out_valid && opnd_out_ready && opnd_out_kind == sumcheck_pkg::KIND_SUM && results_owed == 10'd1);
    last_folded_beat: cover (tile_running && opnd_out_valid && opnd_out_ready && opnd_out_kind == sumcheck_pkg::KIND_FOLDED && results_owed == 10'd1);
  end

endmodule

bind sumcheck_tile operand_link_cover u_operand_link_cover (
  .clk            (clk),
  .scan_en        (scan_en),
  .scan_mode      (scan_mode),
  .tile_running   (u_operand_link_monitor.tile_running),
  .results_owed   (u_operand_link_monitor.results_owed),
  .opnd_out_valid (opnd_out_valid),
  .opnd_out_ready (opnd_out_ready),
  .opnd_out_kind  (opnd_out_kind)
);
`endif
