// Operand bus multicycle path assertion
//
// Bound into every bank controller by scripts/operand_bus_check.sh, which builds the bench with
// it. The operand bus constraint (constraints/sumcheck_array_func_multicycle.sdc) gives the paths
// from array_control's bus_index and from the held words of the bus to the tiles' operand inputs
// two core cycles. That holds only if a tile never takes a bus beat in the first cycle after one
// of them changed: this asserts it at every beat that a tile takes from the bus. It also asserts
// the tiles' result protocol that the proof assumes: no result in the cycle of op_start, nor in an
// evaluation or fold before the tile has taken the configuration beat.

module operand_bus_checker (
  input logic              clk,
  input logic              rst_n,
  input logic [1:0]        bus_index,
  input logic              need_bus,
  input logic              opnd_in_valid,
  input logic              opnd_in_ready,
  input logic              op_start,
  input logic              eval_mode,
  input logic              fold_mode,
  input logic              opnd_out_valid,
  input logic [11:0][30:0] point,
  input logic [30:0]       challenge,
  input logic [3:0]        local_vars,
  input logic [1:0]        tile_vars,
  input logic              op_load,
  input logic              op_eval,
  input logic [3:0]        round,
  input logic [2:0]        rank
);

  logic [1:0]        bus_index_before;
  logic [11:0][30:0] point_before;
  logic [30:0]       challenge_before;
  logic [3:0]        local_vars_before;
  logic [1:0]        tile_vars_before;
  logic              op_load_before;
  logic              op_eval_before;
  logic [3:0]        round_before;
  logic [2:0]        rank_before;
  logic              seen_cycle = 1'b0;
  int                beats = 0;
  int                results = 0;

  // bus_index and the held words in the cycle before
  always_ff @(posedge clk) begin
    bus_index_before <= bus_index;
    point_before <= point;
    challenge_before <= challenge;
    local_vars_before <= local_vars;
    tile_vars_before <= tile_vars;
    op_load_before <= op_load;
    op_eval_before <= op_eval;
    round_before <= round;
    rank_before <= rank;
    seen_cycle <= 1'b1;
  end

  // A beat taken from the bus saw the same bus_index in the cycle before
  always_ff @(posedge clk) begin
    if (rst_n && seen_cycle && opnd_in_valid && opnd_in_ready && need_bus) begin
      beats <= beats + 1;
      assert (bus_index == bus_index_before)
        else $error("operand bus: %m took a bus beat in the first cycle of bus_index %0d (was %0d)", bus_index, bus_index_before);
      assert (point == point_before && challenge == challenge_before && local_vars == local_vars_before
              && tile_vars == tile_vars_before && op_load == op_load_before && op_eval == op_eval_before
              && round == round_before && rank == rank_before)
        else $error("operand bus: %m took a bus beat in the first cycle of a new held word");
    end
  end

  // A tile gives a result only once it has taken the configuration beat of its pass
  always_ff @(posedge clk) begin
    if (rst_n && seen_cycle && opnd_out_valid) begin
      results <= results + 1;
      assert (!(op_start || (need_bus && (eval_mode || fold_mode))))
        else $error("operand bus: %m gave a result before the configuration beat of its pass");
    end
  end

  final begin
    $display("operand bus: %m took %0d bus beats", beats);
    $display("operand bus: %m saw %0d results", results);
  end

endmodule

bind bank_controller operand_bus_checker u_operand_bus_checker (
  .clk            (clk),
  .rst_n          (rst_n),
  .bus_index      (bus_index),
  .need_bus       (need_bus),
  .opnd_in_valid  (opnd_in_valid),
  .opnd_in_ready  (opnd_in_ready),
  .op_start       (op_start),
  .eval_mode      (eval_mode),
  .fold_mode      (fold_mode),
  .opnd_out_valid (opnd_out_valid),
  .point          (u_command_crossing.point),
  .challenge      (u_command_crossing.challenge),
  .local_vars     (u_command_crossing.local_vars),
  .tile_vars      (u_command_crossing.tile_vars),
  .op_load        (op_load),
  .op_eval        (op_eval),
  .round          (u_array_control.round),
  .rank           (rank)
);
