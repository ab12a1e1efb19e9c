// Tile with a scan flop whose clock is tied off

module sumcheck_tile (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire b2;

 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(a0), .QN(a1));
 BUFx2_ASAP7_75t_R a_out (.A(a1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_SL b_1 (.CLK(1'b0), .D(rst_n), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(b1), .QN(b2));
 INVx1_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));
endmodule
