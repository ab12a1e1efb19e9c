// Array stub linked against a tile of 24 scan chains

module sumcheck_array (clk, scan_in, scan_out);
 input clk;
 input [191:0] scan_in;
 output [191:0] scan_out;

 sumcheck_tile u_tile_0 (.clk(clk), .scan_in(scan_in[23:0]), .scan_out(scan_out[23:0]));
 sumcheck_tile u_tile_1 (.clk(clk), .scan_in(scan_in[47:24]), .scan_out(scan_out[47:24]));
 sumcheck_tile u_tile_2 (.clk(clk), .scan_in(scan_in[71:48]), .scan_out(scan_out[71:48]));
 sumcheck_tile u_tile_3 (.clk(clk), .scan_in(scan_in[95:72]), .scan_out(scan_out[95:72]));
 sumcheck_tile u_tile_4 (.clk(clk), .scan_in(scan_in[119:96]), .scan_out(scan_out[119:96]));
 sumcheck_tile u_tile_5 (.clk(clk), .scan_in(scan_in[143:120]), .scan_out(scan_out[143:120]));
 sumcheck_tile u_tile_6 (.clk(clk), .scan_in(scan_in[167:144]), .scan_out(scan_out[167:144]));
 sumcheck_tile u_tile_7 (.clk(clk), .scan_in(scan_in[191:168]), .scan_out(scan_out[191:168]));
endmodule
