// Operand link stage

module operand_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         link_open,

  // Tile ports
  input  logic         opnd_in_valid,
  output logic         opnd_in_ready,
  input  logic [127:0] opnd_in_data,
  input  logic [1:0]   opnd_in_kind,
  output logic         opnd_out_valid,
  input  logic         opnd_out_ready,
  output logic [63:0]  opnd_out_data,
  output logic         opnd_out_kind,

  // Beats to the sequencer, lanes and point store
  output logic         beat_pair,
  output logic         beat_config,
  output logic         beat_point,
  output logic         beat_reserved,
  output logic [127:0] beat_data,
  input  logic         beat_take,

  // Result beats from the sequencer
  input  logic         result_valid,
  output logic         result_ready,
  input  logic         result_kind,
  input  logic [63:0]  result_data,

  // Configuration of the current pass
  output logic [3:0]   config_round,
  output logic [3:0]   config_locals,
  output logic [1:0]   config_tiles,
  output logic [2:0]   config_rank,
  output logic [30:0]  challenge
);

  logic       beat_valid;
  logic [1:0] beat_kind;

  // Buffer the input link
  skid_buffer #(
    .KIND_WIDTH (2),
    .DATA_WIDTH (128)
  ) u_in_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_open   (link_open),
    .in_valid  (opnd_in_valid),
    .in_ready  (opnd_in_ready),
    .in_kind   (opnd_in_kind),
    .in_data   (opnd_in_data),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_kind  (beat_kind),
    .out_data  (beat_data)
  );

  // Buffer the output link
  skid_buffer #(
    .KIND_WIDTH (1),
    .DATA_WIDTH (64)
  ) u_out_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_open   (link_open),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_kind   (result_kind),
    .in_data   (result_data),
    .out_valid (opnd_out_valid),
    .out_ready (opnd_out_ready),
    .out_kind  (opnd_out_kind),
    .out_data  (opnd_out_data)
  );

  // Decode the beat kind
  assign beat_pair = beat_valid && beat_kind == sumcheck_pkg::KIND_PAIR;
  assign beat_config = beat_valid && beat_kind == sumcheck_pkg::KIND_CONFIG;
  assign beat_point = beat_valid && beat_kind == sumcheck_pkg::KIND_POINT;
  assign beat_reserved = beat_valid && !beat_pair && !beat_config && !beat_point;

  // Capture the configuration beat
  always_ff @(posedge clk) begin
    if (beat_config && beat_take) begin
      config_round <= beat_data[5:2];
      config_locals <= beat_data[9:6];
      config_tiles <= beat_data[11:10];
      config_rank <= beat_data[14:12];
      challenge <= beat_data[62:32];
    end
  end

endmodule
