// Stream ports during core reset

`timescale 1ns / 1ps

module reset_port_checker (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tready,
  input logic m_axis_tvalid
);

  import sumcheck_tb_pkg::*;

  // Allow the two synchronizer stages and the synchronous reset itself before checking
  localparam int SETTLE = 4;

  int low_run = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (!rst_n)
      low_run++;
    if (low_run >= SETTLE) begin
      checked++;
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready high during core reset");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid high during core reset");
    end
    if (rst_n)
      low_run = 0;
  end

endmodule
