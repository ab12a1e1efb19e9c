// Mersenne field adder

module mersenne_adder (
  input  logic [30:0] addend_a,
  input  logic [30:0] addend_b,
  output logic [30:0] sum
);

  logic [30:0]       bit_generate;
  logic [30:0]       bit_propagate;
  logic [5:0][30:0]  group_generate;
  logic [5:0][30:0]  group_propagate;
  logic              end_carry;
  logic [30:0]       carry;

  // Form the bit generate and propagate terms
  assign bit_generate = addend_a & addend_b;
  assign bit_propagate = addend_a ^ addend_b;
  assign group_generate[0] = bit_generate;
  assign group_propagate[0] = bit_propagate;

  // Build the prefix groups down to bit 0 in five levels
  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar position = 0; position < 31; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_merge
        localparam int PARTNER = ((position >> level) << level) - 1;
        assign group_generate[level + 1][position] = group_generate[level][position]
                                                   | (group_propagate[level][position] & group_generate[level][PARTNER]);
        assign group_propagate[level + 1][position] = group_propagate[level][position] & group_propagate[level][PARTNER];
      end else begin : g_keep
        assign group_generate[level + 1][position] = group_generate[level][position];
        assign group_propagate[level + 1][position] = group_propagate[level][position];
      end
    end
  end

  // Feed the carry out of a + b + 1 back in as the carry in.
  // A total of p then wraps to zero, and the sum is fully reduced whenever either addend is.
  assign end_carry = group_generate[5][30] | group_propagate[5][30];
  assign carry[0] = end_carry;

  for (genvar position = 1; position < 31; position++) begin : g_carry
    assign carry[position] = group_generate[5][position - 1] | (group_propagate[5][position - 1] & end_carry);
  end

  assign sum = bit_propagate ^ carry;

endmodule
