// Command crossing between hclk and clk

module command_crossing (
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // Host side, held while busy
  input  logic                 command_write,
  input  logic [2:0]           host_code,
  input  logic [3:0]           host_local_vars,
  input  logic [1:0]           host_tile_vars,
  input  logic [7:0]           host_tile_mask,
  input  logic [8:0]           host_load_words,
  input  logic [8:0]           host_unload_words,
  input  logic [30:0]          host_challenge,
  input  logic [11:0][30:0]    host_point,
  output logic                 busy,
  output logic                 core_in_reset,
  output logic                 complete,
  output logic                 abort,

  // Results, held while the acknowledge is high
  output logic [3:0]           result_round,
  output logic                 result_loaded,
  output logic                 result_sequence_error,
  output logic                 result_tlast_error,
  output logic [2:0][30:0]     result_sum,
  output logic [15:0]          result_pass_cycles,

  // Core side
  output logic                 start,
  output logic [2:0]           code,
  output logic [3:0]           local_vars,
  output logic [1:0]           tile_vars,
  output logic [7:0]           tile_mask,
  output logic [8:0]           load_words,
  output logic [8:0]           unload_words,
  output logic [30:0]          challenge,
  output logic [11:0][30:0]    point,
  input  logic                 array_busy,
  input  logic                 array_done,
  input  logic [3:0]           array_round,
  input  logic                 array_loaded,
  input  logic                 array_sequence_error,
  input  logic                 array_tlast_error,
  input  logic [2:0][30:0]     array_sum,
  input  logic [15:0]          array_pass_cycles
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    RUN,
    ACK
  } core_state_t;

  logic        core_reset_sync_n;
  logic        core_reset_host_n;
  logic        host_reset_sync_n;
  logic        host_reset_core_n;
  logic        request;
  logic        release_wait;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_busy;
  logic        core_busy_seen;
  core_state_t core_state;
  logic [2:0]  launch;

  // Bring each reset into the other clock. In scan mode the pins drive these
  // resets directly so that the tester controls them.
  reset_sync u_core_reset_sync (
    .clk         (hclk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_sync_n)
  );

  reset_sync u_host_reset_sync (
    .clk         (clk),
    .reset_n_in  (hresetn),
    .reset_n_out (host_reset_sync_n)
  );

  assign core_reset_host_n = scan_mode ? rst_n : core_reset_sync_n;
  assign host_reset_core_n = scan_mode ? hresetn : host_reset_sync_n;

  // Handshake flags into the other clock
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // This synchronizer has no reset on purpose. After hresetn alone it must keep
  // showing a command that the core is still running.
  sync_2ff u_core_busy_sync (
    .clk      (hclk),
    .data_in  (core_busy),
    .data_out (core_busy_seen)
  );

  // Raise the request until it is acknowledged, then wait for the acknowledge to fall
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_reset_host_n) begin
      request <= 1'b0;
      release_wait <= 1'b0;
    end else if (command_write) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      release_wait <= 1'b1;
    end else if (release_wait && !acknowledge_seen) begin
      release_wait <= 1'b0;
    end
  end

  assign complete = request & acknowledge_seen & core_reset_host_n;
  assign abort = request & !core_reset_host_n;
  assign busy = request | release_wait | core_busy_seen;
  assign core_in_reset = !core_reset_host_n;

  // Leave the core side waiting for the request to fall after a reset, so that a
  // request still high from before the reset is never run again.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !host_reset_core_n) begin
      if (request_seen) begin
        core_state <= WAIT_LOW;
      end else begin
        core_state <= IDLE;
      end
      acknowledge <= 1'b0;
      launch <= 3'b000;
    end else begin
      launch <= {launch[1:0], 1'b0};
      case (core_state)
        WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen && !array_busy) begin
            launch[0] <= 1'b1;
            core_state <= RUN;
          end
        end
        RUN: begin
          if (array_done) begin
            acknowledge <= 1'b1;
            core_state <= ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Start the command three cycles after the copy. An hresetn that clears the
  // host registers during the copy reaches this side within that time, with a
  // cycle to spare, and cancels the start.
  assign start = launch[2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= array_busy | (core_state == RUN) | (core_state == ACK);
    end
  end

  // Copy the command when it is taken
  always_ff @(posedge clk) begin
    if (core_state == IDLE && request_seen && !array_busy) begin
      code <= host_code;
      local_vars <= host_local_vars;
      tile_vars <= host_tile_vars;
      tile_mask <= host_tile_mask;
      load_words <= host_load_words;
      unload_words <= host_unload_words;
      challenge <= host_challenge;
      point <= host_point;
    end
  end

  // Hold the results for the host
  always_ff @(posedge clk) begin
    if (core_state == RUN && array_done) begin
      result_round <= array_round;
      result_loaded <= array_loaded;
      result_sequence_error <= array_sequence_error;
      result_tlast_error <= array_tlast_error;
      result_sum <= array_sum;
      result_pass_cycles <= array_pass_cycles;
    end
  end

endmodule
