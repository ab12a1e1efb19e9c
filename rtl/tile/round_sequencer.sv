// Round sequencer

module round_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // Beats from the operand stage
  input  logic                   beat_pair,
  input  logic                   beat_config,
  input  logic                   beat_point,
  input  logic                   beat_reserved,
  input  logic [9:0]             beat_fields,
  output logic                   beat_take,
  input  logic [3:0]             config_round,
  input  logic [3:0]             config_locals,

  // Result beats to the operand stage
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic                   result_kind,
  output logic [63:0]            result_data,

  // Point and table builder
  output logic                   point_write,
  output logic [1:0]             point_group,
  output logic                   build_start,
  output logic                   build_setup,
  output logic [3:0]             build_round,
  output logic [3:0]             build_locals,
  input  logic                   tables_ready,
  output logic [3:0]             high_index,
  output logic [LANES-1:0][3:0]  low_index,

  // Lanes
  output logic                   advance,
  output logic                   clear,
  output logic                   fold,
  output logic [LANES-1:0][2:0]  lane_slot,
  output logic [LANES-1:0]       pair_load,
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0][30:0] lane_q0,
  input  logic [LANES-1:0][30:0] lane_q1,
  input  logic [LANES-1:0][30:0] lane_q2,
  input  logic [LANES-1:0]       lane_fold_valid,
  input  logic [LANES-1:0][61:0] lane_fold_value
);

  typedef enum logic [2:0] {
    IDLE,
    POINTS,
    EVAL_WAIT,
    EVAL_RUN,
    SUM_LOW,
    SUM_HIGH,
    FOLD_RUN
  } state_t;

  // Name the evaluation load slots
  localparam logic [2:0] SLOT_LOAD0 = 3'd6;
  localparam logic [2:0] SLOT_LOAD1 = 3'd7;

  state_t      state;
  logic [2:0]  slot;
  logic [8:0]  pairs_left;
  logic [7:0]  frame;
  logic [1:0]  points_seen;

  logic [1:0]  beat_pass;
  logic [3:0]  beat_round;
  logic [3:0]  beat_locals;
  logic [3:0]  pair_shift;
  logic [8:0]  pass_pairs;

  logic        more_pairs;
  logic        any_busy;
  logic        load_due;
  logic        load_lane;
  logic        stall_input;
  logic        output_due;
  logic        output_lane;
  logic        pass_done;

  logic [61:0] fold_value;
  logic [30:0] sum_q0;
  logic [30:0] sum_q1;
  logic [30:0] sum_q2;

  // Decode the configuration beat
  assign beat_pass = beat_fields[1:0];
  assign beat_round = beat_fields[5:2];
  assign beat_locals = beat_fields[9:6];
  assign pair_shift = beat_locals - beat_round;
  assign pass_pairs = 9'd1 << pair_shift;

  assign more_pairs = pairs_left != '0;
  assign any_busy = |lane_busy;

  // Find the lane that takes a pair this cycle
  always_comb begin
    load_due = 1'b0;
    load_lane = 1'b0;
    if (state == EVAL_RUN) begin
      load_due = more_pairs && (slot == SLOT_LOAD0 || (LANES == 2 && slot == SLOT_LOAD1));
      load_lane = slot == SLOT_LOAD1;
    end else if (state == FOLD_RUN) begin
      load_due = more_pairs && (slot[0] || LANES == 2);
      load_lane = !slot[0];
    end
  end

  assign stall_input = load_due && !beat_pair;

  // Find the lane whose folded value is due.
  // Lane 1 runs one slot behind lane 0 in the fold pass, which keeps the outputs in pair order.
  assign output_lane = (LANES == 2) && slot[0];
  assign fold_value = lane_fold_value[output_lane];
  assign output_due = state == FOLD_RUN && (slot[0] ? (LANES == 2 && lane_fold_valid[LANES-1]) : lane_fold_valid[0]);

  assign advance = (state == EVAL_RUN || state == FOLD_RUN) && !stall_input && !(output_due && !result_ready);
  assign clear = state == EVAL_WAIT && tables_ready;
  assign fold = state == FOLD_RUN;
  assign pass_done = !more_pairs && !any_busy;

  // Hand out pairs and slots
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign pair_load[lane] = advance && load_due && load_lane == (lane != 0);
    assign lane_slot[lane] = (state == FOLD_RUN) ? {2'd0, slot[0] ^ (lane != 0)} : slot;
  end

  // Take beats.
  // Reserved beats are dropped in every state. Setup and fold wait for the builder to go idle.
  always_comb begin
    case (state)
      IDLE: beat_take = beat_pair || beat_point || beat_reserved
                     || (beat_config && (beat_pass == sumcheck_pkg::PASS_EVAL || tables_ready));
      POINTS: beat_take = beat_pair || beat_config || beat_point || beat_reserved;
      EVAL_RUN, FOLD_RUN: beat_take = (|pair_load) || beat_reserved;
      default: beat_take = beat_reserved;
    endcase
  end

  // Start the table builds
  assign point_write = state == POINTS && beat_point;
  assign point_group = points_seen;
  assign build_start = (point_write && points_seen == 2'd2)
                    || (state == IDLE && beat_take && beat_config
                        && beat_pass == sumcheck_pkg::PASS_FOLD && beat_round < beat_locals);
  assign build_setup = state == POINTS;
  assign build_round = (state == POINTS) ? config_round : beat_round + 4'd1;
  assign build_locals = (state == POINTS) ? config_locals : beat_locals;

  // Address the tables for the frame about to start
  if (LANES == 2) begin : g_index_two
    assign high_index = frame[6:3];
    assign low_index[0] = {frame[2:0], 1'b0};
    assign low_index[LANES-1] = {frame[2:0], 1'b1};
  end else begin : g_index_one
    assign high_index = frame[7:4];
    assign low_index[0] = frame[3:0];
  end

  // Step the passes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      slot <= '0;
      pairs_left <= '0;
      frame <= '0;
      points_seen <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (beat_take && beat_config) begin
            pairs_left <= pass_pairs;
            frame <= '0;
            points_seen <= '0;
            case (beat_pass)
              sumcheck_pkg::PASS_SETUP: state <= POINTS;
              sumcheck_pkg::PASS_EVAL: state <= EVAL_WAIT;
              sumcheck_pkg::PASS_FOLD: begin
                state <= FOLD_RUN;
                slot <= 3'd1;
              end
              default: state <= IDLE;
            endcase
          end
        end
        POINTS: begin
          if (point_write) begin
            points_seen <= points_seen + 2'd1;
            if (points_seen == 2'd2) begin
              state <= IDLE;
            end
          end
        end
        EVAL_WAIT: begin
          if (tables_ready) begin
            state <= EVAL_RUN;
            slot <= SLOT_LOAD0;
          end
        end
        EVAL_RUN: begin
          if (advance) begin
            slot <= slot + 3'd1;
            if (slot == SLOT_LOAD1) begin
              frame <= frame + 8'd1;
            end
          end
          if (pass_done) begin
            state <= SUM_LOW;
          end
        end
        SUM_LOW: begin
          if (result_ready) begin
            state <= SUM_HIGH;
          end
        end
        SUM_HIGH: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
        FOLD_RUN: begin
          if (advance) begin
            slot <= {2'd0, !slot[0]};
          end
          if (pass_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      if (|pair_load) begin
        pairs_left <= pairs_left - 9'd1;
      end
    end
  end

  // Merge the lane sums.
  // The sums are registered, which costs no cycle because the lane sums settle in the cycle
  // in which the pass ends, one cycle before the first round-sum beat.
  if (LANES == 2) begin : g_merge_two
    logic [30:0] merged_q0;
    logic [30:0] merged_q1;
    logic [30:0] merged_q2;

    mersenne_adder u_merge_q0 (
      .addend_a (lane_q0[0]),
      .addend_b (lane_q0[LANES-1]),
      .sum      (merged_q0)
    );

    mersenne_adder u_merge_q1 (
      .addend_a (lane_q1[0]),
      .addend_b (lane_q1[LANES-1]),
      .sum      (merged_q1)
    );

    mersenne_adder u_merge_q2 (
      .addend_a (lane_q2[0]),
      .addend_b (lane_q2[LANES-1]),
      .sum      (merged_q2)
    );

    always_ff @(posedge clk) begin
      sum_q0 <= merged_q0;
      sum_q1 <= merged_q1;
      sum_q2 <= merged_q2;
    end
  end else begin : g_merge_one
    assign sum_q0 = lane_q0[0];
    assign sum_q1 = lane_q1[0];
    assign sum_q2 = lane_q2[0];
  end

  // Drive result beats
  always_comb begin
    result_valid = 1'b0;
    result_kind = sumcheck_pkg::KIND_SUM;
    result_data = '0;
    case (state)
      SUM_LOW: begin
        result_valid = 1'b1;
        result_data = {1'b0, sum_q1, 1'b0, sum_q0};
      end
      SUM_HIGH: begin
        result_valid = 1'b1;
        result_data = {33'd0, sum_q2};
      end
      FOLD_RUN: begin
        result_valid = output_due && !stall_input;
        result_kind = sumcheck_pkg::KIND_FOLDED;
        result_data = {1'b0, fold_value[61:31], 1'b0, fold_value[30:0]};
      end
      default: begin
      end
    endcase
  end

endmodule
