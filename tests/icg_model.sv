// Behavioural model of the kit's integrated clock gate, for the project's own simulations
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
