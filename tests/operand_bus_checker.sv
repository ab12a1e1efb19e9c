// Operand bus multicycle path assertion
//
// Bound into every bank controller by scripts/operand_bus_check.sh, which builds the bench with
// it. The operand bus constraint (constraints/sumcheck_array_func_multicycle.sdc) gives the path
// from array_control's bus_index to the tiles' operand inputs two core cycles. That holds only if a
// tile never takes a bus beat in the first cycle after bus_index changed: this asserts it at every
// beat that a tile takes from the bus.

module operand_bus_checker (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] bus_index,
  input logic       need_bus,
  input logic       opnd_in_valid,
  input logic       opnd_in_ready
);

  logic [1:0] bus_index_before;
  logic       seen_cycle = 1'b0;
  int         beats = 0;

  // bus_index in the cycle before
  always_ff @(posedge clk) begin
    bus_index_before <= bus_index;
    seen_cycle <= 1'b1;
  end

  // A beat taken from the bus saw the same bus_index in the cycle before
  always_ff @(posedge clk) begin
    if (rst_n && seen_cycle && opnd_in_valid && opnd_in_ready && need_bus) begin
      beats <= beats + 1;
      assert (bus_index == bus_index_before)
        else $error("operand bus: %m took a bus beat in the first cycle of bus_index %0d (was %0d)", bus_index, bus_index_before);
    end
  end

  final begin
    $display("operand bus: %m took %0d bus beats", beats);
  end

endmodule

bind bank_controller operand_bus_checker u_operand_bus_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .bus_index     (bus_index),
  .need_bus      (need_bus),
  .opnd_in_valid (opnd_in_valid),
  .opnd_in_ready (opnd_in_ready)
);
