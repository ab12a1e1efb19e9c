// Command latency bench of the sumcheck array
//
// Checks at the array's ports the command latency that the Interface gives (Commands): with the
// array idle, a LOAD first holds s_axis_tready high, and an UNLOAD of two or more words
// m_axis_tvalid, at a fixed clk edge counted from the hclk edge that ends the COMMAND write's wait
// state. Every UNLOAD here moves four words; a single-word UNLOAD, valid one edge earlier, is not
// written. The commands are written at many phases of hclk against clk, and each one is checked.

`timescale 1ns / 1ps

module command_latency_tb;

  import sumcheck_tb_pkg::*;

  // clk edges from the end of the COMMAND write's wait state (Interface, Commands)
  localparam int LOAD_READY_EDGE = 9;
  localparam int UNLOAD_VALID_EDGE = 14;  // two or more words
  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime HCLK_PHASE = 0.577;

  // LOADs and UNLOADs written, each pair at another phase
  int commands = 24;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  real clk_period = 0.893;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  wire [255:0] s_axis_tdata;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 0;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         hsel;
  wire [7:0]   haddr;
  wire [1:0]   htrans;
  wire         hwrite;
  wire [2:0]   hsize;
  wire [31:0]  hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  assign s_axis_tdata = {8{32'h0000_0005}};

  sumcheck_array dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tlast     (m_axis_tlast),
    .digest_in_data   ('0),
    .digest_in_valid  (1'b0),
    .digest_out_data  (),
    .digest_out_valid (),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  ahb_manager u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // The hclk edge that ends a COMMAND write's wait state: the first edge of its data phase, at
  // which hready is low and hresp is OKAY
  bit command_data_phase = 0;
  realtime wait_end = 0;
  int wait_ends = 0;

  always @(posedge hclk) begin
    if (command_data_phase && !hready && !hresp) begin
      wait_end = $realtime;
      wait_ends++;
    end
    if (hready)
      command_data_phase = hsel && htrans[1] && hwrite && haddr[7:2] == 6'd0;
  end

  // clk edges after the last wait state's end, and the edge at which each port was first high
  int edges_after = 0;
  int ready_edge = 0;
  int valid_edge = 0;
  int watched = -1;
  realtime lead;
  realtime lead_min = 1.0e9;
  realtime lead_max = 0;

  always @(posedge clk) begin
    if (wait_ends != watched) begin
      if ($realtime > wait_end) begin
        watched = wait_ends;
        lead = $realtime - wait_end;
        lead_min = lead < lead_min ? lead : lead_min;
        lead_max = lead > lead_max ? lead : lead_max;
        edges_after = 0;
        ready_edge = 0;
        valid_edge = 0;
      end
    end
    edges_after++;
    if (s_axis_tready && ready_edge == 0)
      ready_edge = edges_after;
    if (m_axis_tvalid && valid_edge == 0)
      valid_edge = edges_after;
  end

  // Load source: one beat a cycle while the load runs, tlast on the last
  int beats_left = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready)
      beats_left--;
    #0.1;
    s_axis_tvalid = beats_left > 0;
    s_axis_tlast = beats_left == 1;
  end

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit error;
    u_ahb.write(address, data, error);
    if (error)
      report_error($sformatf("write of 0x%08h to 0x%02h got ERROR", data, address));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      u_ahb.read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 500);
    if (status[0])
      report_error($sformatf("%s: STATUS.busy still set after %0d polls", what, polls));
    if (status[3])
      report_error($sformatf("%s: STATUS.sequence_error set", what));
  endtask

  // Write a command with the array idle. For a LOAD or an UNLOAD, check the clk edge at which its
  // stream port was first high.
  task automatic run_command(int code, int beats, int gap, inout int checked);
    int expected;
    int seen;
    string what;
    repeat (gap) @(posedge hclk);
    beats_left = beats;
    write_register(ADDR_COMMAND, 32'(code));
    wait_idle(command_name(code));
    if (beats_left != 0)
      report_error($sformatf("%s: %0d load beats were not taken", command_name(code), beats_left));
    if (code != CMD_LOAD && code != CMD_UNLOAD)
      return;
    expected = code == CMD_LOAD ? LOAD_READY_EDGE : UNLOAD_VALID_EDGE;
    seen = code == CMD_LOAD ? ready_edge : valid_edge;
    what = code == CMD_LOAD ? "s_axis_tready" : "m_axis_tvalid";
    checked++;
    if (watched != wait_ends)
      report_error($sformatf("%s: no clk edge followed the end of the write's wait state", command_name(code)));
    else if (seen != expected)
      report_error($sformatf("%s: %s was first high at clk edge %0d after the end of the COMMAND write's wait state, not %0d",
                             command_name(code), what, seen, expected));
    else
      $display("[%t] %s: %s was first high at clk edge %0d; the first clk edge came %.3f ns after the wait state's end",
               $realtime, command_name(code), what, seen, lead);
  endtask

  initial begin
    int checked = 0;
    int written = 0;
    void'($value$plusargs("commands=%d", commands));
    repeat (20) @(posedge hclk);
    rst_n = 1;
    hresetn = 1;
    repeat (20) @(posedge hclk);
    // n = 2 on two tiles with t = 1, two words per tile, loaded as two beats and unloaded as two
    write_register(ADDR_SIZE, {16'd0, 8'b0000_0011, 2'b00, 2'd1, 4'd2});
    write_register(ADDR_RANGE, {7'd0, 9'd2, 7'd0, 9'd2});
    // The gaps move the hclk edge of each write against clk. Every other UNLOAD follows an EVAL
    // and a FOLD, while the tiles build the next round's tables.
    for (int k = 0; k < commands; k++) begin
      run_command(CMD_LOAD, 2, k % 7, checked);
      written++;
      if (k % 2 == 1) begin
        run_command(CMD_EVAL, 0, k % 3, checked);
        run_command(CMD_FOLD, 0, 0, checked);
        written += 2;
      end
      run_command(CMD_UNLOAD, 0, (k * 3) % 5, checked);
      written++;
    end
    $display("command latency: %0d commands, first clk edge %.3f to %.3f ns after the wait state's end",
             checked, lead_min, lead_max);
    if (wait_ends != written)
      report_error($sformatf("%0d COMMAND wait states seen for %0d commands", wait_ends, written));
    if (checked != 2 * commands)
      report_error($sformatf("%0d of %0d latencies checked", checked, 2 * commands));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(40us);
    report_error("watchdog expired");
    $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  end

endmodule
