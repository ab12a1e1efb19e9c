// Product lane

module product_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         clear,
  input  logic         fold,
  input  logic [2:0]   slot,
  input  logic         pair_load,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pair_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [30:0]  table_low,
  input  logic [30:0]  table_high,
  input  logic [30:0]  tile_factor,
  input  logic [30:0]  challenge,
  output logic         busy,
  output logic [30:0]  q0,
  output logic [30:0]  q1,
  output logic [30:0]  q2,
  output logic         fold_valid,
  output logic [61:0]  fold_value
);

  // Match the latency of mersenne_multiplier.
  // The evaluation slot table below holds only for a latency of four.
  localparam int MULTIPLY_LATENCY = sumcheck_pkg::MULTIPLY_LATENCY;
  localparam int FOLD_STAGES = MULTIPLY_LATENCY / 2 + 1;

  // Name the operand load slots.
  // Operands loaded in slot s issue in slot s + 1, and the product returns four slots later.
  localparam logic [2:0] SLOT_LOW = 3'd0;
  localparam logic [2:0] SLOT_SUM0 = 3'd1;
  localparam logic [2:0] SLOT_SUM1 = 3'd2;
  localparam logic [2:0] SLOT_SUM2 = 3'd3;
  localparam logic [2:0] SLOT_TILE = 3'd4;
  localparam logic [2:0] SLOT_HIGH = 3'd5;
  localparam logic [2:0] SLOT_EXTRA = 3'd6;
  localparam logic [2:0] SLOT_TABLE = 3'd7;

  logic        gated_clk;
  logic        lane_enable;
  logic        fold_path;

  logic [30:0] a0;
  logic [30:0] b0;
  logic [30:0] a1;
  logic [30:0] b1;
  logic [30:0] extra_a;
  logic [30:0] extra_b;
  logic [30:0] extra_a_next;
  logic [30:0] extra_b_next;
  logic [30:0] challenge_half;

  logic [30:0] operand_a;
  logic [30:0] operand_b;
  logic [30:0] operand_a_next;
  logic [30:0] operand_b_next;
  logic [30:0] result;

  logic [30:0] m0_hold;
  logic [30:0] e_hold;
  logic [30:0] addend;
  logic [30:0] addend_next;
  logic [30:0] total;

  logic [FOLD_STAGES-2:0][30:0] fold_base_a;
  logic [FOLD_STAGES-1:0][30:0] fold_base_b;
  logic [30:0] fold_a;
  logic [30:0] fold_b;

  logic        pending;
  logic [2:0]  frame_valid;
  logic [FOLD_STAGES:0] fold_stage_valid;

  // Gate the lane clock.
  // The gate stays open in reset because the tracking flops reset synchronously.
  assign lane_enable = !reset_n | clear | (advance & (busy | pair_load));

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Copy the pass mode for the datapath selects.
  // The local copy keeps the mode fanout inside the lane. It lags by one lane cycle, which is
  // harmless because the first lane cycle of a pass only clears the lane or loads a pair.
  always_ff @(posedge gated_clk) begin
    fold_path <= fold;
  end

  // Load the pair.
  // A fold pass stores A(0) and B(0) doubled, so that one adder forms 2 A(1) - A(0) in the
  // evaluation pass and 2 (A(1) - A(0)) in the fold pass. Doubling is a rotate by one bit.
  always_ff @(posedge gated_clk) begin
    if (pair_load) begin
      a0 <= fold ? {pair_data[29:0], pair_data[30]} : pair_data[30:0];
      b0 <= fold ? {pair_data[61:32], pair_data[62]} : pair_data[62:32];
      a1 <= pair_data[94:64];
      b1 <= pair_data[126:96];
    end
  end

  // Form A(2) and B(2), or the doubled fold differences
  mersenne_adder u_extra_a (
    .addend_a ({a1[29:0], a1[30]}),
    .addend_b (~a0),
    .sum      (extra_a_next)
  );

  mersenne_adder u_extra_b (
    .addend_a ({b1[29:0], b1[30]}),
    .addend_b (~b0),
    .sum      (extra_b_next)
  );

  always_ff @(posedge gated_clk) begin
    extra_a <= extra_a_next;
    extra_b <= extra_b_next;
  end

  // Halve r to make up for the doubled differences
  assign challenge_half = {challenge[0], challenge[30:1]};

  // Select operands by slot
  always_comb begin
    operand_a_next = extra_a;
    operand_b_next = challenge_half;
    if (fold_path) begin
      if (!slot[0]) begin
        operand_a_next = extra_b;
      end
    end else begin
      case (slot)
        SLOT_LOW: begin
          operand_a_next = a0;
          operand_b_next = b0;
        end
        SLOT_SUM0: begin
          operand_a_next = m0_hold;
          operand_b_next = result;
        end
        SLOT_SUM1, SLOT_SUM2: begin
          operand_a_next = e_hold;
          operand_b_next = result;
        end
        SLOT_TILE: begin
          operand_a_next = tile_factor;
          operand_b_next = result;
        end
        SLOT_HIGH: begin
          operand_a_next = a1;
          operand_b_next = b1;
        end
        SLOT_EXTRA: begin
          operand_a_next = extra_a;
          operand_b_next = extra_b;
        end
        default: begin
          operand_a_next = table_low;
          operand_b_next = table_high;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Multiply
  mersenne_multiplier u_multiplier (
    .clk       (gated_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (result)
  );

  // Hold m0 and e(x)
  always_ff @(posedge gated_clk) begin
    if (!fold_path && slot == SLOT_HIGH) begin
      m0_hold <= result;
    end
    if (!fold_path && slot == SLOT_SUM0) begin
      e_hold <= result;
    end
  end

  // Stage the addend one lane cycle ahead.
  // This keeps the select off the adder path. It holds because the lane clock runs on every
  // advance while a pair is in flight.
  always_comb begin
    if (fold_path) begin
      addend_next = slot[0] ? fold_base_a[FOLD_STAGES-2] : fold_base_b[FOLD_STAGES-1];
    end else begin
      case (slot)
        SLOT_HIGH: addend_next = q0;
        SLOT_EXTRA: addend_next = q1;
        default: addend_next = q2;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    addend <= addend_next;
  end

  // Share one adder for sums and folds
  mersenne_adder u_accumulate (
    .addend_a (addend),
    .addend_b (result),
    .sum      (total)
  );

  // Accumulate q(0), q(1), q(2)
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      q0 <= '0;
      q1 <= '0;
      q2 <= '0;
    end else begin
      if (slot == SLOT_EXTRA && frame_valid[1]) begin
        q0 <= total;
      end
      if (slot == SLOT_TABLE && frame_valid[1]) begin
        q1 <= total;
      end
      if (slot == SLOT_LOW && frame_valid[2]) begin
        q2 <= total;
      end
    end
  end

  // Delay A(0) and B(0), undoing the doubling, and add the fold products
  always_ff @(posedge gated_clk) begin
    if (fold_path && slot[0]) begin
      fold_base_a[0] <= {a0[0], a0[30:1]};
      fold_base_b[0] <= {b0[0], b0[30:1]};
      for (int stage = 1; stage < FOLD_STAGES - 1; stage++) begin
        fold_base_a[stage] <= fold_base_a[stage-1];
      end
      for (int stage = 1; stage < FOLD_STAGES; stage++) begin
        fold_base_b[stage] <= fold_base_b[stage-1];
      end
    end
    if (fold_path && !slot[0]) begin
      fold_a <= total;
    end
    if (fold_path && slot[0]) begin
      fold_b <= total;
    end
  end

  assign fold_value = {fold_b, fold_a};

  // Track pairs in flight
  always_ff @(posedge gated_clk) begin
    if (!reset_n || clear) begin
      pending <= 1'b0;
      frame_valid <= '0;
      fold_stage_valid <= '0;
      fold_valid <= 1'b0;
    end else if (fold) begin
      if (slot[0]) begin
        fold_stage_valid <= {fold_stage_valid[FOLD_STAGES-1:0], pair_load};
        fold_valid <= fold_stage_valid[FOLD_STAGES];
      end
    end else if (slot == SLOT_TABLE) begin
      frame_valid <= {frame_valid[1:0], pending | pair_load};
      pending <= 1'b0;
    end else begin
      if (pair_load) begin
        pending <= 1'b1;
      end
      if (slot == SLOT_LOW) begin
        frame_valid[2] <= 1'b0;
      end
    end
  end

  assign busy = pending | (|frame_valid) | (|fold_stage_valid) | fold_valid;

endmodule
