// Sumcheck prover tile

module sumcheck_tile #(
  parameter int LANES = sumcheck_pkg::TILE_LANES,
  parameter int SCAN_CHAINS = sumcheck_pkg::TILE_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Operand link
  input  logic                   opnd_in_valid,
  output logic                   opnd_in_ready,
  input  logic [127:0]           opnd_in_data,
  input  logic [1:0]             opnd_in_kind,
  output logic                   opnd_out_valid,
  input  logic                   opnd_out_ready,
  output logic [63:0]            opnd_out_data,
  output logic                   opnd_out_kind,

  // Digest bus
  input  logic [255:0]           digest_in_data,
  input  logic                   digest_in_valid,
  output logic [255:0]           digest_out_data,
  output logic                   digest_out_valid,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                   reset_pin_q;
  logic                   reset_n;

  logic                   beat_pair;
  logic                   beat_config;
  logic                   beat_point;
  logic                   beat_reserved;
  logic [127:0]           beat_data;
  logic                   beat_take;
  logic                   result_valid;
  logic                   result_ready;
  logic                   result_kind;
  logic [63:0]            result_data;
  logic [3:0]             config_round;
  logic [3:0]             config_locals;
  logic [1:0]             config_tiles;
  logic [2:0]             config_rank;
  logic [30:0]            challenge;

  logic                   point_write;
  logic [1:0]             point_group;
  logic                   build_start;
  logic                   build_setup;
  logic [3:0]             build_round;
  logic [3:0]             build_locals;
  logic                   tables_ready;
  logic [3:0]             high_index;
  logic [LANES-1:0][3:0]  low_index;
  logic [30:0]            table_high;
  logic [LANES-1:0][30:0] table_low;
  logic [30:0]            tile_factor;

  logic                   advance;
  logic                   clear;
  logic                   fold;
  logic [LANES-1:0][2:0]  lane_slot;
  logic [LANES-1:0]       pair_load;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0][30:0] lane_q0;
  logic [LANES-1:0][30:0] lane_q1;
  logic [LANES-1:0][30:0] lane_q2;
  logic [LANES-1:0]       lane_fold_valid;
  logic [LANES-1:0][61:0] lane_fold_value;

  // Reject an unsupported lane count.
  // The missing module stops elaboration in every tool without a system task.
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    sumcheck_tile_lanes_must_be_1_or_2 u_lanes_check ();
  end

  // Register the reset.
  // Scan mode takes it straight from the pin so that the tester controls it.
  // The operand link takes beats only while the register is high: in functional mode that is every
  // cycle whose edge the reset does not clear, so opnd_in_ready stays low from the cycle after
  // rst_n falls to the first cycle after it rises, and every beat that moves is kept.
  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_pin_q;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Buffer the operand link
  operand_stage u_operand_stage (
    .clk            (clk),
    .reset_n        (reset_n),
    .link_open      (reset_pin_q),
    .opnd_in_valid  (opnd_in_valid),
    .opnd_in_ready  (opnd_in_ready),
    .opnd_in_data   (opnd_in_data),
    .opnd_in_kind   (opnd_in_kind),
    .opnd_out_valid (opnd_out_valid),
    .opnd_out_ready (opnd_out_ready),
    .opnd_out_data  (opnd_out_data),
    .opnd_out_kind  (opnd_out_kind),
    .beat_pair      (beat_pair),
    .beat_config    (beat_config),
    .beat_point     (beat_point),
    .beat_reserved  (beat_reserved),
    .beat_data      (beat_data),
    .beat_take      (beat_take),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_kind    (result_kind),
    .result_data    (result_data),
    .config_round   (config_round),
    .config_locals  (config_locals),
    .config_tiles   (config_tiles),
    .config_rank    (config_rank),
    .challenge      (challenge)
  );

  // Sequence the passes
  round_sequencer #(
    .LANES (LANES)
  ) u_round_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .beat_pair       (beat_pair),
    .beat_config     (beat_config),
    .beat_point      (beat_point),
    .beat_reserved   (beat_reserved),
    .beat_fields     (beat_data[9:0]),
    .beat_take       (beat_take),
    .config_round    (config_round),
    .config_locals   (config_locals),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_kind     (result_kind),
    .result_data     (result_data),
    .point_write     (point_write),
    .point_group     (point_group),
    .build_start     (build_start),
    .build_setup     (build_setup),
    .build_round     (build_round),
    .build_locals    (build_locals),
    .tables_ready    (tables_ready),
    .high_index      (high_index),
    .low_index       (low_index),
    .advance         (advance),
    .clear           (clear),
    .fold            (fold),
    .lane_slot       (lane_slot),
    .pair_load       (pair_load),
    .lane_busy       (lane_busy),
    .lane_q0         (lane_q0),
    .lane_q1         (lane_q1),
    .lane_q2         (lane_q2),
    .lane_fold_valid (lane_fold_valid),
    .lane_fold_value (lane_fold_value)
  );

  // Build and read the equality tables
  eq_factor_pipeline #(
    .LANES (LANES)
  ) u_eq_factor_pipeline (
    .clk          (clk),
    .reset_n      (reset_n),
    .point_write  (point_write),
    .point_group  (point_group),
    .point_data   (beat_data),
    .build_start  (build_start),
    .build_setup  (build_setup),
    .build_round  (build_round),
    .local_count  (build_locals),
    .tile_count   (config_tiles),
    .tile_rank    (config_rank),
    .tables_ready (tables_ready),
    .high_index   (high_index),
    .low_index    (low_index),
    .table_high   (table_high),
    .table_low    (table_low),
    .tile_factor  (tile_factor)
  );

  // Run the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    product_lane u_product_lane (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .advance     (advance),
      .clear       (clear),
      .fold        (fold),
      .slot        (lane_slot[lane]),
      .pair_load   (pair_load[lane]),
      .pair_data   (beat_data),
      .table_low   (table_low[lane]),
      .table_high  (table_high),
      .tile_factor (tile_factor),
      .challenge   (challenge),
      .busy        (lane_busy[lane]),
      .q0          (lane_q0[lane]),
      .q1          (lane_q1[lane]),
      .q2          (lane_q2[lane]),
      .fold_valid  (lane_fold_valid[lane]),
      .fold_value  (lane_fold_value[lane])
    );
  end

  // Pass the digest bus through
  digest_feedthrough u_digest_feedthrough (
    .clk              (clk),
    .reset_n          (reset_n),
    .digest_in_data   (digest_in_data),
    .digest_in_valid  (digest_in_valid),
    .digest_out_data  (digest_out_data),
    .digest_out_valid (digest_out_valid)
  );

endmodule
