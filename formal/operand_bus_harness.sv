// Operand bus proof harness

// The property, bound into every bank controller
module operand_bus_property (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] bus_index,
  input logic       need_bus,
  input logic       opnd_in_valid,
  input logic       opnd_in_ready,
  input logic       setup_mode
);

  logic [1:0] bus_index_before;
  logic       seen_cycle = 1'b0;

  // bus_index in the cycle before
  always_ff @(posedge clk) begin
    bus_index_before <= bus_index;
    seen_cycle <= 1'b1;
  end

  // A beat taken from the bus saw the same bus_index in the cycle before. The values are those
  // of the cycle that ends at the clock edge, which are the values that the edge samples.
  always_comb begin
    if (rst_n && seen_cycle && opnd_in_valid && opnd_in_ready && need_bus) begin
      beat_after_steady_index: assert (bus_index == bus_index_before);
    end
  end

  // Not vacuous: a tile takes the last point beat of a load (used by the cover task only)
  always_comb begin
    last_point_beat: cover (rst_n && seen_cycle && opnd_in_valid && opnd_in_ready && need_bus && setup_mode && bus_index == 2'd3);
  end

endmodule

// The reset assumption, bound into the top
module operand_bus_reset (
  input logic clk,
  input logic core_rst_n
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      core_reset_first: assume (!core_rst_n);
    end
  end

endmodule

bind bank_controller operand_bus_property u_operand_bus_property (
  .clk           (clk),
  .rst_n         (rst_n),
  .bus_index     (bus_index),
  .need_bus      (need_bus),
  .opnd_in_valid (opnd_in_valid),
  .opnd_in_ready (opnd_in_ready),
  .setup_mode    (setup_mode)
);

bind sumcheck_array operand_bus_reset u_operand_bus_reset (
  .clk        (clk),
  .core_rst_n (core_rst_n)
);

`ifdef OPERAND_BUS_INVARIANTS
// Strengthening invariants of the k-induction task. They are proven with the property, never
// assumed, and rule out the unreachable states that induction would otherwise start from.
module operand_bus_invariants (
  input logic       clk,
  input logic [2:0] array_state,
  input logic       op_start,
  input logic       op_load,
  input logic       op_eval,
  input logic       op_fold,
  input logic       active,
  input logic [1:0] bus_index,
  input logic       setup_mode,
  input logic       eval_mode,
  input logic       fold_mode,
  input logic [2:0] beats_taken,
  input logic [2:0] beats_needed,
  input logic       need_bus,
  input logic       opnd_in_valid,
  input logic       done
);

  // array_control's states (state_t)
  localparam logic [2:0] LAUNCH = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] SUMS = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic seen_cycle = 1'b0;

  always_ff @(posedge clk) begin
    seen_cycle <= 1'b1;
  end

  // From the second cycle on, that is after the first reset
  always_comb begin
    if (seen_cycle) begin
      // array_control: no state beyond FINISH, and op_start exactly in LAUNCH
      state_known: assert (array_state <= FINISH);
      start_in_launch: assert (op_start == (array_state == LAUNCH));
      // At most one operation, and no more beats taken than needed
      one_mode: assert (32'(setup_mode) + 32'(eval_mode) + 32'(fold_mode) <= 1);
      beats_bounded: assert (beats_taken <= beats_needed);
      // While a command runs, the modes are those of its operation and mask
      if (array_state == RUN || array_state == SUMS) begin
        modes_of_command: assert (setup_mode == (active && op_load) && eval_mode == (active && op_eval) && fold_mode == (active && op_fold));
      end
      // bus_index steps only in a load, so it is zero through an evaluation or a fold and after it
      index_zero_outside_load: assert (!(eval_mode || fold_mode) || bus_index == 2'd0);
      // A load's beats are all taken before the load ends: a controller flags done in a load
      // only once its tile has taken them all
      setup_done: assert (!(setup_mode && done) || !need_bus);
      setup_beats_in_run: assert (!(setup_mode && need_bus) || array_state == RUN);
      // In a load, the beats taken equal bus_index or lead it by one
      if (array_state == RUN && setup_mode) begin
        index_not_ahead: assert ({1'b0, bus_index} <= beats_taken);
        index_not_behind: assert (beats_taken <= {1'b0, bus_index} + 3'd1);
      end
      // A bus beat is offered only for the beat that bus_index selects
      offer_matches_index: assert (!(opnd_in_valid && need_bus) || beats_taken[1:0] == bus_index);
    end
  end

endmodule

bind bank_controller operand_bus_invariants u_operand_bus_invariants (
  .clk           (clk),
  .array_state   (u_array_control.state),
  .op_start      (op_start),
  .op_load       (op_load),
  .op_eval       (op_eval),
  .op_fold       (op_fold),
  .active        (active),
  .bus_index     (bus_index),
  .setup_mode    (setup_mode),
  .eval_mode     (eval_mode),
  .fold_mode     (fold_mode),
  .beats_taken   (beats_taken),
  .beats_needed  (beats_needed),
  .need_bus      (need_bus),
  .opnd_in_valid (opnd_in_valid),
  .done          (done)
);
`endif
