// Tile stub with 21 scan chains

module sumcheck_tile (clk, scan_in, scan_out);
 input clk;
 input [20:0] scan_in;
 output [20:0] scan_out;

 assign scan_out = scan_in;
endmodule
