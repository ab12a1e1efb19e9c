// AXI4-Stream unload sink

`timescale 1ns / 1ps

module axis_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  import sumcheck_tb_pkg::*;

  localparam realtime DRIVE = 0.1;

  beat_t data_queue[$];
  bit last_queue[$];
  int stall_percent = 0;
  int expected = 0;
  bit held = 0;
  bit quick = 0;
  int since_beat = 0;
  beat_t held_data;
  bit held_last;

  initial
    tready = 0;

  function automatic void flush();
    data_queue = {};
    last_queue = {};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 0;
      quick = 0;
      since_beat = 0;
      expected = 0;
    end else begin
      // check the valid side
      if (held && !(tvalid && tdata == held_data && tlast == held_last))
        report_error("m_axis beat changed or dropped before it was taken");
      if (tvalid && expected == 0)
        report_error("m_axis_tvalid high with no unload running");
      if (quick && tvalid)
        report_error("m_axis gave beats in consecutive cycles");
      // with tready held high, the beat after a taken one comes exactly two cycles later
      if (stall_percent == 0 && since_beat == 2 && expected > 0 && !tvalid)
        report_error("m_axis slower than one beat every other cycle with tready held high");

      if (tvalid && tready) begin
        data_queue.push_back(tdata);
        last_queue.push_back(tlast);
        if (expected > 0)
          expected--;
      end
      quick = tvalid && tready && !held;
      since_beat = (tvalid && tready) ? 1 : (since_beat > 0 ? since_beat + 1 : 0);
      held = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end

    #(DRIVE);
    tready = $urandom_range(99) >= stall_percent;
  end

endmodule
