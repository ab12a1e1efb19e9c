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

`ifdef OPERAND_BUS_WORDS
// The held words of the bus in the cycle before, bound into the top once: the command
// crossing's copy of the command and array_control's operation and round
module operand_bus_words_before (
  input  logic              clk,
  input  logic [11:0][30:0] point,
  input  logic [30:0]       challenge,
  input  logic [3:0]        local_vars,
  input  logic [1:0]        tile_vars,
  input  logic              op_load,
  input  logic              op_eval,
  input  logic [3:0]        round,
  output logic [11:0][30:0] point_before,
  output logic [30:0]       challenge_before,
  output logic [3:0]        local_vars_before,
  output logic [1:0]        tile_vars_before,
  output logic              op_load_before,
  output logic              op_eval_before,
  output logic [3:0]        round_before
);

  always_ff @(posedge clk) begin
    point_before <= point;
    challenge_before <= challenge;
    local_vars_before <= local_vars;
    tile_vars_before <= tile_vars;
    op_load_before <= op_load;
    op_eval_before <= op_eval;
    round_before <= round;
  end

endmodule

// The held words at every bus beat, bound into every bank controller
module operand_bus_words_property (
  input logic              clk,
  input logic              rst_n,
  input logic [2:0]        array_state,
  input logic              op_start,
  input logic              eval_mode,
  input logic              fold_mode,
  input logic              need_bus,
  input logic              opnd_in_valid,
  input logic              opnd_in_ready,
  input logic              opnd_out_valid,
  input logic              capture_valid,
  input logic [8:0]        received,
  input logic              done,
  input logic [11:0][30:0] point,
  input logic [30:0]       challenge,
  input logic [3:0]        local_vars,
  input logic [1:0]        tile_vars,
  input logic              op_load,
  input logic              op_eval,
  input logic [3:0]        round,
  input logic [2:0]        rank,
  input logic              active,
  input logic              op_fold,
  input logic [8:0]        word_count,
  input logic [8:0]        word_count_copy,
  input logic              tile_running,
  input logic              tile_reset_seen,
  input logic [9:0]        results_owed,
  input logic [11:0][30:0] point_before,
  input logic [30:0]       challenge_before,
  input logic [3:0]        local_vars_before,
  input logic [1:0]        tile_vars_before,
  input logic              op_load_before,
  input logic              op_eval_before,
  input logic [3:0]        round_before
);

  localparam logic [2:0] LAUNCH = 3'd1;
  localparam logic [2:0] RUN = 3'd2;

  logic [2:0]  rank_before;
  logic        seen_cycle = 1'b0;
  logic        seen_two_cycles = 1'b0;
  logic        bus_beat;
  logic [10:0] results_accounted;

  always_ff @(posedge clk) begin
    rank_before <= rank;
    seen_cycle <= 1'b1;
    seen_two_cycles <= seen_cycle;
  end

  assign bus_beat = rst_n && seen_cycle && opnd_in_valid && opnd_in_ready && need_bus;

  // A tile gives no result in the cycle of op_start, nor in an evaluation or fold before it has
  // taken the configuration beat. The tiles are cut to free outputs, and this follows from the
  // operand link monitor's guarantee, which the tile's own proof (operand_link.sby) covers.
  always_comb begin
    if (rst_n && (op_start || (need_bus && (eval_mode || fold_mode)))) begin
      no_result_before_config: assert (!opnd_out_valid);
    end
  end

  // A beat taken from the bus saw the same words in the cycle before
  always_comb begin
    if (bus_beat) begin
      point_steady: assert (point == point_before);
      challenge_steady: assert (challenge == challenge_before);
      local_vars_steady: assert (local_vars == local_vars_before);
      tile_vars_steady: assert (tile_vars == tile_vars_before);
      op_load_steady: assert (op_load == op_load_before);
      op_eval_steady: assert (op_eval == op_eval_before);
      round_steady: assert (round == round_before);
      rank_steady: assert (rank == rank_before);
    end
  end

  // Strengthening invariants, proven with the property: the bus is used only while the array
  // runs a command, and an evaluation or fold has taken its configuration beat once its tile has
  // given a result
  always_comb begin
    if (seen_cycle) begin
      bus_only_in_run: assert (array_state == RUN || !need_bus);
      if (eval_mode || fold_mode) begin
        result_after_config: assert (!(capture_valid || received != 9'd0 || done) || !need_bus);
      end
    end
  end

  // Strengthening invariants on the results that the link monitor counts as owed: none outside
  // a running evaluation or fold, and in one, those asked for less those already captured
  assign results_accounted = 11'(results_owed) + 11'(received) + 11'(capture_valid);

  always_comb begin
    if (seen_two_cycles) begin
      monitor_reset_seen: assert (tile_reset_seen);
    end
    if (seen_cycle && tile_running) begin
      if (array_state != RUN || need_bus || !(eval_mode || fold_mode)) begin
        none_owed: assert (results_owed == 10'd0);
      end else if (eval_mode) begin
        eval_results: assert (results_accounted == 11'd2);
      end else begin
        fold_results: assert (results_accounted == 11'(word_count_copy));
      end
      if (done && (eval_mode || fold_mode)) begin
        none_owed_when_done: assert (results_owed == 10'd0);
      end
    end
    if (seen_cycle && (array_state == LAUNCH || array_state == RUN)) begin
      if (op_eval || op_fold) begin
        word_count_of_pass: assert (word_count == 9'd1 << (local_vars - round));
      end
      if (array_state == RUN && active) begin
        word_count_copied: assert (word_count_copy == word_count);
      end
    end
  end

  // Not vacuous: a tile takes the configuration beat of an evaluation or fold
  always_comb begin
    config_beat_of_pass: cover (bus_beat && (eval_mode || fold_mode));
  end

endmodule

// Strengthening invariants of the command crossing, proven with the property: a start is on its
// way only while the crossing runs a command and the array is idle, so the copy holds still
module operand_bus_crossing_invariants (
  input logic       clk,
  input logic [1:0] core_state,
  input logic [2:0] launch,
  input logic       array_busy
);

  // command_crossing's states (core_state_t)
  localparam logic [1:0] RUN = 2'd2;

  logic seen_cycle = 1'b0;

  always_ff @(posedge clk) begin
    seen_cycle <= 1'b1;
  end

  always_comb begin
    if (seen_cycle) begin
      launch_one_hot: assert ((launch & (launch - 3'd1)) == 3'b000);
      if (launch != 3'b000) begin
        launch_in_run: assert (core_state == RUN);
        launch_while_idle: assert (!array_busy);
      end
    end
  end

endmodule

bind command_crossing operand_bus_crossing_invariants u_operand_bus_crossing_invariants (
  .clk        (clk),
  .core_state (core_state),
  .launch     (launch),
  .array_busy (array_busy)
);

// The scan pins are held in one mode. A scan_mode that changes while the core runs can reset a
// bank controller without its tile, which would then give a stale result in a later command.
module operand_bus_test_pins (
  input logic clk,
  input logic scan_mode
);

  logic scan_mode_before;
  logic seen_cycle = 1'b0;

  always_ff @(posedge clk) begin
    scan_mode_before <= scan_mode;
    seen_cycle <= 1'b1;
  end

  always_comb begin
    if (seen_cycle) begin
      scan_mode_held: assume (scan_mode == scan_mode_before);
    end
  end

endmodule

bind sumcheck_array operand_bus_test_pins u_operand_bus_test_pins (
  .clk       (clk),
  .scan_mode (scan_mode)
);

// The operand link monitor on every tile's ports, taking the tile's side as given
bind bank_controller operand_link_monitor #(
  .PROVE_TILE (1'b0)
) u_operand_link_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_mode      (sumcheck_array.scan_mode),
  .opnd_in_valid  (opnd_in_valid),
  .opnd_in_ready  (opnd_in_ready),
  .opnd_in_kind   (opnd_in_kind),
  .opnd_in_fields (opnd_in_data[9:0]),
  .opnd_out_valid (opnd_out_valid),
  .opnd_out_ready (opnd_out_ready),
  .tile_running   (),
  .results_owed   ()
);

bind sumcheck_array operand_bus_words_before u_operand_bus_words_before (
  .clk               (clk),
  .point             (u_command_crossing.point),
  .challenge         (u_command_crossing.challenge),
  .local_vars        (u_command_crossing.local_vars),
  .tile_vars         (u_command_crossing.tile_vars),
  .op_load           (u_array_control.op_load),
  .op_eval           (u_array_control.op_eval),
  .round             (u_array_control.round),
  .point_before      (),
  .challenge_before  (),
  .local_vars_before (),
  .tile_vars_before  (),
  .op_load_before    (),
  .op_eval_before    (),
  .round_before      ()
);

bind bank_controller operand_bus_words_property u_operand_bus_words_property (
  .clk               (clk),
  .rst_n             (rst_n),
  .array_state       (u_array_control.state),
  .op_start          (op_start),
  .eval_mode         (eval_mode),
  .fold_mode         (fold_mode),
  .need_bus          (need_bus),
  .opnd_in_valid     (opnd_in_valid),
  .opnd_in_ready     (opnd_in_ready),
  .opnd_out_valid    (opnd_out_valid),
  .capture_valid     (capture_valid),
  .received          (received),
  .done              (done),
  .point             (u_command_crossing.point),
  .challenge         (u_command_crossing.challenge),
  .local_vars        (u_command_crossing.local_vars),
  .tile_vars         (u_command_crossing.tile_vars),
  .op_load           (op_load),
  .op_eval           (op_eval),
  .round             (u_array_control.round),
  .rank              (rank),
  .active            (active),
  .op_fold           (op_fold),
  .word_count        (u_array_control.word_count),
  .word_count_copy   (word_count_copy),
  .tile_running      (u_operand_link_monitor.tile_running),
  .tile_reset_seen   (u_operand_link_monitor.reset_seen),
  .results_owed      (u_operand_link_monitor.results_owed),
  .point_before      (u_operand_bus_words_before.point_before),
  .challenge_before  (u_operand_bus_words_before.challenge_before),
  .local_vars_before (u_operand_bus_words_before.local_vars_before),
  .tile_vars_before  (u_operand_bus_words_before.tile_vars_before),
  .op_load_before    (u_operand_bus_words_before.op_load_before),
  .op_eval_before    (u_operand_bus_words_before.op_eval_before),
  .round_before      (u_operand_bus_words_before.round_before)
);
`endif
