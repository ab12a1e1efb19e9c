// Bank controller

module bank_controller
  import sumcheck_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 op_start,
  input  logic                 op_load,
  input  logic                 op_eval,
  input  logic                 op_fold,
  input  logic                 op_unload,
  input  logic                 op_end,
  input  logic                 active,
  input  logic [2:0]           rank,
  input  logic [8:0]           word_count,
  input  logic [127:0]         bus_data,
  input  logic [1:0]           bus_kind,
  input  logic [1:0]           bus_index,
  output logic                 bus_wait,
  output logic                 done,

  input  logic [1:0]           word_valid,
  input  logic [1:0][2:0]      word_rank,
  input  logic [1:0][7:0]      word_address,
  input  logic [255:0]         word_data,

  input  logic                 pop_request,
  input  logic [2:0]           pop_request_rank,
  output logic                 head_valid,
  output logic [127:0]         head_data,

  input  logic [1:0]           sum_select,
  output logic [30:0]          sum_value,

  output logic                 opnd_in_valid,
  input  logic                 opnd_in_ready,
  output logic [127:0]         opnd_in_data,
  output logic [1:0]           opnd_in_kind,
  input  logic                 opnd_out_valid,
  output logic                 opnd_out_ready,
  input  logic [63:0]          opnd_out_data
);

  logic         setup_mode;
  logic         eval_mode;
  logic         fold_mode;
  logic         unload_mode;
  logic         reading;
  logic         current_bank;
  logic [2:0]   beats_taken;
  logic [2:0]   beats_taken_next;
  logic [2:0]   beats_needed;
  logic         need_bus;
  logic         need_bus_next;
  logic         tile_pop;
  logic         unload_pop;
  logic         pop_mine;
  logic         take_word;
  logic [8:0]   word_count_copy;
  logic [8:0]   fetch;
  logic [8:0]   fetch_next;
  logic [8:0]   fetch_plus_one;
  logic         in_range0;
  logic         in_range1;
  logic         fetch_in_range;
  logic         read_enable;
  logic [127:0] bank0_read_data;
  logic [127:0] bank1_read_data;
  logic         capture_valid;
  logic [63:0]  capture_data;
  logic [8:0]   received;
  logic         last_entry;
  logic [63:0]  hold;
  logic [30:0]  sum_q2;
  logic         load_match0;
  logic         load_match1;
  logic         fold_write;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [127:0] fold_word;
  logic         write_enable_q;
  logic         write_bank_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;
  logic         write_now0;
  logic         write_now1;
  logic         read_now0;
  logic         read_now1;

  // Latch the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_mode <= 1'b0;
      eval_mode <= 1'b0;
      fold_mode <= 1'b0;
      unload_mode <= 1'b0;
    end else if (op_start) begin
      setup_mode <= active & op_load;
      eval_mode <= active & op_eval;
      fold_mode <= active & op_fold;
      unload_mode <= active & op_unload;
    end
  end

  assign reading = eval_mode | fold_mode | unload_mode;

  // A load and a fold write the bank that is not current and swap at the end.
  // A load first points at bank 1 so that it fills bank 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (op_start && active && op_load) begin
      current_bank <= 1'b1;
    end else if (op_end && (setup_mode || fold_mode)) begin
      current_bank <= !current_bank;
    end
  end

  // Count the configuration and point beats taken by the tile
  assign beats_needed = setup_mode ? 3'd4 : {2'd0, eval_mode | fold_mode};
  assign need_bus = beats_taken < beats_needed;
  assign bus_wait = need_bus & (beats_taken[1:0] == bus_index);

  assign tile_pop = opnd_in_valid & opnd_in_ready;
  // Register this controller's share of the unload's pop here, since the unload sits across the
  // array and the pop steers the SRAM address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_mine <= 1'b0;
    end else begin
      pop_mine <= pop_request & (rank == pop_request_rank);
    end
  end

  assign unload_pop = pop_mine & head_valid;
  assign take_word = (tile_pop & !need_bus) | unload_pop;

  assign beats_taken_next = beats_taken + {2'd0, tile_pop & need_bus};
  assign need_bus_next = beats_taken_next < beats_needed;

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      beats_taken <= 3'd0;
    end else begin
      beats_taken <= beats_taken_next;
    end
  end

  // Keep a copy of the word count here, since the count comes from array_control across the
  // array. The count is written with op_start and holds still for the whole command, and
  // nothing below reads the copy in the op_start cycle. Each controller copies it only when it
  // is active, which also keeps synthesis from merging the eight copies into one.
  always_ff @(posedge clk) begin
    if (op_start && active) begin
      word_count_copy <= word_count;
    end
  end

  // Read the head word again in every cycle until it is taken, because the bank
  // output is valid only in the cycle after a read. The bank output register
  // then holds the head for the tile and the unload.
  // The late take_word only selects between results that are worked out from registers
  assign fetch_plus_one = fetch + 9'd1;
  assign fetch_next = op_start ? 9'd0 : take_word ? fetch_plus_one : fetch;

  // Keep the fetch pointer's range compares in registers: in_range0 is fetch < word count and
  // in_range1 is fetch + 1 < word count. The pointer moves by at most one a cycle, so the
  // compares for the next cycle come from registers too.
  always_ff @(posedge clk) begin
    if (op_start) begin
      in_range0 <= word_count != 9'd0;
      in_range1 <= word_count > 9'd1;
    end else if (take_word) begin
      in_range0 <= in_range1;
      in_range1 <= fetch + 9'd2 < word_count_copy;
    end
  end

  assign fetch_in_range = take_word ? in_range1 : in_range0;
  assign read_enable = op_start ? (active & !op_load) : reading & fetch_in_range;

  always_ff @(posedge clk) begin
    fetch <= fetch_next;
  end

  assign head_data = current_bank ? bank1_read_data : bank0_read_data;

  // Offer the bus beat, then the words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_in_valid <= 1'b0;
      head_valid <= 1'b0;
    end else if (op_start) begin
      opnd_in_valid <= active & !op_unload;
      head_valid <= 1'b0;
    end else begin
      opnd_in_valid <= need_bus_next ? (beats_taken_next[1:0] == bus_index) : (eval_mode | fold_mode) & read_enable;
      head_valid <= unload_mode & read_enable;
    end
  end

  assign opnd_in_data = need_bus ? {bus_data[127:15], bus_data[14:12] | ((bus_kind == KIND_CONFIG) ? rank : 3'd0), bus_data[11:0]} : head_data;
  assign opnd_in_kind = need_bus ? bus_kind : KIND_PAIR;

  // Capture the tile results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_out_ready <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      opnd_out_ready <= 1'b1;
      capture_valid <= opnd_out_valid & opnd_out_ready;
    end
  end

  // Take bit 31 of each value as zero, which the tile drives as a constant with no timing arc
  always_ff @(posedge clk) begin
    capture_data <= {1'b0, opnd_out_data[62:32], 1'b0, opnd_out_data[30:0]};
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      received <= 9'd0;
    end else if (capture_valid) begin
      received <= received + 9'd1;
    end
  end

  assign last_entry = received + 9'd1 == word_count_copy;

  // Keep an even folded value, or q(0) and q(1)
  always_ff @(posedge clk) begin
    if (capture_valid && !received[0]) begin
      hold <= capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && received[0]) begin
      sum_q2 <= capture_data[30:0];
    end
  end

  // Flag completion
  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      done <= 1'b0;
    end else if (setup_mode && !need_bus) begin
      done <= 1'b1;
    end else if (capture_valid && ((eval_mode && received[0]) || (fold_mode && last_entry))) begin
      done <= 1'b1;
    end
  end

  // Pack folded values in pairs, half filling the last word of an odd count
  assign fold_word = received[0] ? {capture_data, hold} : {64'd0, capture_data};
  assign fold_write = capture_valid & fold_mode & (received[0] | last_entry);

  assign load_match0 = word_valid[0] & setup_mode & (rank == word_rank[0]);
  assign load_match1 = word_valid[1] & setup_mode & (rank == word_rank[1]);

  assign write_enable = load_match0 | load_match1 | fold_write;
  assign write_address = load_match1 ? word_address[1] : load_match0 ? word_address[0] : received[8:1];
  assign write_data = load_match1 ? word_data[255:128] : load_match0 ? word_data[127:0] : fold_word;

  // Register each write next to the SRAMs, since the load words and the tile's results come
  // from across the array, and the SRAMs are clocked ahead of the registers. The write keeps the
  // bank that it was decided for, which is the one that is not current. The delay does not meet
  // a read of that bank: the banks swap at op_end, which follows the last write by a cycle at
  // least, and the next command's reads follow op_end by several cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_bank_q <= !current_bank;
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  assign write_now0 = write_enable_q & !write_bank_q;
  assign write_now1 = write_enable_q & write_bank_q;
  assign read_now0 = !current_bank & read_enable;
  assign read_now1 = current_bank & read_enable;

  // Ping-pong banks
  bank_ram u_bank_0 (
    .clk        (clk),
    .enable     (write_now0 | read_now0),
    .write      (write_now0),
    .address    (write_now0 ? write_address_q : fetch_next[7:0]),
    .write_data (write_data_q),
    .read_data  (bank0_read_data)
  );

  bank_ram u_bank_1 (
    .clk        (clk),
    .enable     (write_now1 | read_now1),
    .write      (write_now1),
    .address    (write_now1 ? write_address_q : fetch_next[7:0]),
    .write_data (write_data_q),
    .read_data  (bank1_read_data)
  );

  // Present this tile's round sum to the tree from a register, because the tree's first adders
  // sit far from most bank controllers
  always_ff @(posedge clk) begin
    if (!active) begin
      sum_value <= 31'd0;
    end else if (sum_select == 2'd0) begin
      sum_value <= hold[30:0];
    end else if (sum_select == 2'd1) begin
      sum_value <= hold[62:32];
    end else begin
      sum_value <= sum_q2;
    end
  end

endmodule
