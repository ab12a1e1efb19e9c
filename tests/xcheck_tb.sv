// Four-state control output check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer CHAINS = sumcheck_pkg::ARRAY_SCAN_CHAINS;

  reg          clk = 0;
  reg          hclk = 0;
  reg          rst_n = 0;
  reg          hresetn = 0;

  reg  [255:0] s_axis_tdata = 0;
  reg          s_axis_tvalid = 0;
  reg          s_axis_tlast = 0;
  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1;
  wire         m_axis_tlast;

  reg  [255:0] digest_in_data = 0;
  reg          digest_in_valid = 0;
  wire [255:0] digest_out_data;
  wire         digest_out_valid;

  reg          hsel = 0;
  reg  [7:0]   haddr = 0;
  reg  [1:0]   htrans = 0;
  reg          hwrite = 0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = 0;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  reg  [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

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
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .digest_in_data   (digest_in_data),
    .digest_in_valid  (digest_in_valid),
    .digest_out_data  (digest_out_data),
    .digest_out_valid (digest_out_valid),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Clocks
  always #0.4465 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // Control outputs of the array and of every tile
  wire [5:0] top_controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, digest_out_valid, hreadyout, hresp};
  wire [23:0] tile_controls = {
    dut.u_tile_0.opnd_in_ready, dut.u_tile_0.opnd_out_valid, dut.u_tile_0.opnd_out_kind,
    dut.u_tile_1.opnd_in_ready, dut.u_tile_1.opnd_out_valid, dut.u_tile_1.opnd_out_kind,
    dut.u_tile_2.opnd_in_ready, dut.u_tile_2.opnd_out_valid, dut.u_tile_2.opnd_out_kind,
    dut.u_tile_3.opnd_in_ready, dut.u_tile_3.opnd_out_valid, dut.u_tile_3.opnd_out_kind,
    dut.u_tile_4.opnd_in_ready, dut.u_tile_4.opnd_out_valid, dut.u_tile_4.opnd_out_kind,
    dut.u_tile_5.opnd_in_ready, dut.u_tile_5.opnd_out_valid, dut.u_tile_5.opnd_out_kind,
    dut.u_tile_6.opnd_in_ready, dut.u_tile_6.opnd_out_valid, dut.u_tile_6.opnd_out_kind,
    dut.u_tile_7.opnd_in_ready, dut.u_tile_7.opnd_out_valid, dut.u_tile_7.opnd_out_kind};

  // Sample on both edges of both clocks once the resets have ended
  reg checking = 0;
  integer failures = 0;
  integer unknown = 0;
  integer samples = 0;

  task sample;
    begin
      if (checking) begin
        samples = samples + 1;
        if (^top_controls === 1'bx || ^tile_controls === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 10)
            $display("xcheck: unknown control at %0.3f ns: top %b, tiles %b", $realtime, top_controls, tile_controls);
        end
      end
    end
  endtask

  always @(clk) sample;
  always @(hclk) sample;

  // AHB-Lite single transfers, driven 0.25 ns after the edge
  reg [31:0] read_data;
  reg        read_error;

  task ahb_transfer(input write, input [7:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #0.25;
      hsel = 1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      @(posedge hclk);
      while (!hreadyout)
        @(posedge hclk);
      #0.25;
      hsel = 0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (!hreadyout)
        @(posedge hclk);
      read_data = hrdata;
      read_error = hresp;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    begin
      ahb_transfer(1, address, data);
      if (read_error) begin
        $display("xcheck: ERROR response to a write of 0x%08h at 0x%02h", data, address);
        failures = failures + 1;
      end
    end
  endtask

  task wait_idle;
    integer polls;
    begin
      polls = 0;
      read_data = 32'h1;
      while (read_data[0] !== 1'b0 && polls < 2000) begin
        ahb_transfer(0, 8'h04, 0);
        polls = polls + 1;
      end
      if (read_data[0] !== 1'b0) begin
        $display("xcheck: STATUS still busy or unknown (%b) after %0d polls", read_data, polls);
        failures = failures + 1;
      end
    end
  endtask

  task command(input [2:0] code, input [8*6-1:0] name);
    begin
      $display("xcheck: %0s", name);
      write_register(8'h00, {29'd0, code});
      wait_idle;
      if (read_data[3] !== 1'b0) begin
        $display("xcheck: %0s ended with STATUS %b", name, read_data);
        failures = failures + 1;
      end
    end
  endtask

  // Load beats of two bank words, four words in all for two tiles
  integer beat;
  integer unloaded = 0;

  always @(posedge clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      unloaded = unloaded + 1;

  initial begin
    $display("xcheck: resets");
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.25 hresetn = 1;
    @(posedge clk);
    #0.2 rst_n = 1;
    checking = 1;
    repeat (10) @(posedge clk);

    // Configure a layer of n = 2, t = 1 on tiles 0 and 1
    $display("xcheck: configuration");
    write_register(8'h08, 32'h0000_0312);
    write_register(8'h0C, 32'h0001_0002);
    write_register(8'h40, 32'h0000_1234);
    write_register(8'h44, 32'h0765_4321);
    write_register(8'h48, 32'h0000_0005);

    // Stream the load while the command completes
    fork
      command(3'd1, "LOAD");
      begin
        for (beat = 0; beat < 2; beat = beat + 1) begin
          @(posedge clk);
          #0.2;
          s_axis_tvalid = 1;
          s_axis_tlast = beat == 1;
          s_axis_tdata = {8{beat[3:0] + 4'd1, 28'h0001_234}};
          @(posedge clk);
          while (s_axis_tready !== 1'b1)
            @(posedge clk);
          #0.2;
          s_axis_tvalid = 0;
          s_axis_tlast = 0;
        end
      end
    join

    command(3'd2, "EVAL");
    write_register(8'h10, 32'h0000_0777);
    command(3'd3, "FOLD");
    if (read_data[8] !== 1'b1 || read_data[15:12] !== 4'd2) begin
      $display("xcheck: STATUS %b after the fold, expected loaded and round 2", read_data);
      failures = failures + 1;
    end
    command(3'd4, "UNLOAD");
    if (unloaded != 1) begin
      $display("xcheck: %0d unload beats, expected 1", unloaded);
      failures = failures + 1;
    end

    repeat (20) @(posedge clk);
    $display("xcheck: %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("xcheck: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
