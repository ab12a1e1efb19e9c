// Round sum adder tree

module round_sum_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_in,
  input  logic [7:0][30:0] tile_sum,
  output logic             valid_out,
  output logic [30:0]      total
);

  logic [3:0][30:0] level1;
  logic [1:0][30:0] level2;
  logic [30:0]      total_sum;
  logic [31:0]      total_sum_plus_one;
  logic [3:0]       valid_pipe;

  // Add two reduced values modulo p in one adder delay. The sum plus one carries
  // into bit 31 exactly when the sum is p or more, and its low 31 bits are then
  // the reduced result.
  function automatic logic [30:0] add_mod(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] sum;
    logic [31:0] sum_plus_one;
    sum = a + b;
    sum_plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
    add_mod = sum_plus_one[31] ? sum_plus_one[30:0] : sum;
  endfunction

  // Add pairs of tiles
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level1[i] <= add_mod(tile_sum[2 * i], tile_sum[2 * i + 1]);
    end
  end

  // Add pairs of pairs
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      level2[i] <= add_mod(level1[2 * i], level1[2 * i + 1]);
    end
  end

  // Add the halves over two cycles: both sums first, then the choice between them
  always_ff @(posedge clk) begin
    total_sum <= level2[0] + level2[1];
    total_sum_plus_one <= {1'b0, level2[0]} + {1'b0, level2[1]} + 32'd1;
  end

  always_ff @(posedge clk) begin
    total <= total_sum_plus_one[31] ? total_sum_plus_one[30:0] : total_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 4'b0000;
      valid_out <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], valid_in};
      valid_out <= valid_pipe[3];
    end
  end

endmodule
