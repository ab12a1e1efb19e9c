// Two-entry skid buffer

module skid_buffer #(
  parameter int KIND_WIDTH = 1,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  in_open,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [KIND_WIDTH-1:0] in_kind,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [KIND_WIDTH-1:0] out_kind,
  output logic [DATA_WIDTH-1:0] out_data
);

  logic                  main_valid;
  logic [KIND_WIDTH-1:0] main_kind;
  logic [DATA_WIDTH-1:0] main_data;
  logic                  spare_valid;
  logic [KIND_WIDTH-1:0] spare_kind;
  logic [DATA_WIDTH-1:0] spare_data;
  logic                  take;
  logic                  main_free;

  // Take beats only while in_open is high, so that no beat moves in a cycle whose edge the reset
  // clears. The reset empties the spare entry, so the entry alone would show ready during it.
  assign in_ready = in_open && !spare_valid;
  assign take = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;

  // Move beats between the entries.
  // The kind is reset with the valid bits so that it is never unknown at a port.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      main_kind <= '0;
    end else if (main_free) begin
      main_valid <= spare_valid || take;
      spare_valid <= 1'b0;
      if (spare_valid) begin
        main_kind <= spare_kind;
      end else if (take) begin
        main_kind <= in_kind;
      end
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // Move the data
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        main_data <= spare_data;
      end else if (take) begin
        main_data <= in_data;
      end
    end
    if (!main_free && take) begin
      spare_kind <= in_kind;
      spare_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_kind = main_kind;
  assign out_data = main_data;

endmodule
