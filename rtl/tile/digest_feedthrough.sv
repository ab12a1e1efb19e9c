// Digest feedthrough register

module digest_feedthrough (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [255:0] digest_in_data,
  input  logic         digest_in_valid,
  output logic [255:0] digest_out_data,
  output logic         digest_out_valid
);

  // Register the data without reset
  always_ff @(posedge clk) begin
    digest_out_data <= digest_in_data;
  end

  // Register the valid with reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      digest_out_valid <= 1'b0;
    end else begin
      digest_out_valid <= digest_in_valid;
    end
  end

endmodule
