// AHB-Lite register block

module ahb_registers (
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 hsel,
  input  logic [7:0]           haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  output logic                 command_write,
  output logic [2:0]           command_code,
  output logic [3:0]           local_vars,
  output logic [1:0]           tile_vars,
  output logic [7:0]           tile_mask,
  output logic [8:0]           load_words,
  output logic [8:0]           unload_words,
  output logic [30:0]          challenge,
  output logic [11:0][30:0]    point,

  input  logic                 busy,
  input  logic                 core_in_reset,
  input  logic                 complete,
  input  logic                 abort,
  input  logic [3:0]           result_round,
  input  logic                 result_loaded,
  input  logic                 result_sequence_error,
  input  logic                 result_tlast_error,
  input  logic [2:0][30:0]     result_sum,
  input  logic [15:0]          result_pass_cycles
);

  localparam logic [5:0] WORD_COMMAND = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_SIZE = 6'h02;
  localparam logic [5:0] WORD_RANGE = 6'h03;
  localparam logic [5:0] WORD_CHALLENGE = 6'h04;
  localparam logic [5:0] WORD_PASS_CYCLES = 6'h05;
  localparam logic [5:0] WORD_Q0 = 6'h06;
  localparam logic [5:0] WORD_Q1 = 6'h07;
  localparam logic [5:0] WORD_Q2 = 6'h08;
  localparam logic [5:0] WORD_POINT0 = 6'h10;
  localparam logic [5:0] WORD_POINT11 = 6'h1b;

  logic [5:0]       word;
  logic             taken;
  logic             guarded;
  logic             address_error;
  logic             command_pending;
  logic             write_pending;
  logic [5:0]       write_word;
  logic             code_valid;
  logic             aborted;
  logic [3:0]       round;
  logic             loaded;
  logic             sequence_error;
  logic             tlast_error;
  logic [2:0][30:0] round_sum;
  logic [15:0]      pass_cycles;
  logic [3:0]       local_vars_next;
  logic [1:0]       tile_vars_next;
  logic [7:0]       tile_mask_next;
  logic [8:0]       load_words_next;
  logic [8:0]       unload_words_next;
  logic [30:0]      challenge_next;
  logic [11:0][30:0] point_next;
  logic [31:0]      read_value;

  // Decode the address phase
  assign word = haddr[7:2];
  assign taken = hsel & hready & htrans[1];
  assign guarded = (word == WORD_COMMAND) | (word == WORD_SIZE) | (word == WORD_RANGE) | (word == WORD_CHALLENGE) | ((word >= WORD_POINT0) & (word <= WORD_POINT11));
  assign address_error = hwrite & ((hsize != 3'd2) | (guarded & (busy | core_in_reset)));
  assign code_valid = (hwdata[2:0] != 3'd0) & (hwdata[2:0] <= 3'd4) & !core_in_reset;

  // Give a command write one wait state, because its code arrives in the data
  // phase and hreadyout comes from a register.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      command_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      if (command_pending) begin
        command_pending <= 1'b0;
        hreadyout <= code_valid;
        hresp <= !code_valid;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
      end else if (taken && address_error) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (taken && hwrite && word == WORD_COMMAND) begin
        command_pending <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else begin
        write_pending <= taken & hwrite;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (taken && hreadyout) begin
      write_word <= word;
    end
  end

  // Take the command
  assign command_write = command_pending & code_valid;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_code <= 3'd0;
    end else if (command_write) begin
      command_code <= hwdata[2:0];
    end
  end

  // Write the configuration registers in the data phase
  always_comb begin
    local_vars_next = local_vars;
    tile_vars_next = tile_vars;
    tile_mask_next = tile_mask;
    load_words_next = load_words;
    unload_words_next = unload_words;
    challenge_next = challenge;
    point_next = point;
    if (write_pending) begin
      if (write_word == WORD_SIZE) begin
        local_vars_next = hwdata[3:0];
        tile_vars_next = hwdata[5:4];
        tile_mask_next = hwdata[15:8];
      end
      if (write_word == WORD_RANGE) begin
        load_words_next = hwdata[8:0];
        unload_words_next = hwdata[24:16];
      end
      if (write_word == WORD_CHALLENGE) begin
        challenge_next = hwdata[30:0];
      end
      for (int i = 0; i < 12; i++) begin
        if (write_word == WORD_POINT0 + 6'(i)) begin
          point_next[i] = hwdata[30:0];
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      local_vars <= 4'd0;
      tile_vars <= 2'd0;
      tile_mask <= 8'd0;
      load_words <= 9'd0;
      unload_words <= 9'd0;
      challenge <= 31'd0;
      point <= '0;
    end else begin
      local_vars <= local_vars_next;
      tile_vars <= tile_vars_next;
      tile_mask <= tile_mask_next;
      load_words <= load_words_next;
      unload_words <= unload_words_next;
      challenge <= challenge_next;
      point <= point_next;
    end
  end

  // Update the status and results together when a command completes
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      aborted <= 1'b0;
    end else if (command_write) begin
      aborted <= 1'b0;
    end else if (abort) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      round <= 4'd0;
      loaded <= 1'b0;
      sequence_error <= 1'b0;
      tlast_error <= 1'b0;
      pass_cycles <= 16'd0;
    end else if (complete) begin
      round <= result_round;
      loaded <= result_loaded;
      sequence_error <= result_sequence_error;
      tlast_error <= result_tlast_error;
      pass_cycles <= result_pass_cycles;
    end
  end

  // Take the round sums from a completed EVAL only, because the core's copy is cleared by its own
  // reset and survives hresetn, so any other completion would carry stale or zero sums.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      round_sum <= '0;
    end else if (complete && command_code == 3'd2 && !result_sequence_error) begin
      round_sum <= result_sum;
    end
  end

  // Read the value that a write in the same cycle leaves behind
  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_STATUS: read_value = {16'd0, round, 3'd0, loaded, 3'd0, tlast_error, sequence_error, aborted, core_in_reset, busy};
      WORD_SIZE: read_value = {16'd0, tile_mask_next, 2'd0, tile_vars_next, local_vars_next};
      WORD_RANGE: read_value = {7'd0, unload_words_next, 7'd0, load_words_next};
      WORD_CHALLENGE: read_value = {1'b0, challenge_next};
      WORD_PASS_CYCLES: read_value = {16'd0, pass_cycles};
      WORD_Q0: read_value = {1'b0, round_sum[0]};
      WORD_Q1: read_value = {1'b0, round_sum[1]};
      WORD_Q2: read_value = {1'b0, round_sum[2]};
      default: begin
        for (int i = 0; i < 12; i++) begin
          if (word == WORD_POINT0 + 6'(i)) begin
            read_value = {1'b0, point_next[i]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (taken && hreadyout && !hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
