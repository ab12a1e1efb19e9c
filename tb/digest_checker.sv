// Digest feedthrough driver and checker

`timescale 1ns / 1ps

module digest_checker (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] in_data,
  output logic         in_valid,
  input  logic [255:0] out_data,
  input  logic         out_valid
);

  import sumcheck_tb_pkg::*;

  localparam realtime DRIVE = 0.1;
  localparam int LATENCY = 10;

  // Valid is held low through the reset and its drain, and is checked exactly after that
  localparam int DRAIN_LOW = 11;
  localparam int DRAIN_EXACT = 15;

  // 0 random data and valid, 1 every bit toggling every cycle
  int mode = 0;
  int valid_percent = 50;
  beat_t data_history[LATENCY + 1];
  bit valid_history[LATENCY + 1];
  int samples = 0;
  int low_run = 0;
  int since_release = 1000;
  int compared = 0;

  initial begin
    in_data = '0;
    in_valid = 0;
    foreach (data_history[k]) begin
      data_history[k] = '0;
      valid_history[k] = 0;
    end
  end

  always @(posedge clk) begin
    // shift the inputs seen at this edge
    for (int k = LATENCY; k > 0; k--) begin
      data_history[k] = data_history[k - 1];
      valid_history[k] = valid_history[k - 1];
    end
    data_history[0] = in_data;
    valid_history[0] = in_valid;
    samples++;

    // track the core reset
    if (!rst_n) begin
      low_run++;
      since_release = 0;
    end else begin
      if (low_run > 0)
        since_release = 0;
      low_run = 0;
      if (since_release < 1000)
        since_release++;
    end

    // compare with the inputs of ten edges before
    if (samples > LATENCY) begin
      compared++;
      if (out_data !== data_history[LATENCY])
        report_error("digest_out_data is not digest_in_data of ten cycles before");
      if (!rst_n) begin
        if (low_run >= 4 && out_valid !== 1'b0)
          report_error("digest_out_valid high during core reset");
      end else if (since_release <= DRAIN_LOW) begin
        if (out_valid !== 1'b0)
          report_error("digest_out_valid high within ten cycles of a core reset");
      end else if (since_release >= DRAIN_EXACT) begin
        if (out_valid !== valid_history[LATENCY])
          report_error("digest_out_valid is not digest_in_valid of ten cycles before");
      end
    end

    #(DRIVE);
    if (mode == 1) begin
      in_data = ~in_data;
      in_valid = ~in_valid;
    end else begin
      for (int k = 0; k < 8; k++)
        in_data[32 * k +: 32] = $urandom();
      in_valid = $urandom_range(99) < valid_percent;
    end
  end

endmodule
