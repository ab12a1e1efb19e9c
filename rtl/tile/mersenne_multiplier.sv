// Mersenne field multiplier

module mersenne_multiplier (
  input  logic        clk,
  input  logic [30:0] operand_a,
  input  logic [30:0] operand_b,
  output logic [30:0] product
);

  logic [32:0]        multiplier_bits;
  logic [15:0][30:0]  booth_rows;
  logic [10:0][30:0]  level1;
  logic [7:0][30:0]   level2;
  logic [5:0][30:0]   level3;
  logic [5:0][30:0]   stage1_rows;
  logic [3:0][30:0]   level4;
  logic [2:0][30:0]   level5;
  logic [1:0][30:0]   level6;
  logic [1:0][30:0]   stage2_rows;
  logic [30:0]        row_sum;
  logic [30:0]        stage3_sum;

  // Recode the multiplier into sixteen radix-4 digits.
  // Each row is a rotated multiple of a, because 2^31 is 1 mod p, and a negative
  // multiple is its complement. No row needs sign extension or a correction bit.
  assign multiplier_bits = {1'b0, operand_b, 1'b0};

  for (genvar digit = 0; digit < 16; digit++) begin : g_booth
    logic [2:0]  triple;
    logic        single;
    logic        double;
    logic [30:0] magnitude;
    logic [30:0] multiple;

    assign triple = multiplier_bits[2 * digit +: 3];
    assign single = triple[1] ^ triple[0];
    assign double = (triple == 3'b011) || (triple == 3'b100);
    assign magnitude = ({31{single}} & operand_a) | ({31{double}} & {operand_a[29:0], operand_a[30]});
    assign multiple = triple[2] ? ~magnitude : magnitude;

    if (digit == 0) begin : g_first
      assign booth_rows[digit] = multiple;
    end else begin : g_rotate
      assign booth_rows[digit] = {multiple[30 - 2 * digit:0], multiple[30:31 - 2 * digit]};
    end
  end

  // Compress sixteen rows to six
  carry_save_level #(.INPUT_ROWS (16)) u_level1 (.rows_in (booth_rows), .rows_out (level1));
  carry_save_level #(.INPUT_ROWS (11)) u_level2 (.rows_in (level1), .rows_out (level2));
  carry_save_level #(.INPUT_ROWS (8)) u_level3 (.rows_in (level2), .rows_out (level3));

  always_ff @(posedge clk) begin
    stage1_rows <= level3;
  end

  // Compress six rows to two
  carry_save_level #(.INPUT_ROWS (6)) u_level4 (.rows_in (stage1_rows), .rows_out (level4));
  carry_save_level #(.INPUT_ROWS (4)) u_level5 (.rows_in (level4), .rows_out (level5));
  carry_save_level #(.INPUT_ROWS (3)) u_level6 (.rows_in (level5), .rows_out (level6));

  always_ff @(posedge clk) begin
    stage2_rows <= level6;
  end

  // Add the two rows with an end-around carry
  mersenne_adder u_row_adder (
    .addend_a (stage2_rows[0]),
    .addend_b (stage2_rows[1]),
    .sum      (row_sum)
  );

  always_ff @(posedge clk) begin
    stage3_sum <= row_sum;
  end

  // Map p to zero
  always_ff @(posedge clk) begin
    product <= (stage3_sum == sumcheck_pkg::P) ? 31'd0 : stage3_sum;
  end

endmodule
