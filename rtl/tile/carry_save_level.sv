// Mersenne carry-save level

module carry_save_level #(
  parameter int INPUT_ROWS = 3
) (
  input  logic [INPUT_ROWS-1:0][30:0]              rows_in,
  output logic [INPUT_ROWS-INPUT_ROWS/3-1:0][30:0] rows_out
);

  localparam int GROUPS = INPUT_ROWS / 3;

  // Compress each group of three rows into two.
  // The carry out of bit 30 weighs 2^31, which is 1 mod p, so it wraps to bit 0.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [30:0] row_x;
    logic [30:0] row_y;
    logic [30:0] row_z;
    logic [30:0] majority;

    assign row_x = rows_in[3 * group];
    assign row_y = rows_in[3 * group + 1];
    assign row_z = rows_in[3 * group + 2];
    assign majority = (row_x & row_y) | (row_x & row_z) | (row_y & row_z);
    assign rows_out[2 * group] = row_x ^ row_y ^ row_z;
    assign rows_out[2 * group + 1] = {majority[29:0], majority[30]};
  end

  // Pass the leftover rows through
  for (genvar row = 3 * GROUPS; row < INPUT_ROWS; row++) begin : g_pass
    assign rows_out[row - GROUPS] = rows_in[row];
  end

endmodule
