// AXI4-Stream load source

`timescale 1ns / 1ps

module axis_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  import sumcheck_tb_pkg::*;

  localparam realtime DRIVE = 0.1;

  beat_t data_queue[$];
  bit last_queue[$];
  int gap_percent = 0;
  bit load_running = 0;
  bit single_tile = 0;
  int accepted = 0;
  int stalls = 0;
  bit accepted_before = 0;

  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
  end

  function automatic void push(beat_t data, bit last);
    data_queue.push_back(data);
    last_queue.push_back(last);
  endfunction

  function automatic void flush();
    data_queue = {};
    last_queue = {};
  endfunction

  function automatic int pending();
    return data_queue.size();
  endfunction

  function automatic beat_t garbage();
    beat_t value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = $urandom();
    return value;
  endfunction

  always @(posedge clk) begin
    bit accept;
    accept = tvalid && tready;

    // check the ready side
    if (rst_n && tready && !load_running)
      report_error("s_axis_tready high with no load running");
    if (single_tile && accept && accepted_before)
      report_error("s_axis took beats in consecutive cycles with one active tile");
    if (tvalid && !tready && accepted > 0 && load_running)
      stalls++;
    accepted_before = accept;

    if (accept) begin
      void'(data_queue.pop_front());
      void'(last_queue.pop_front());
      accepted++;
    end

    // present the next beat, holding the current one until taken
    #(DRIVE);
    if (!rst_n) begin
      flush();
      tvalid = 0;
      load_running = 0;
    end else if (!tvalid || accept) begin
      if (data_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        tvalid = 1;
        tdata = data_queue[0];
        tlast = last_queue[0];
      end else begin
        tvalid = 0;
        tdata = garbage();
        tlast = 1'($urandom());
      end
    end
  end

endmodule
