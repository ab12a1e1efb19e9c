// Port lists of the two kit cells that the RTL instantiates, for the operand bus proof only
// (formal/operand_bus.sby): the SRAM macro fakeram_256x128 under bank_ram
// (platforms/asap7/verilog/fakeram_256x128.v) and the clock gate ICGx1_ASAP7_75t_R under the
// tile's clock_gate. The proof reads both as black boxes and cuts their outputs to free values in
// every cycle, so it needs their ports and nothing else. The clock gate sits inside the tiles,
// which are cut whole, so it is only here for the reader to find a module of that name.

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule
