// Clock model of the operand link cover task

// Toggle the clock in every step. Read with read_verilog -formal, since read_slang has no
// global clock.
module clock_alternation (
  input clk
);

  reg clk_before;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

endmodule
