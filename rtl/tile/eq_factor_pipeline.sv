// Equality factor tables

module eq_factor_pipeline #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   point_write,
  input  logic [1:0]             point_group,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]           point_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   build_start,
  input  logic                   build_setup,
  input  logic [3:0]             build_round,
  input  logic [3:0]             local_count,
  input  logic [1:0]             tile_count,
  input  logic [2:0]             tile_rank,
  output logic                   tables_ready,
  input  logic [3:0]             high_index,
  input  logic [LANES-1:0][3:0]  low_index,
  output logic [30:0]            table_high,
  output logic [LANES-1:0][30:0] table_low,
  output logic [30:0]            tile_factor
);

  localparam int MULTIPLY_LATENCY = sumcheck_pkg::MULTIPLY_LATENCY;

  // List the build phases in setup order.
  // The tile phases sit between table phases so that each dependent product waits out the
  // multiplier latency.
  localparam logic [3:0] PHASE_TILE0 = 4'd0;
  localparam logic [3:0] PHASE_INIT_LOW = 4'd1;
  localparam logic [3:0] PHASE_INIT_HIGH = 4'd2;
  localparam logic [3:0] PHASE_LOW1 = 4'd3;
  localparam logic [3:0] PHASE_HIGH1 = 4'd4;
  localparam logic [3:0] PHASE_TILE1 = 4'd5;
  localparam logic [3:0] PHASE_LOW2 = 4'd6;
  localparam logic [3:0] PHASE_TILE2 = 4'd7;
  localparam logic [3:0] PHASE_HIGH2 = 4'd8;
  localparam logic [3:0] PHASE_LOW3 = 4'd9;
  localparam logic [3:0] PHASE_HIGH3 = 4'd10;

  logic [11:0][30:0] point;
  logic [15:0][30:0] table_low_entry;
  logic [15:0][30:0] table_high_entry;

  logic [3:0]  latched_round;
  logic [3:0]  latched_locals;
  logic [1:0]  latched_tiles;
  logic [2:0]  latched_rank;
  logic        latched_setup;

  logic        running;
  logic [3:0]  phase;
  logic [4:0]  count;
  logic        phase_tile;
  logic        phase_init;
  logic        phase_high;
  logic [1:0]  phase_bit;
  logic [4:0]  phase_last;
  logic [3:0]  phase_next;

  logic [4:0]  coordinate;
  logic        coordinate_used;
  logic [30:0] coordinate_value;

  logic        stage_valid;
  logic        stage_tile;
  logic        stage_init;
  logic        stage_high;
  logic [2:0]  stage_entry;
  logic        stage_second;
  logic [1:0]  stage_bit;
  logic        stage_use_z;
  logic [30:0] factor;
  logic [30:0] factor_complement;

  logic [30:0] operand_a;
  logic [30:0] operand_b;
  logic [30:0] result;

  logic [MULTIPLY_LATENCY:0]      write_valid;
  logic [MULTIPLY_LATENCY:0]      write_tile;
  logic [MULTIPLY_LATENCY:0]      write_high;
  logic [MULTIPLY_LATENCY:0][3:0] write_entry;

  // Store the point
  always_ff @(posedge clk) begin
    if (point_write) begin
      for (int m = 0; m < 4; m++) begin
        point[4 * point_group + m] <= point_data[32 * m +: 31];
      end
    end
  end

  // Latch the build parameters
  always_ff @(posedge clk) begin
    if (build_start) begin
      latched_round <= build_round;
      latched_locals <= local_count;
      latched_tiles <= tile_count;
      latched_rank <= tile_rank;
      latched_setup <= build_setup;
    end
  end

  // Decode the phase
  always_comb begin
    phase_tile = 1'b0;
    phase_init = 1'b0;
    phase_high = 1'b0;
    phase_bit = 2'd0;
    phase_last = 5'd0;
    case (phase)
      PHASE_TILE0: begin
        phase_tile = 1'b1;
      end
      PHASE_INIT_LOW: begin
        phase_init = 1'b1;
      end
      PHASE_INIT_HIGH: begin
        phase_init = 1'b1;
        phase_high = 1'b1;
      end
      PHASE_LOW1: begin
        phase_bit = 2'd1;
        phase_last = 5'd3;
      end
      PHASE_HIGH1: begin
        phase_high = 1'b1;
        phase_bit = 2'd1;
        phase_last = 5'd3;
      end
      PHASE_TILE1: begin
        phase_tile = 1'b1;
        phase_bit = 2'd1;
      end
      PHASE_LOW2: begin
        phase_bit = 2'd2;
        phase_last = 5'd7;
      end
      PHASE_TILE2: begin
        phase_tile = 1'b1;
        phase_bit = 2'd2;
      end
      PHASE_HIGH2: begin
        phase_high = 1'b1;
        phase_bit = 2'd2;
        phase_last = 5'd7;
      end
      PHASE_LOW3: begin
        phase_bit = 2'd3;
        phase_last = 5'd15;
      end
      default: begin
        phase_high = 1'b1;
        phase_bit = 2'd3;
        phase_last = 5'd15;
      end
    endcase
  end

  // Skip the tile phases outside setup
  always_comb begin
    phase_next = phase + 4'd1;
    if (!latched_setup && (phase == PHASE_HIGH1 || phase == PHASE_LOW2)) begin
      phase_next = phase + 4'd2;
    end
  end

  // Step through the phases
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      phase <= PHASE_TILE0;
      count <= '0;
    end else if (build_start) begin
      running <= 1'b1;
      phase <= build_setup ? PHASE_TILE0 : PHASE_INIT_LOW;
      count <= '0;
    end else if (running) begin
      if (count != phase_last) begin
        count <= count + 5'd1;
      end else begin
        count <= '0;
        phase <= phase_next;
        if (phase == PHASE_HIGH3) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Pick the coordinate for the phase.
  // A table coordinate at or above n reads as zero, and so does a tile coordinate at or above t.
  always_comb begin
    if (phase_tile) begin
      coordinate = {1'b0, latched_locals} + {3'd0, phase_bit};
      coordinate_used = {1'b0, phase_bit} < {1'b0, latched_tiles};
    end else begin
      coordinate = {1'b0, latched_round} + {2'd0, phase_high, 2'd0} + {3'd0, phase_bit};
      coordinate_used = coordinate < {1'b0, latched_locals};
    end
    coordinate_value = '0;
    if (coordinate_used && coordinate < 5'd12) begin
      coordinate_value = point[coordinate[3:0]];
    end
  end

  // Register the factor and the product to issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      stage_tile <= phase_tile;
      stage_init <= phase_init;
      stage_high <= phase_high;
      stage_entry <= count[3:1];
      stage_second <= count[0];
      stage_bit <= phase_bit;
      stage_use_z <= phase_tile ? coordinate_used && latched_rank[phase_bit] : !count[0];
      factor <= coordinate_value;
    end
  end

  // Form 1 - z
  mersenne_adder u_complement (
    .addend_a (~factor),
    .addend_b (31'd1),
    .sum      (factor_complement)
  );

  // Load the multiplier operands
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      if (stage_tile) begin
        operand_a <= tile_factor;
      end else if (stage_high) begin
        operand_a <= table_high_entry[{1'b0, stage_entry}];
      end else begin
        operand_a <= table_low_entry[{1'b0, stage_entry}];
      end
      operand_b <= stage_use_z ? factor : factor_complement;
    end
  end

  // Multiply
  mersenne_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (result)
  );

  // Carry each write target alongside the product
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[MULTIPLY_LATENCY-1:0], stage_valid && !stage_init};
    end
  end

  // Send the z product to entry j + 2^k and the 1 - z product back to entry j
  always_ff @(posedge clk) begin
    write_tile <= {write_tile[MULTIPLY_LATENCY-1:0], stage_tile};
    write_high <= {write_high[MULTIPLY_LATENCY-1:0], stage_high};
    write_entry[0] <= stage_second ? {1'b0, stage_entry} : {1'b0, stage_entry} | (4'd1 << stage_bit);
    for (int stage = 1; stage <= MULTIPLY_LATENCY; stage++) begin
      write_entry[stage] <= write_entry[stage-1];
    end
  end

  // Write the tables and c_tile
  always_ff @(posedge clk) begin
    if (stage_valid && stage_init) begin
      if (stage_high) begin
        table_high_entry[0] <= factor_complement;
        table_high_entry[1] <= factor;
      end else begin
        table_low_entry[0] <= factor_complement;
        table_low_entry[1] <= factor;
      end
    end
    if (write_valid[MULTIPLY_LATENCY] && !write_tile[MULTIPLY_LATENCY]) begin
      if (write_high[MULTIPLY_LATENCY]) begin
        table_high_entry[write_entry[MULTIPLY_LATENCY]] <= result;
      end else begin
        table_low_entry[write_entry[MULTIPLY_LATENCY]] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_start && build_setup) begin
      tile_factor <= 31'd1;
    end else if (write_valid[MULTIPLY_LATENCY] && write_tile[MULTIPLY_LATENCY]) begin
      tile_factor <= result;
    end
  end

  assign tables_ready = !running && !stage_valid && !(|write_valid);

  // Read the tables for the lanes
  assign table_high = table_high_entry[high_index];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign table_low[lane] = table_low_entry[low_index[lane]];
  end

endmodule
