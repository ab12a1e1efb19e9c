// Digest port register

module digest_port_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] data_in,
  input  logic         valid_in,
  output logic [255:0] data_out,
  output logic         valid_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
