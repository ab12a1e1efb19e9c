// Digest feedthrough driver and checker

`timescale 1ns / 1ps

module digest_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  output logic [255:0] in_data,
  output logic         in_valid,
  input  logic [255:0] out_data,
  input  logic         out_valid
);

  import sumcheck_tb_pkg::*;

  localparam realtime DRIVE = 0.1;
  localparam int LATENCY = 10;
  localparam int TILE_STAGES = 8;
  localparam int HISTORY = 16;

  // Reset delays in clk edges, from the pin to the port registers and to the tile registers
  localparam int PORT_DELAY = 2;
  localparam int TILE_DELAY = 3;

  // 0 random data and valid, 1 every bit toggling every cycle
  int mode = 0;
  int valid_percent = 50;
  beat_t data_history[LATENCY];
  bit valid_history[HISTORY];
  bit port_reset[HISTORY];
  bit tile_reset[HISTORY];
  bit pin_history[HISTORY];
  int samples = 0;
  int compared = 0;
  int reset_cycles = 0;

  initial begin
    in_data = '0;
    in_valid = 0;
    foreach (data_history[k])
      data_history[k] = '0;
    for (int k = 0; k < HISTORY; k++) begin
      valid_history[k] = 0;
      port_reset[k] = 1;
      tile_reset[k] = 1;
      pin_history[k] = 0;
    end
  end

  // Valid that leaves the output register: each of the ten registers must have been out of reset
  // when it took the beat, the tiles one edge behind the ports because of their own reset register
  function automatic bit expected_valid();
    bit valid;
    valid = valid_history[LATENCY - 1] && !port_reset[LATENCY - 1] && !port_reset[0];
    for (int stage = 1; stage <= TILE_STAGES; stage++)
      valid &= !tile_reset[LATENCY - 1 - stage];
    return valid;
  endfunction

  always @(posedge clk) begin
    // compare what the last edge registered
    if (samples > HISTORY) begin
      compared++;
      if (out_data !== data_history[LATENCY - 1])
        report_error("digest_out_data is not digest_in_data of ten cycles before");
      if (out_valid !== expected_valid())
        report_error($sformatf("digest_out_valid is %b, expected %b (%0d cycles after the last core reset edge)",
                               out_valid, expected_valid(), reset_cycles));
    end

    // shift the inputs and the reset seen at this edge
    for (int k = LATENCY - 1; k > 0; k--)
      data_history[k] = data_history[k - 1];
    data_history[0] = in_data;
    for (int k = HISTORY - 1; k > 0; k--) begin
      valid_history[k] = valid_history[k - 1];
      port_reset[k] = port_reset[k - 1];
      tile_reset[k] = tile_reset[k - 1];
      pin_history[k] = pin_history[k - 1];
    end
    valid_history[0] = in_valid;
    pin_history[0] = rst_n;

    // apply the synchronizer and the tile reset register, both bypassed in scan mode
    port_reset[0] = scan_mode ? !rst_n : !pin_history[PORT_DELAY];
    tile_reset[0] = scan_mode ? !rst_n : !pin_history[TILE_DELAY];
    reset_cycles = (port_reset[0] || tile_reset[0]) ? 0 : reset_cycles + 1;
    samples++;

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
