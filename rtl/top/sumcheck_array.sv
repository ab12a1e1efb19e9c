// Sumcheck prover array

module sumcheck_array
  import sumcheck_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hclk,
  input  logic                         hresetn,

  input  logic [255:0]                 s_axis_tdata,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,
  input  logic                         s_axis_tlast,

  output logic [255:0]                 m_axis_tdata,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic                         m_axis_tlast,

  input  logic [255:0]                 digest_in_data,
  input  logic                         digest_in_valid,
  output logic [255:0]                 digest_out_data,
  output logic                         digest_out_valid,

  input  logic                         hsel,
  input  logic [7:0]                   haddr,
  input  logic [1:0]                   htrans,
  input  logic                         hwrite,
  input  logic [2:0]                   hsize,
  input  logic [31:0]                  hwdata,
  input  logic                         hready,
  output logic                         hreadyout,
  output logic                         hresp,
  output logic [31:0]                  hrdata,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [ARRAY_SCAN_CHAINS-1:0] scan_in,
  output logic [ARRAY_SCAN_CHAINS-1:0] scan_out
);

  logic               core_reset_sync_n;
  logic               core_rst_n;

  logic               command_write;
  logic [2:0]         host_code;
  logic [3:0]         host_local_vars;
  logic [1:0]         host_tile_vars;
  logic [7:0]         host_tile_mask;
  logic [8:0]         host_load_words;
  logic [8:0]         host_unload_words;
  logic [30:0]        host_challenge;
  logic [11:0][30:0]  host_point;
  logic               host_busy;
  logic               core_in_reset;
  logic               complete;
  logic               abort;
  logic [3:0]         result_round;
  logic               result_loaded;
  logic               result_sequence_error;
  logic               result_tlast_error;
  logic [2:0][30:0]   result_sum;
  logic [15:0]        result_pass_cycles;

  logic               start;
  logic [2:0]         code;
  logic [3:0]         local_vars;
  logic [1:0]         tile_vars;
  logic [7:0]         tile_mask;
  logic [8:0]         load_words;
  logic [8:0]         unload_words;
  logic [30:0]        challenge;
  logic [11:0][30:0]  point;
  logic               array_busy;
  logic               array_done;
  logic [3:0]         round;
  logic               loaded;
  logic               sequence_error;
  logic               tlast_error;
  logic [2:0][30:0]   round_sum;
  logic [15:0]        pass_cycles;

  logic               op_start;
  logic               op_load;
  logic               op_eval;
  logic               op_fold;
  logic               op_unload;
  logic               op_end;
  logic [7:0]         active;
  logic [7:0][2:0]    rank;
  logic [8:0]         word_count;
  logic [127:0]       bus_data;
  logic [1:0]         bus_kind;
  logic [1:0]         bus_index;
  logic [7:0]         bus_wait;
  logic [7:0]         tile_done;
  logic [11:0]        word_total;
  logic [2:0]         last_rank;
  logic               one_tile;
  logic               load_busy;
  logic               unload_busy;

  logic [1:0]         word_valid;
  logic [1:0][2:0]    word_rank;
  logic [1:0][7:0]    word_address;
  logic [255:0]       word_data;

  logic [7:0]         head_valid;
  logic [7:0][127:0]  head_data;
  logic               pop_request;
  logic [2:0]         pop_request_rank;

  logic               sum_valid;
  logic [1:0]         sum_select;
  logic [7:0][30:0]   tile_sum;
  logic               tree_valid;
  logic [30:0]        tree_total;

  logic [7:0]         opnd_in_valid;
  logic [7:0]         opnd_in_ready;
  logic [7:0][127:0]  opnd_in_data;
  logic [7:0][1:0]    opnd_in_kind;
  logic [7:0]         opnd_out_valid;
  logic [7:0]         opnd_out_ready;
  logic [7:0][63:0]   opnd_out_data;

  logic [8:0][255:0]  digest_data;
  logic [8:0]         digest_valid;

  // Synchronize the core reset. In scan mode the pin drives it directly so that
  // the tester controls it.
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_sync_n)
  );

  assign core_rst_n = scan_mode ? rst_n : core_reset_sync_n;

  // Register port
  ahb_registers u_ahb_registers (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .command_write         (command_write),
    .command_code          (host_code),
    .local_vars            (host_local_vars),
    .tile_vars             (host_tile_vars),
    .tile_mask             (host_tile_mask),
    .load_words            (host_load_words),
    .unload_words          (host_unload_words),
    .challenge             (host_challenge),
    .point                 (host_point),
    .busy                  (host_busy),
    .core_in_reset         (core_in_reset),
    .complete              (complete),
    .abort                 (abort),
    .result_round          (result_round),
    .result_loaded         (result_loaded),
    .result_sequence_error (result_sequence_error),
    .result_tlast_error    (result_tlast_error),
    .result_sum            (result_sum),
    .result_pass_cycles    (result_pass_cycles)
  );

  // Command crossing
  command_crossing u_command_crossing (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .command_write         (command_write),
    .host_code             (host_code),
    .host_local_vars       (host_local_vars),
    .host_tile_vars        (host_tile_vars),
    .host_tile_mask        (host_tile_mask),
    .host_load_words       (host_load_words),
    .host_unload_words     (host_unload_words),
    .host_challenge        (host_challenge),
    .host_point            (host_point),
    .busy                  (host_busy),
    .core_in_reset         (core_in_reset),
    .complete              (complete),
    .abort                 (abort),
    .result_round          (result_round),
    .result_loaded         (result_loaded),
    .result_sequence_error (result_sequence_error),
    .result_tlast_error    (result_tlast_error),
    .result_sum            (result_sum),
    .result_pass_cycles    (result_pass_cycles),
    .start                 (start),
    .code                  (code),
    .local_vars            (local_vars),
    .tile_vars             (tile_vars),
    .tile_mask             (tile_mask),
    .load_words            (load_words),
    .unload_words          (unload_words),
    .challenge             (challenge),
    .point                 (point),
    .array_busy            (array_busy),
    .array_done            (array_done),
    .array_round           (round),
    .array_loaded          (loaded),
    .array_sequence_error  (sequence_error),
    .array_tlast_error     (tlast_error),
    .array_sum             (round_sum),
    .array_pass_cycles     (pass_cycles)
  );

  // Command sequencing
  array_control u_array_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .command_code   (code),
    .local_vars     (local_vars),
    .tile_vars      (tile_vars),
    .tile_mask      (tile_mask),
    .load_words     (load_words),
    .unload_words   (unload_words),
    .challenge      (challenge),
    .point          (point),
    .busy           (array_busy),
    .done           (array_done),
    .round          (round),
    .loaded         (loaded),
    .sequence_error (sequence_error),
    .round_sum      (round_sum),
    .pass_cycles    (pass_cycles),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active),
    .rank           (rank),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait),
    .tile_done      (tile_done),
    .word_total     (word_total),
    .last_rank      (last_rank),
    .one_tile       (one_tile),
    .load_busy      (load_busy),
    .unload_busy    (unload_busy),
    .sum_valid      (sum_valid),
    .sum_select     (sum_select),
    .tree_valid     (tree_valid),
    .tree_total     (tree_total)
  );

  // Load stream
  stream_load u_stream_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .start         (op_start & op_load),
    .word_total    (word_total),
    .last_rank     (last_rank),
    .one_tile      (one_tile),
    .busy          (load_busy),
    .tlast_error   (tlast_error),
    .word_valid    (word_valid),
    .word_rank     (word_rank),
    .word_address  (word_address),
    .word_data     (word_data)
  );

  // Unload stream
  stream_unload u_stream_unload (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .start         (op_start & op_unload),
    .word_total    (word_total),
    .last_rank     (last_rank),
    .active        (active),
    .rank          (rank),
    .busy          (unload_busy),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop_request   (pop_request),
    .pop_request_rank (pop_request_rank)
  );

  // Round sums over the active tiles
  round_sum_tree u_round_sum_tree (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (sum_valid),
    .tile_sum  (tile_sum),
    .valid_out (tree_valid),
    .total     (tree_total)
  );

  // Register the digest at both ports
  digest_port_register u_digest_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .data_in   (digest_in_data),
    .valid_in  (digest_in_valid),
    .data_out  (digest_data[0]),
    .valid_out (digest_valid[0])
  );

  digest_port_register u_digest_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .data_in   (digest_data[8]),
    .valid_in  (digest_valid[8]),
    .data_out  (digest_out_data),
    .valid_out (digest_out_valid)
  );

  // Tie off the top's own chains, which the flow stitches after synthesis
  assign scan_out[ARRAY_SCAN_CHAINS-1:8*TILE_SCAN_CHAINS] = '0;


  // Tile 0 and its banks
  bank_controller u_bank_ctrl_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[0]),
    .rank           (rank[0]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[0]),
    .done           (tile_done[0]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[0]),
    .opnd_in_valid  (opnd_in_valid[0]),
    .opnd_in_ready  (opnd_in_ready[0]),
    .opnd_in_data   (opnd_in_data[0]),
    .opnd_in_kind   (opnd_in_kind[0]),
    .opnd_out_valid (opnd_out_valid[0]),
    .opnd_out_ready (opnd_out_ready[0]),
    .opnd_out_data  (opnd_out_data[0])
  );

  sumcheck_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[0]),
    .opnd_in_ready    (opnd_in_ready[0]),
    .opnd_in_data     (opnd_in_data[0]),
    .opnd_in_kind     (opnd_in_kind[0]),
    .opnd_out_valid   (opnd_out_valid[0]),
    .opnd_out_ready   (opnd_out_ready[0]),
    .opnd_out_data    (opnd_out_data[0]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[0]),
    .digest_in_valid  (digest_valid[0]),
    .digest_out_data  (digest_data[1]),
    .digest_out_valid (digest_valid[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 1 and its banks
  bank_controller u_bank_ctrl_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[1]),
    .rank           (rank[1]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[1]),
    .done           (tile_done[1]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[1]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[1]),
    .opnd_in_valid  (opnd_in_valid[1]),
    .opnd_in_ready  (opnd_in_ready[1]),
    .opnd_in_data   (opnd_in_data[1]),
    .opnd_in_kind   (opnd_in_kind[1]),
    .opnd_out_valid (opnd_out_valid[1]),
    .opnd_out_ready (opnd_out_ready[1]),
    .opnd_out_data  (opnd_out_data[1])
  );

  sumcheck_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[1]),
    .opnd_in_ready    (opnd_in_ready[1]),
    .opnd_in_data     (opnd_in_data[1]),
    .opnd_in_kind     (opnd_in_kind[1]),
    .opnd_out_valid   (opnd_out_valid[1]),
    .opnd_out_ready   (opnd_out_ready[1]),
    .opnd_out_data    (opnd_out_data[1]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[1]),
    .digest_in_valid  (digest_valid[1]),
    .digest_out_data  (digest_data[2]),
    .digest_out_valid (digest_valid[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 2 and its banks
  bank_controller u_bank_ctrl_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[2]),
    .rank           (rank[2]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[2]),
    .done           (tile_done[2]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[2]),
    .head_data      (head_data[2]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[2]),
    .opnd_in_valid  (opnd_in_valid[2]),
    .opnd_in_ready  (opnd_in_ready[2]),
    .opnd_in_data   (opnd_in_data[2]),
    .opnd_in_kind   (opnd_in_kind[2]),
    .opnd_out_valid (opnd_out_valid[2]),
    .opnd_out_ready (opnd_out_ready[2]),
    .opnd_out_data  (opnd_out_data[2])
  );

  sumcheck_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[2]),
    .opnd_in_ready    (opnd_in_ready[2]),
    .opnd_in_data     (opnd_in_data[2]),
    .opnd_in_kind     (opnd_in_kind[2]),
    .opnd_out_valid   (opnd_out_valid[2]),
    .opnd_out_ready   (opnd_out_ready[2]),
    .opnd_out_data    (opnd_out_data[2]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[2]),
    .digest_in_valid  (digest_valid[2]),
    .digest_out_data  (digest_data[3]),
    .digest_out_valid (digest_valid[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 3 and its banks
  bank_controller u_bank_ctrl_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[3]),
    .rank           (rank[3]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[3]),
    .done           (tile_done[3]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[3]),
    .head_data      (head_data[3]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[3]),
    .opnd_in_valid  (opnd_in_valid[3]),
    .opnd_in_ready  (opnd_in_ready[3]),
    .opnd_in_data   (opnd_in_data[3]),
    .opnd_in_kind   (opnd_in_kind[3]),
    .opnd_out_valid (opnd_out_valid[3]),
    .opnd_out_ready (opnd_out_ready[3]),
    .opnd_out_data  (opnd_out_data[3])
  );

  sumcheck_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[3]),
    .opnd_in_ready    (opnd_in_ready[3]),
    .opnd_in_data     (opnd_in_data[3]),
    .opnd_in_kind     (opnd_in_kind[3]),
    .opnd_out_valid   (opnd_out_valid[3]),
    .opnd_out_ready   (opnd_out_ready[3]),
    .opnd_out_data    (opnd_out_data[3]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[3]),
    .digest_in_valid  (digest_valid[3]),
    .digest_out_data  (digest_data[4]),
    .digest_out_valid (digest_valid[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 4 and its banks
  bank_controller u_bank_ctrl_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[4]),
    .rank           (rank[4]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[4]),
    .done           (tile_done[4]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[4]),
    .head_data      (head_data[4]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[4]),
    .opnd_in_valid  (opnd_in_valid[4]),
    .opnd_in_ready  (opnd_in_ready[4]),
    .opnd_in_data   (opnd_in_data[4]),
    .opnd_in_kind   (opnd_in_kind[4]),
    .opnd_out_valid (opnd_out_valid[4]),
    .opnd_out_ready (opnd_out_ready[4]),
    .opnd_out_data  (opnd_out_data[4])
  );

  sumcheck_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[4]),
    .opnd_in_ready    (opnd_in_ready[4]),
    .opnd_in_data     (opnd_in_data[4]),
    .opnd_in_kind     (opnd_in_kind[4]),
    .opnd_out_valid   (opnd_out_valid[4]),
    .opnd_out_ready   (opnd_out_ready[4]),
    .opnd_out_data    (opnd_out_data[4]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[4]),
    .digest_in_valid  (digest_valid[4]),
    .digest_out_data  (digest_data[5]),
    .digest_out_valid (digest_valid[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 5 and its banks
  bank_controller u_bank_ctrl_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[5]),
    .rank           (rank[5]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[5]),
    .done           (tile_done[5]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[5]),
    .head_data      (head_data[5]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[5]),
    .opnd_in_valid  (opnd_in_valid[5]),
    .opnd_in_ready  (opnd_in_ready[5]),
    .opnd_in_data   (opnd_in_data[5]),
    .opnd_in_kind   (opnd_in_kind[5]),
    .opnd_out_valid (opnd_out_valid[5]),
    .opnd_out_ready (opnd_out_ready[5]),
    .opnd_out_data  (opnd_out_data[5])
  );

  sumcheck_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[5]),
    .opnd_in_ready    (opnd_in_ready[5]),
    .opnd_in_data     (opnd_in_data[5]),
    .opnd_in_kind     (opnd_in_kind[5]),
    .opnd_out_valid   (opnd_out_valid[5]),
    .opnd_out_ready   (opnd_out_ready[5]),
    .opnd_out_data    (opnd_out_data[5]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[5]),
    .digest_in_valid  (digest_valid[5]),
    .digest_out_data  (digest_data[6]),
    .digest_out_valid (digest_valid[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 6 and its banks
  bank_controller u_bank_ctrl_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[6]),
    .rank           (rank[6]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[6]),
    .done           (tile_done[6]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[6]),
    .head_data      (head_data[6]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[6]),
    .opnd_in_valid  (opnd_in_valid[6]),
    .opnd_in_ready  (opnd_in_ready[6]),
    .opnd_in_data   (opnd_in_data[6]),
    .opnd_in_kind   (opnd_in_kind[6]),
    .opnd_out_valid (opnd_out_valid[6]),
    .opnd_out_ready (opnd_out_ready[6]),
    .opnd_out_data  (opnd_out_data[6])
  );

  sumcheck_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[6]),
    .opnd_in_ready    (opnd_in_ready[6]),
    .opnd_in_data     (opnd_in_data[6]),
    .opnd_in_kind     (opnd_in_kind[6]),
    .opnd_out_valid   (opnd_out_valid[6]),
    .opnd_out_ready   (opnd_out_ready[6]),
    .opnd_out_data    (opnd_out_data[6]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[6]),
    .digest_in_valid  (digest_valid[6]),
    .digest_out_data  (digest_data[7]),
    .digest_out_valid (digest_valid[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Tile 7 and its banks
  bank_controller u_bank_ctrl_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_start       (op_start),
    .op_load        (op_load),
    .op_eval        (op_eval),
    .op_fold        (op_fold),
    .op_unload      (op_unload),
    .op_end         (op_end),
    .active         (active[7]),
    .rank           (rank[7]),
    .word_count     (word_count),
    .bus_data       (bus_data),
    .bus_kind       (bus_kind),
    .bus_index      (bus_index),
    .bus_wait       (bus_wait[7]),
    .done           (tile_done[7]),
    .word_valid     (word_valid),
    .word_rank      (word_rank),
    .word_address   (word_address),
    .word_data      (word_data),
    .pop_request    (pop_request),
    .pop_request_rank (pop_request_rank),
    .head_valid     (head_valid[7]),
    .head_data      (head_data[7]),
    .sum_select     (sum_select),
    .sum_value      (tile_sum[7]),
    .opnd_in_valid  (opnd_in_valid[7]),
    .opnd_in_ready  (opnd_in_ready[7]),
    .opnd_in_data   (opnd_in_data[7]),
    .opnd_in_kind   (opnd_in_kind[7]),
    .opnd_out_valid (opnd_out_valid[7]),
    .opnd_out_ready (opnd_out_ready[7]),
    .opnd_out_data  (opnd_out_data[7])
  );

  sumcheck_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .opnd_in_valid    (opnd_in_valid[7]),
    .opnd_in_ready    (opnd_in_ready[7]),
    .opnd_in_data     (opnd_in_data[7]),
    .opnd_in_kind     (opnd_in_kind[7]),
    .opnd_out_valid   (opnd_out_valid[7]),
    .opnd_out_ready   (opnd_out_ready[7]),
    .opnd_out_data    (opnd_out_data[7]),
    .opnd_out_kind    (),
    .digest_in_data   (digest_data[7]),
    .digest_in_valid  (digest_valid[7]),
    .digest_out_data  (digest_data[8]),
    .digest_out_valid (digest_valid[8]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

endmodule
