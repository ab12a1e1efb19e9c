// Shared sizes and field helpers

package sumcheck_pkg;

  // Field
  localparam logic [30:0] P = 31'h7fff_ffff;

  // Multiplier pipeline depth
  localparam int MULTIPLY_LATENCY = 4;

  // Product lanes per tile
  localparam int TILE_LANES = 1;

  // Scan chains per level
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 27;
  localparam int ARRAY_SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Operand link kinds
  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;
  localparam logic KIND_FOLDED = 1'b0;
  localparam logic KIND_SUM = 1'b1;

  // Pass codes in a configuration beat
  localparam logic [1:0] PASS_SETUP = 2'd0;
  localparam logic [1:0] PASS_EVAL = 2'd1;
  localparam logic [1:0] PASS_FOLD = 2'd2;

  // Map a 32-bit slot to 0 ... p - 1
  function automatic logic [30:0] normalize(input logic [31:0] slot);
    normalize = (slot[30:0] == P) ? 31'd0 : slot[30:0];
  endfunction

  // Add two reduced values with an end-around carry
  function automatic logic [30:0] mod_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    logic [30:0] wrapped;
    sum = {1'b0, a} + {1'b0, b};
    wrapped = sum[30:0] + {30'd0, sum[31]};
    mod_add = (wrapped == P) ? 31'd0 : wrapped;
  endfunction

  // Negate a reduced value by complement
  function automatic logic [30:0] mod_neg(input logic [30:0] a);
    mod_neg = (a == 31'd0) ? 31'd0 : ~a;
  endfunction

endpackage
