// AXI4-Stream load port

module stream_load
  import sumcheck_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [255:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic                 s_axis_tlast,

  input  logic                 start,
  input  logic [11:0]          word_total,
  input  logic [2:0]           last_rank,
  input  logic                 one_tile,
  output logic                 busy,
  output logic                 tlast_error,

  output logic [1:0]           word_valid,
  output logic [1:0][2:0]      word_rank,
  output logic [1:0][7:0]      word_address,
  output logic [255:0]         word_data
);

  logic [255:0] port_data;
  logic [255:0] reduced_data;
  logic         port_valid;
  logic         port_last;
  logic         ready_seen;
  logic         accepted;
  logic [10:0]  beats_left;
  logic [10:0]  beats_after;
  logic         odd_total;
  logic         final_beat;
  logic         second_word;
  logic         second_pending;
  logic [2:0]   next_rank;
  logic [7:0]   next_address;
  logic [2:0]   rank_one;
  logic [7:0]   address_one;
  logic [2:0]   rank_two;
  logic [7:0]   address_two;

  // Capture the port every cycle
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      ready_seen <= s_axis_tready;
    end
  end

  assign accepted = port_valid & ready_seen;
  assign final_beat = beats_left == 11'd1;
  assign second_word = !(final_beat & odd_total);
  assign beats_after = beats_left - {10'd0, accepted};

  // Keep tready low while a beat that may still be in flight could be the last
  // one. With one tile, drop it every other cycle so that both words of a beat
  // can be written into the same bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (s_axis_tready) begin
      s_axis_tready <= !one_tile & (beats_after > 11'd1);
    end else begin
      s_axis_tready <= beats_after != 11'd0;
    end
  end

  // Count beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 11'd0;
    end else if (start) begin
      beats_left <= word_total[11:1] + {10'd0, word_total[0]};
    end else begin
      beats_left <= beats_after;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      odd_total <= word_total[0];
    end
  end

  // Check tlast against the word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else if (start) begin
      tlast_error <= 1'b0;
    end else if (accepted && port_last != final_beat) begin
      tlast_error <= 1'b1;
    end
  end

  // Step through the load order, address by address and rank by rank
  assign rank_one = (next_rank == last_rank) ? 3'd0 : next_rank + 3'd1;
  assign address_one = (next_rank == last_rank) ? next_address + 8'd1 : next_address;
  assign rank_two = (rank_one == last_rank) ? 3'd0 : rank_one + 3'd1;
  assign address_two = (rank_one == last_rank) ? address_one + 8'd1 : address_one;

  always_ff @(posedge clk) begin
    if (start) begin
      next_rank <= 3'd0;
      next_address <= 8'd0;
    end else if (accepted) begin
      next_rank <= rank_two;
      next_address <= address_two;
    end
  end

  // Store every value reduced, so that an unload returns it as the port requires
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reduced_data[32 * i +: 32] = {1'b0, normalize(port_data[32 * i +: 32])};
    end
  end

  // Tag the two words of the beat
  always_ff @(posedge clk) begin
    if (accepted) begin
      word_data <= reduced_data;
      word_rank[0] <= next_rank;
      word_address[0] <= next_address;
      word_rank[1] <= rank_one;
      word_address[1] <= address_one;
    end
  end

  // Present the second word a cycle later with one tile, since both go to one bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      second_pending <= 1'b0;
    end else begin
      word_valid[0] <= accepted;
      word_valid[1] <= one_tile ? second_pending : accepted & second_word;
      second_pending <= one_tile & accepted & second_word;
    end
  end

  assign busy = (beats_left != 11'd0) | (word_valid != 2'b00) | second_pending;

endmodule
