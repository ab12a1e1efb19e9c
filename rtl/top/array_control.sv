// Core command sequencer

module array_control
  import sumcheck_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [2:0]           command_code,
  input  logic [3:0]           local_vars,
  input  logic [1:0]           tile_vars,
  input  logic [7:0]           tile_mask,
  input  logic [8:0]           load_words,
  input  logic [8:0]           unload_words,
  input  logic [30:0]          challenge,
  input  logic [11:0][30:0]    point,
  output logic                 busy,
  output logic                 done,

  output logic [3:0]           round,
  output logic                 loaded,
  output logic                 sequence_error,
  output logic [2:0][30:0]     round_sum,
  output logic [15:0]          pass_cycles,

  output logic                 op_start,
  output logic                 op_load,
  output logic                 op_eval,
  output logic                 op_fold,
  output logic                 op_unload,
  output logic                 op_end,
  output logic [7:0]           active,
  output logic [7:0][2:0]      rank,
  output logic [8:0]           word_count,
  output logic [127:0]         bus_data,
  output logic [1:0]           bus_kind,
  output logic [1:0]           bus_index,
  input  logic [7:0]           bus_wait,
  input  logic [7:0]           tile_done,

  output logic [11:0]          word_total,
  output logic [2:0]           last_rank,
  output logic                 one_tile,
  input  logic                 load_busy,
  input  logic                 unload_busy,

  output logic                 sum_valid,
  output logic [1:0]           sum_select,
  input  logic                 tree_valid,
  input  logic [30:0]          tree_total
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    RUN,
    SUMS,
    FINISH
  } state_t;

  state_t       state;
  logic         is_load;
  logic         is_eval;
  logic         is_fold;
  logic         is_unload;
  logic         size_error;
  logic         command_error;
  logic [7:0][2:0] prefix_count;
  logic [3:0]   tile_count;
  logic [3:0]   tile_count_q;
  logic [8:0]   words_q;
  logic [3:0]   pair_shift;
  logic [127:0] config_beat;
  logic [2:0][127:0] point_beat;
  logic         all_done;
  logic [1:0]   capture_index;

  // Decode the command and check it against the copied registers
  assign is_load = command_code == 3'd1;
  assign is_eval = command_code == 3'd2;
  assign is_fold = command_code == 3'd3;
  assign is_unload = !(is_load | is_eval | is_fold);

  assign size_error = (tile_mask == 8'd0) | (local_vars == 4'd0) | (local_vars > 4'd9) | (load_words == 9'd0) | (load_words > 9'd256) | (unload_words == 9'd0) | (unload_words > 9'd256);
  assign command_error = size_error | (!is_load & !loaded) | ((is_eval | is_fold) & (round > local_vars));

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count_ones = count_ones + {3'd0, bits[j]};
    end
  endfunction

  // Rank the active tiles
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      prefix_count[k] = 3'(count_ones(tile_mask & ((8'd1 << k) - 8'd1)));
    end
  end

  assign tile_count = count_ones(tile_mask);

  // The copied command registers hold still from two cycles before start until the next
  // command is taken, so the factors of the word total are registered a cycle ahead
  always_ff @(posedge clk) begin
    tile_count_q <= tile_count;
    words_q <= is_load ? load_words : unload_words;
  end

  assign pair_shift = local_vars - round;

  // Build the configuration and point beats
  always_comb begin
    config_beat = '0;
    config_beat[1:0] = op_load ? PASS_SETUP : op_eval ? PASS_EVAL : PASS_FOLD;
    config_beat[5:2] = op_load ? 4'd1 : round;
    config_beat[9:6] = local_vars;
    config_beat[11:10] = tile_vars;
    config_beat[62:32] = challenge;
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      point_beat[j] = {1'b0, point[4 * j + 3], 1'b0, point[4 * j + 2], 1'b0, point[4 * j + 1], 1'b0, point[4 * j]};
    end
  end

  assign all_done = (tile_done | ~active) == 8'hff;

  // Sequence the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      op_start <= 1'b0;
      op_end <= 1'b0;
      round <= 4'd0;
      loaded <= 1'b0;
      sequence_error <= 1'b0;
      round_sum <= '0;
      sum_valid <= 1'b0;
      active <= 8'd0;
      one_tile <= 1'b0;
    end else begin
      done <= 1'b0;
      op_start <= 1'b0;
      op_end <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            active <= tile_mask;
            one_tile <= tile_count == 4'd1;
            if (command_error) begin
              sequence_error <= 1'b1;
              done <= 1'b1;
              state <= FINISH;
            end else begin
              op_start <= 1'b1;
              state <= LAUNCH;
            end
          end
        end
        LAUNCH: begin
          state <= RUN;
        end
        RUN: begin
          if (op_eval) begin
            if (all_done) begin
              sum_valid <= 1'b1;
              state <= SUMS;
            end
          end else if (op_load ? (all_done & !load_busy) : op_fold ? all_done : !unload_busy) begin
            if (op_load) begin
              loaded <= 1'b1;
              round <= 4'd1;
            end
            if (op_fold) begin
              round <= round + 4'd1;
            end
            sequence_error <= 1'b0;
            op_end <= 1'b1;
            done <= 1'b1;
            state <= FINISH;
          end
        end
        SUMS: begin
          if (sum_select == 2'd2) begin
            sum_valid <= 1'b0;
          end
          if (tree_valid) begin
            round_sum[capture_index] <= tree_total;
            if (capture_index == 2'd2) begin
              sequence_error <= 1'b0;
              op_end <= 1'b1;
              done <= 1'b1;
              state <= FINISH;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the operation for the bank controllers and the stream ports
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      op_load <= is_load;
      op_eval <= is_eval;
      op_fold <= is_fold;
      op_unload <= is_unload;
      rank <= prefix_count;
      last_rank <= tile_count[2:0] - 3'd1;
      word_total <= {3'd0, words_q} * {8'd0, tile_count_q};
      word_count <= is_unload ? unload_words : 9'd1 << pair_shift;
    end
  end

  // Step the setup beats once every active tile has taken the current one. The
  // beats are decoded from the copied registers, which hold still for the whole
  // command, so they need no register of their own.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      bus_index <= 2'd0;
    end else if (state == RUN && op_load && bus_index != 2'd3 && (bus_wait & active) == 8'd0) begin
      bus_index <= bus_index + 2'd1;
    end
  end

  always_comb begin
    case (bus_index)
      2'd0: bus_data = config_beat;
      2'd1: bus_data = point_beat[0];
      2'd2: bus_data = point_beat[1];
      default: bus_data = point_beat[2];
    endcase
  end

  assign bus_kind = (bus_index == 2'd0) ? KIND_CONFIG : KIND_POINT;

  // Step the tree input through q(0), q(1) and q(2)
  always_ff @(posedge clk) begin
    if (state != SUMS) begin
      sum_select <= 2'd0;
      capture_index <= 2'd0;
    end else begin
      if (sum_valid) begin
        sum_select <= sum_select + 2'd1;
      end
      if (tree_valid) begin
        capture_index <= capture_index + 2'd1;
      end
    end
  end

  // Count the cycles of the command, including the start and completion cycles
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      pass_cycles <= 16'd2;
    end else if (state != IDLE && !done && pass_cycles != 16'hffff) begin
      pass_cycles <= pass_cycles + 16'd1;
    end
  end

  assign busy = state != IDLE;

endmodule
