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
  output logic                 pop_advance,
  output logic [2:0]           pop_rank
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

  // Wait until every active bank controller holds its first word
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      started <= 1'b0;
    end else if ((head_valid | ~active) == 8'hff) begin
      started <= 1'b1;
    end
  end

  // Pop one word a cycle. A pop that completes a beat waits until the output
  // register is sure to be free, so the decision is registered and only the
  // output register itself depends on m_axis_tready.
  // Keep the word count's compares in registers, so that m_axis_tready only selects the next
  // count and does not pass through a decrement or a compare.
  assign lands_next = upper_half | one_left;
  assign room = !(m_axis_tvalid & !m_axis_tready) & !land;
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

  // Register the pop for the bank controllers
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

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (land) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= land_last;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      m_axis_tdata <= land_upper ? {word, low_half} : {128'd0, word};
    end
  end

  assign busy = !none_left | pop_advance | m_axis_tvalid;

endmodule
