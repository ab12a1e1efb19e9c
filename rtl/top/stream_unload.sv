// AXI4-Stream unload port

module stream_unload (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [255:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 m_axis_tlast,

  input  logic                 start,
  input  logic [11:0]          word_total,
  input  logic [2:0]           last_rank,
  input  logic [7:0]           active,
  input  logic [7:0][2:0]      rank,
  output logic                 busy,

  input  logic [7:0]           head_valid,
  input  logic [7:0][127:0]    head_data,
  output logic                 pop_request,
  output logic [2:0]           pop_request_rank
);

  logic [11:0]  words_left;
  logic [11:0]  words_less_one;
  logic         one_left;
  logic         none_left;
  logic [2:0]   next_rank;
  logic         started;
  logic         upper_half;
  logic         lands_next;
  logic         room;
  logic         advance;
  logic         land;
  logic         land_upper;
  logic         land_last;
  logic [127:0] word;
  logic [7:0]   pop_select;
  logic [127:0] low_half;
  logic         pop_advance;
  logic [2:0]   pop_rank;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         move;

  // Wait until every active bank controller holds its first word
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      started <= 1'b0;
    end else if ((head_valid | ~active) == 8'hff) begin
      started <= 1'b1;
    end
  end

  // Pop one word a cycle. A completed beat lands in the beat register, which hands it to the
  // output register. A pop that completes a beat goes ahead only while at most one of the beat
  // register, the output register and the landing beat is taken: its beat then finds the beat
  // register free, or leaving, whatever m_axis_tready does in between. So m_axis_tready reaches
  // only the output valid and last flags, and the pop decision and the word count start from
  // registers.
  assign lands_next = upper_half | one_left;
  assign room = !(beat_valid & m_axis_tvalid) & !(beat_valid & land) & !(m_axis_tvalid & land);
  assign advance = started & !none_left & (room | !lands_next);
  assign words_less_one = words_left - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 12'd0;
      none_left <= 1'b1;
      one_left <= 1'b0;
      upper_half <= 1'b0;
    end else if (start) begin
      words_left <= word_total;
      none_left <= word_total == 12'd0;
      one_left <= word_total == 12'd1;
      upper_half <= 1'b0;
    end else if (advance) begin
      words_left <= words_less_one;
      none_left <= one_left;
      one_left <= words_left == 12'd2;
      upper_half <= !upper_half;
    end
  end

  // Step through the unload order
  always_ff @(posedge clk) begin
    if (start) begin
      next_rank <= 3'd0;
    end else if (advance) begin
      next_rank <= (next_rank == last_rank) ? 3'd0 : next_rank + 3'd1;
    end
  end

  // Offer the pop to the bank controllers, which each register their own share of it next to
  // their SRAMs
  assign pop_request = advance;
  assign pop_request_rank = next_rank;

  // Register the pop for the collection here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_advance <= 1'b0;
      land <= 1'b0;
    end else begin
      pop_advance <= advance;
      land <= advance & lands_next;
    end
  end

  // Decode the popped rank into a one-hot select here, so that the wide word select below
  // starts from a register and not from a rank compare
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 8; k++) begin
        pop_select[k] <= active[k] && rank[k] == next_rank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pop_rank <= next_rank;
      land_upper <= upper_half;
      land_last <= one_left;
    end
  end

  function automatic logic [127:0] select_head(input logic [7:0] select, input logic [7:0][127:0] heads);
    select_head = '0;
    for (int k = 0; k < 8; k++) begin
      if (select[k]) begin
        select_head = select_head | heads[k];
      end
    end
  endfunction

  // Select the popped word
  assign word = select_head(pop_select, head_data);

  always_ff @(posedge clk) begin
    if (pop_advance && !land) begin
      low_half <= word;
    end
  end

  // Land a completed beat
  always_ff @(posedge clk) begin
    if (land) begin
      beat_data <= land_upper ? {word, low_half} : {128'd0, word};
      beat_last <= land_last;
    end
  end

  // Hand the beat to the output register once that is empty. A beat that is read leaves the
  // output register empty for one cycle, which keeps the beats at most every other cycle.
  assign move = beat_valid & !m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (land) begin
      beat_valid <= 1'b1;
    end else if (move) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (move) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= beat_last;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      m_axis_tdata <= beat_data;
    end
  end

  assign busy = !none_left | pop_advance | beat_valid | m_axis_tvalid;

endmodule
