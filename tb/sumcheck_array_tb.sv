// Sumcheck array testbench

`timescale 1ns / 1ps

module sumcheck_array_tb;

  import sumcheck_tb_pkg::*;

  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime HCLK_PHASE = 0.314;
  localparam int CORE_RESET_MIN_CLK = 16;
  localparam int CORE_RESET_MIN_HCLK = 8;
  localparam int BUS_RESET_MIN_HCLK = 4;
  localparam int CROSSING_CYCLES = 3;
  localparam int WINDOW_MARGIN = 40;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_mode = 0;
  real clk_period = 0.893;
  longint clk_cycles = 0;

  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0) / 1000.0;
    low = clk_period - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    clk_cycles++;

  // Design and bench components
  wire [255:0] s_axis_tdata;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire         s_axis_tlast;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tready;
  wire         m_axis_tlast;
  wire [255:0] digest_in_data;
  wire         digest_in_valid;
  wire [255:0] digest_out_data;
  wire         digest_out_valid;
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
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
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

  ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .hwrite    (hwrite),
    .htrans    (htrans),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  axis_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  axis_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  digest_checker u_digest (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .in_data   (digest_in_data),
    .in_valid  (digest_in_valid),
    .out_data  (digest_out_data),
    .out_valid (digest_out_valid)
  );

  reset_port_checker u_reset_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid)
  );

  // Register image and models
  logic [31:0] mirror_size = '0;
  logic [31:0] mirror_range = '0;
  logic [31:0] mirror_challenge = '0;
  logic [31:0] mirror_point[POINTS];
  logic [31:0] status_image = '0;

  array_model model = new();
  host_model host = new();
  bit host_active = 0;
  int host_offset = 0;
  field_t last_q[3];
  bit last_q_known = 0;
  logic [31:0] q_image[3] = '{default: '0};
  bit tlast_image = 0;

  // Last command
  realtime command_time;
  longint command_cycle;
  int last_pass_cycles;
  int last_elapsed;
  word_t load_words_queue[$];
  bit load_tlast_error = 0;
  word_t unloaded_words[$];
  bit pending_sequence_error = 0;
  logic [31:0] golden[0:4095];

  // Layer tables for the multilinear check
  field_t layer_a[$];
  field_t layer_b[$];

  string test_name = "random";
  int seed = 1;

  // Record every STATUS read on the bus
  logic [31:0] status_seen = '0;
  bit monitor_phase = 0;
  logic [7:0] monitor_address = '0;
  bit monitor_write = 0;

  always @(posedge hclk) begin
    if (!hresetn)
      monitor_phase = 0;
    else begin
      if (monitor_phase && hreadyout && !hresp && !monitor_write && monitor_address == ADDR_STATUS)
        status_seen = hrdata;
      if (hready) begin
        monitor_phase = hsel && htrans[1];
        monitor_address = haddr;
        monitor_write = hwrite;
      end
    end
  end

  // Run control

  task automatic finish_run();
    $display("checks: %0d AHB responses (%0d ERROR), %0d digest cycles, %0d core reset cycles in %0d clk cycles",
             u_ahb_checker.responses, u_ahb_checker.errors_seen, u_digest.compared, u_reset_ports.checked, clk_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  always @(posedge clk)
    if (error_count >= 10)
      finish_run();

  // Watchdog, in clk cycles
  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    limit = (test_name == "virus") ? 20000 : 120000;
    #(1.0);
    repeat (limit) @(posedge clk);
    report_error($sformatf("watchdog expired after %0d clk cycles", limit));
    finish_run();
  end

  // Register access

  function automatic logic [31:0] register_mask(logic [7:0] address);
    if (address == ADDR_SIZE)
      return 32'h0000_FF3F;
    if (address == ADDR_RANGE)
      return 32'h01FF_01FF;
    if (address == ADDR_CHALLENGE || (address >= ADDR_POINT0 && address < ADDR_POINT0 + 8'(4 * POINTS)))
      return 32'h7FFF_FFFF;
    return '0;
  endfunction

  function automatic void mirror_write(logic [7:0] address, logic [31:0] data);
    data &= register_mask(address);
    if (address == ADDR_SIZE)
      mirror_size = data;
    else if (address == ADDR_RANGE)
      mirror_range = data;
    else if (address == ADDR_CHALLENGE)
      mirror_challenge = data;
    else if (address >= ADDR_POINT0 && address < ADDR_POINT0 + 8'(4 * POINTS))
      mirror_point[(address - ADDR_POINT0) / 4] = data;
  endfunction

  function automatic void mirror_clear();
    mirror_size = '0;
    mirror_range = '0;
    mirror_challenge = '0;
    foreach (mirror_point[k])
      mirror_point[k] = '0;
    status_image = '0;
    status_seen = '0;
    q_image = '{default: '0};
    tlast_image = 0;
  endfunction

  task automatic write_register_body(logic [7:0] address, logic [31:0] data);
    bit error;
    u_ahb.write(address, data, error);
    if (error)
      report_error($sformatf("write of 0x%08h to 0x%02h got ERROR", data, address));
    else
      mirror_write(address, data);
  endtask

  task automatic write_refused_body(logic [7:0] address, logic [31:0] data, string reason);
    bit error;
    u_ahb.write(address, data, error);
    if (!error) begin
      report_error($sformatf("write to 0x%02h %s got OKAY", address, reason));
      mirror_write(address, data);
    end
  endtask

  task automatic check_register_body(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    u_ahb.read(address, data);
    if (data !== expected)
      report_error($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Register steps
  // Tasks are inlined into every caller by the simulator, so the frequent steps run in server
  // processes and the callers only hand over their arguments. This keeps the generated code small.
  localparam int STEP_WRITE = 0;
  localparam int STEP_REFUSED = 1;
  localparam int STEP_READ = 2;
  localparam int STEP_CHECK = 3;
  localparam int STEP_ISSUE = 4;
  localparam int STEP_WAIT_IDLE = 5;

  int step_kind;
  logic [7:0] step_address;
  logic [31:0] step_data;
  string step_text;
  logic [31:0] step_result;
  bit step_pending = 0;

  initial
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_WRITE: write_register_body(step_address, step_data);
        STEP_REFUSED: write_refused_body(step_address, step_data, step_text);
        STEP_READ: u_ahb.read(step_address, step_result);
        STEP_CHECK: check_register_body(step_address, step_data, step_text);
        STEP_ISSUE: issue_body(int'(step_data));
        default: wait_idle_body(step_result, step_text);
      endcase
      step_pending = 0;
    end

  task automatic step(int kind, logic [7:0] address, logic [31:0] data, string text);
    step_kind = kind;
    step_address = address;
    step_data = data;
    step_text = text;
    step_pending = 1;
    wait (!step_pending);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    step(STEP_WRITE, address, data, "");
  endtask

  task automatic write_refused(logic [7:0] address, logic [31:0] data, string reason);
    step(STEP_REFUSED, address, data, reason);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    step(STEP_READ, address, '0, "");
    data = step_result;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what);
    step(STEP_CHECK, address, expected, what);
  endtask

  task automatic issue(int code);
    step(STEP_ISSUE, '0, 32'(code), "");
  endtask

  task automatic wait_idle(output logic [31:0] status, input string what);
    step(STEP_WAIT_IDLE, '0, '0, what);
    status = step_result;
  endtask

  task automatic check_mirror_body(string what);
    check_register(ADDR_SIZE, mirror_size, what);
    check_register(ADDR_RANGE, mirror_range, what);
    check_register(ADDR_CHALLENGE, mirror_challenge, what);
    for (int k = 0; k < POINTS; k++)
      check_register(ADDR_POINT0 + 8'(4 * k), mirror_point[k], what);
  endtask

  function automatic int size_n();
    return int'(mirror_size[3:0]);
  endfunction

  function automatic int size_t();
    return int'(mirror_size[5:4]);
  endfunction

  function automatic logic [7:0] size_mask();
    return mirror_size[15:8];
  endfunction

  function automatic int load_count();
    return int'(mirror_range[8:0]);
  endfunction

  function automatic int unload_count();
    return int'(mirror_range[24:16]);
  endfunction

  function automatic void point_values(output field_t point[POINTS]);
    foreach (point[k])
      point[k] = field_reduce(mirror_point[k]);
  endfunction

  task automatic configure(int n, int t, logic [7:0] mask, int load_words, int unload_words);
    write_register(ADDR_SIZE, {16'b0, mask, 2'b0, 2'(t), 4'(n)});
    write_register(ADDR_RANGE, {7'b0, 9'(unload_words), 7'b0, 9'(load_words)});
  endtask

  task automatic set_unload(int unload_words);
    write_register(ADDR_RANGE, {7'b0, 9'(unload_words), mirror_range[15:0]});
  endtask

  task automatic write_point(bit edges);
    for (int k = 0; k < POINTS; k++)
      write_register(ADDR_POINT0 + 8'(4 * k), slot_random(edges));
  endtask

  // Stream data

  // Pack words two a beat; tlast_mode 0 marks the last beat, 1 also an early beat, 2 no beat
  task automatic queue_load(word_t words[$], int tlast_mode);
    int beats;
    int early;
    beats = (words.size() + 1) / 2;
    early = (beats > 1) ? $urandom_range(beats - 2) : -1;
    load_words_queue = words;
    load_tlast_error = tlast_mode == 1 && early >= 0 || tlast_mode == 2;
    for (int k = 0; k < beats; k++) begin
      beat_t data;
      bit last;
      data = {u_source.garbage()};
      data[127:0] = words[2 * k];
      if (2 * k + 1 < words.size())
        data[255:128] = words[2 * k + 1];
      last = (k == beats - 1) && tlast_mode != 2 || tlast_mode == 1 && k == early;
      u_source.push(data, last);
    end
  endtask

  // Random tables in load order, recording the layer for the multilinear check
  function automatic void make_tables(int n, logic [7:0] mask, bit edges, output word_t words[$]);
    int count;
    word_t tile_words[TILES][$];
    count = active_count(mask);
    words = {};
    layer_a = {};
    layer_b = {};
    for (int rank = 0; rank < count; rank++) begin
      for (int address = 0; address < (1 << (n - 1)); address++) begin
        word_t word;
        word = word_random(edges);
        tile_words[rank].push_back(word);
        for (int half = 0; half < 2; half++) begin
          layer_a.push_back(word_slot(word, 2 * half));
          layer_b.push_back(word_slot(word, 2 * half + 1));
        end
      end
    end
    for (int address = 0; address < (1 << (n - 1)); address++)
      for (int rank = 0; rank < count; rank++)
        words.push_back(tile_words[rank][address]);
  endfunction

  // Commands

  // Every command checks SIZE and both counts of RANGE before anything else
  function automatic bit predict_sequence_error(int code);
    bit size_ok;
    bit range_ok;
    size_ok = array_model::size_valid(size_n(), size_t(), size_mask());
    range_ok = load_count() inside {[1:BANK_WORDS]} && unload_count() inside {[1:BANK_WORDS]};
    if (!size_ok || !range_ok)
      return 1;
    case (code)
      CMD_LOAD: return 0;
      CMD_EVAL, CMD_FOLD: return !model.loaded || model.round_index > size_n();
      default: return !model.loaded;
    endcase
  endfunction

  // STATUS fields that a command completion updates together
  localparam logic [31:0] STATUS_RESULTS = 32'h0000_F118;

  logic [31:0] status_before;
  logic [31:0] status_polls[$];

  // Write COMMAND with a STATUS read in the next transfer, which must show busy
  task automatic issue_body(int code);
    bit error;
    logic [31:0] status;
    command_cycle = clk_cycles;
    status_before = status_seen;

    u_ahb.write_read(ADDR_COMMAND, 32'(code), ADDR_STATUS, error, status, command_time);
    if (error)
      report_error($sformatf("%s command write got ERROR", command_name(code)));
    if (!status[STATUS_BUSY])
      report_error($sformatf("STATUS read right after the %s write is 0x%08h, not busy", command_name(code), status));
    status_polls = {status};
  endtask

  // Poll until idle. While busy, the result fields must show either all old or all new values.
  task automatic wait_idle_body(output logic [31:0] status, input string what);
    realtime start;
    bit updated;
    start = $realtime;
    forever begin
      u_ahb.read(ADDR_STATUS, status);
      if (!status[STATUS_BUSY] && !status[STATUS_CORE_RESET])
        break;
      status_polls.push_back(status);
      if ($realtime - start > 20000.0) begin
        report_error($sformatf("%s: STATUS stays 0x%08h", what, status));
        finish_run();
      end
    end
    last_elapsed = int'(clk_cycles - command_cycle) + 2;

    // check the polls while busy
    updated = 0;
    foreach (status_polls[k]) begin
      logic [31:0] fields;
      fields = status_polls[k] & STATUS_RESULTS;
      if (fields == (status & STATUS_RESULTS))
        updated = 1;
      else if (updated || fields != (status_before & STATUS_RESULTS))
        report_error($sformatf("%s: STATUS 0x%08h while busy, between 0x%08h before and 0x%08h after",
                               what, status_polls[k], status_before, status));
    end
  endtask

  function automatic logic [31:0] expected_status(bit sequence_error, bit tlast_error);
    logic [31:0] status;
    status = '0;
    status[STATUS_SEQUENCE_ERROR] = sequence_error;
    status[STATUS_TLAST_ERROR] = tlast_error;
    status[STATUS_LOADED] = model.loaded;
    status[15:12] = 4'(model.round_index);
    return status;
  endfunction

  task automatic check_status(logic [31:0] status, logic [31:0] expected, logic [31:0] compare, string what);
    if ((status & compare) !== (expected & compare))
      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h in bits 0x%08h", what, status, expected, compare));
  endtask

  task automatic check_round_sums(string what);
    logic [31:0] q_read[3];
    field_t q[3];
    read_register(ADDR_Q0, q_read[0]);
    read_register(ADDR_Q1, q_read[1]);
    read_register(ADDR_Q2, q_read[2]);
    q_image = q_read;
    last_q_known = model.evaluate(q);
    for (int s = 0; s < 3; s++) begin
      if (q_read[s][31])
        report_error($sformatf("%s: Q%0d bit 31 is set", what, s));
      if (last_q_known && q_read[s] !== {1'b0, q[s]})
        report_error($sformatf("%s round %0d: Q%0d is 0x%08h, expected 0x%08h", what, model.round_index, s, q_read[s], q[s]));
      last_q[s] = q_read[s][30:0];
    end
  endtask

  // Q0 to Q2 keep the sums of the last EVAL that completed without sequence_error.
  // After a mismatch the bench takes the value read, so that one event is reported once.
  task automatic check_q_image(string what);
    logic [31:0] data;
    for (int s = 0; s < 3; s++) begin
      read_register(ADDR_Q0 + 8'(4 * s), data);
      if (data !== q_image[s])
        report_error($sformatf("%s: Q%0d reads 0x%08h, expected 0x%08h kept", what, s, data, q_image[s]));
      q_image[s] = data;
    end
  endtask

  // Compare unloaded beats with the model, word by word where the model knows the word
  task automatic check_unload(int count, string what);
    word_t words[$];
    bit words_known[$];
    int beats;
    realtime start;
    model.unload(count, words, words_known);
    beats = (words.size() + 1) / 2;
    start = $realtime;
    while (u_sink.data_queue.size() < beats) begin
      @(posedge clk);
      if ($realtime - start > 10000.0) begin
        report_error($sformatf("%s: %0d of %0d unload beats arrived", what, u_sink.data_queue.size(), beats));
        return;
      end
    end
    repeat (4) @(posedge clk);
    if (u_sink.data_queue.size() != beats)
      report_error($sformatf("%s: %0d unload beats, expected %0d", what, u_sink.data_queue.size(), beats));
    unloaded_words = {};
    for (int k = 0; k < beats && k < u_sink.data_queue.size(); k++) begin
      beat_t data;
      data = u_sink.data_queue[k];
      if (u_sink.last_queue[k] != (k == beats - 1))
        report_error($sformatf("%s: m_axis_tlast is %0b on beat %0d of %0d", what, u_sink.last_queue[k], k, beats));
      for (int slot = 0; slot < 8; slot++)
        if (data[32 * slot + 31] || data[32 * slot +: 31] == FIELD_P)
          report_error($sformatf("%s: beat %0d slot %0d is 0x%08h, not reduced", what, k, slot, data[32 * slot +: 32]));
      for (int half = 0; half < 2; half++) begin
        int index;
        word_t got;
        word_t expected;
        index = 2 * k + half;
        got = data[128 * half +: 128];
        if (index >= words.size()) begin
          if (got !== '0)
            report_error($sformatf("%s: unused upper half of the last beat is %h", what, got));
          continue;
        end
        unloaded_words.push_back(got);
        expected = {1'b0, word_slot(words[index], 3), 1'b0, word_slot(words[index], 2),
                    1'b0, word_slot(words[index], 1), 1'b0, word_slot(words[index], 0)};
        if (words_known[index] && got !== expected)
          report_error($sformatf("%s: unload word %0d is %h, expected %h", what, index, got, expected));
      end
    end
    u_sink.flush();
  endtask

  task automatic command_start_body(int code);
    pending_sequence_error = predict_sequence_error(code);
    if (code == CMD_LOAD && !pending_sequence_error)
      u_source.load_running = 1;
    if (code == CMD_UNLOAD && !pending_sequence_error)
      u_sink.expected = (unload_count() * active_count(size_mask()) + 1) / 2;
    issue(code);
  endtask

  // Wait for the command and check its results against the model
  task automatic command_end_body(int code);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] compare;
    field_t point[POINTS];
    string what;

    what = command_name(code);
    wait_idle(status, what);

    // apply the command to the model
    if (!pending_sequence_error) begin
      case (code)
        CMD_LOAD: begin
          point_values(point);
          model.load(size_n(), size_t(), size_mask(), load_count(), point, load_words_queue);
          host_active = 0;
        end
        CMD_FOLD: model.fold(field_reduce(mirror_challenge));
        default: ;
      endcase
    end

    // check the status, where only a LOAD updates tlast_error
    if (code == CMD_LOAD && !pending_sequence_error)
      tlast_image = load_tlast_error;
    compare = 32'h0000_F11F;
    check_status(status, expected_status(pending_sequence_error, tlast_image), compare, $sformatf("%s completion", what));
    status_image = status;

    // check the pass length
    read_register(ADDR_PASS_CYCLES, data);
    last_pass_cycles = int'(data);
    if (data[31:16] != 0 || int'(data[15:0]) > last_elapsed)
      report_error($sformatf("%s: PASS_CYCLES %0d exceeds the %0d cycles the command took", what, data, last_elapsed));
    if (!pending_sequence_error && data == 0)
      report_error($sformatf("%s: PASS_CYCLES is zero", what));

    // check the results
    if (code != CMD_EVAL || pending_sequence_error)
      check_q_image(what);
    if (pending_sequence_error)
      return;
    case (code)
      CMD_LOAD: begin
        u_source.load_running = 0;
        if (u_source.pending() != 0)
          report_error($sformatf("LOAD completed with %0d beats not taken", u_source.pending()));
      end
      CMD_EVAL: begin
        check_round_sums("EVAL");
        if (host_active && !host.check(host_offset + model.round_index - 1, last_q[0], last_q[1]))
          report_error($sformatf("EVAL round %0d: q(0) and q(1) do not reproduce the claim", model.round_index));
      end
      CMD_FOLD: begin
        if (host_active)
          host.bind_challenge(host_offset + model.round_index - 2, last_q[0], last_q[1], last_q[2], field_reduce(mirror_challenge));
      end
      default: check_unload(unload_count(), "UNLOAD");
    endcase
  endtask

  // Command server
  int command_code = 0;
  bit command_ending = 0;
  bit command_pending = 0;

  initial
    forever begin
      wait (command_pending);
      if (command_ending)
        command_end_body(command_code);
      else
        command_start_body(command_code);
      command_pending = 0;
    end

  task automatic command_start(int code);
    command_code = code;
    command_ending = 0;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic command_end(int code);
    command_code = code;
    command_ending = 1;
    command_pending = 1;
    wait (!command_pending);
  endtask

  task automatic command(int code);
    command_start(code);
    command_end(code);
  endtask

  task automatic expect_sequence_error(int code, string what);
    if (!predict_sequence_error(code))
      report_error($sformatf("bench: %s is not a sequence error case", what));
    command(code);
  endtask

  // Jobs

  task automatic load_layer_body(int n, int t, logic [7:0] mask, bit edges, int unload_words);
    word_t words[$];
    configure(n, t, mask, 1 << (n - 1), unload_words);
    write_point(edges);
    make_tables(n, mask, edges, words);
    queue_load(words, 0);
    command(CMD_LOAD);
    host.start(model.z, model.layer_claim());
    host_active = 1;
    host_offset = 0;
  endtask

  // Words that the last fold left in the current bank
  function automatic int folded_words();
    int entries;
    entries = 1 << (model.n - model.round_index + 1);
    return (entries + 1) / 2;
  endfunction

  task automatic run_round_body(bit edges, bit unload_after);
    command(CMD_EVAL);
    write_register(ADDR_CHALLENGE, slot_random(edges));
    command(CMD_FOLD);
    if (unload_after) begin
      set_unload(folded_words());
      command(CMD_UNLOAD);
    end
  endtask

  // The claim left after the last round must equal the bound weight times the final products
  task automatic check_final_claim(string what);
    field_t total;
    word_t words[$];
    bit words_known[$];
    if (!host_active)
      return;
    model.unload(1, words, words_known);
    total = '0;
    foreach (words[rank])
      total = field_add(total, field_mul(model.tile_factor(rank), field_mul(word_slot(words[rank], 0), word_slot(words[rank], 1))));
    if (host.claim != field_mul(host.bound, total))
      report_error($sformatf("%s: final claim does not match the folded values", what));
  endtask

  task automatic finish_layer(string label, int first_round, int unload_round = 0);
    for (int i = first_round; i <= model.n; i++)
      run_round(0, i == unload_round);
    set_unload(1);
    command(CMD_UNLOAD);
    check_final_claim(label);
  endtask

  task automatic run_job_body(string label, int n, int t, logic [7:0] mask, bit edges, int unload_round);
    load_layer(n, t, mask, edges);
    for (int i = 1; i <= n; i++)
      run_round(edges, i == unload_round);
    set_unload(1);
    command(CMD_UNLOAD);
    check_final_claim(label);
    $display("[%t] %s: n=%0d t=%0d mask=%02h, %0d rounds and unload checked", $realtime, label, n, t, mask, n);
  endtask

  function automatic logic [7:0] random_mask(int count);
    logic [7:0] mask;
    mask = '0;
    while (active_count(mask) < count)
      mask[$urandom_range(TILES - 1)] = 1;
    return mask;
  endfunction

  function automatic ahb_op_t make_op(bit select, logic [1:0] trans, bit write, logic [7:0] address,
                                      logic [2:0] size, logic [31:0] data, int other_waits);
    ahb_op_t op;
    op.select = select;
    op.trans = trans;
    op.write = write;
    op.address = address;
    op.size = size;
    op.data = data;
    op.other_waits = other_waits;
    return op;
  endfunction

  // A write while the core finishes must get ERROR unless the command has just completed
  task automatic write_while_finishing(logic [7:0] address, logic [31:0] data, output bit finished);
    bit error;
    logic [31:0] status;
    u_ahb.write(address, data, error);
    finished = 0;
    if (!error) begin
      mirror_write(address, data);
      u_ahb.read(ADDR_STATUS, status);
      finished = !status[STATUS_BUSY];
      if (!finished)
        report_error($sformatf("write to 0x%02h got OKAY while the core finishes a command", address));
    end
  endtask

  // Resets

  // rst_n never moves on a clk edge, because in scan mode it reaches the flops without a synchronizer
  localparam realtime EDGE_CLEARANCE = 0.05;

  task automatic core_reset_on();
    #(EDGE_CLEARANCE);
    rst_n = 0;
  endtask

  task automatic core_reset_off();
    #(EDGE_CLEARANCE);
    rst_n = 1;
    model.core_reset();
    u_sink.flush();
  endtask

  // rst_n for its minimum length of 16 clk and 8 hclk cycles, or longer
  task automatic pulse_core_reset(int clk_count = CORE_RESET_MIN_CLK);
    realtime length;
    length = clk_count * clk_period;
    if (length < CORE_RESET_MIN_HCLK * HCLK_PERIOD)
      length = CORE_RESET_MIN_HCLK * HCLK_PERIOD;
    core_reset_on();
    #(length + 0.01);
    core_reset_off();
  endtask

  // hresetn is asserted and released just after hclk edges and held for four of them
  task automatic bus_reset_on();
    u_ahb.align();
    hresetn = 0;
  endtask

  task automatic bus_reset_off();
    repeat (BUS_RESET_MIN_HCLK) @(posedge hclk);
    #(u_ahb.DRIVE);
    hresetn = 1;
    mirror_clear();
  endtask

  task automatic pulse_bus_reset();
    bus_reset_on();
    bus_reset_off();
  endtask

  task automatic wait_out_of_reset();
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      u_ahb.read(ADDR_STATUS, status);
      if ($realtime - start > 20000.0) begin
        report_error($sformatf("STATUS stays 0x%08h after the resets", status));
        finish_run();
      end
    end while (status[STATUS_CORE_RESET] || status[STATUS_BUSY]);
    status_image = status;
  endtask

  // Poll until the core reset shows and the command is abandoned
  task automatic wait_abandoned(string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      u_ahb.read(ADDR_STATUS, status);
      if ($realtime - start > 200.0) begin
        report_error($sformatf("%s: STATUS 0x%08h during core reset", what, status));
        return;
      end
    end while (!status[STATUS_CORE_RESET] || status[STATUS_BUSY]);
    if (!status[STATUS_ABORTED])
      report_error($sformatf("%s: STATUS 0x%08h, aborted not set", what, status));
    check_status(status, status_image, 32'h0000_F118, $sformatf("%s, results kept", what));
  endtask


  // Layer, round and job servers
  string serve_label;
  int serve_n;
  int serve_t;
  logic [7:0] serve_mask;
  bit serve_edges;
  int serve_count;
  bit mirror_pending = 0;
  bit layer_pending = 0;
  bit round_pending = 0;
  bit job_pending = 0;

  initial
    forever begin
      wait (mirror_pending);
      check_mirror_body(serve_label);
      mirror_pending = 0;
    end

  initial
    forever begin
      wait (layer_pending);
      load_layer_body(serve_n, serve_t, serve_mask, serve_edges, serve_count);
      layer_pending = 0;
    end

  initial
    forever begin
      bit edges;
      bit unload_after;
      wait (round_pending);
      edges = serve_edges;
      unload_after = serve_count != 0;
      run_round_body(edges, unload_after);
      round_pending = 0;
    end

  initial
    forever begin
      wait (job_pending);
      run_job_body(serve_label, serve_n, serve_t, serve_mask, serve_edges, serve_count);
      job_pending = 0;
    end

  task automatic check_mirror(string what);
    serve_label = what;
    mirror_pending = 1;
    wait (!mirror_pending);
  endtask

  task automatic load_layer(int n, int t, logic [7:0] mask, bit edges, int unload_words = 1);
    serve_n = n;
    serve_t = t;
    serve_mask = mask;
    serve_edges = edges;
    serve_count = unload_words;
    layer_pending = 1;
    wait (!layer_pending);
  endtask

  task automatic run_round(bit edges, bit unload_after = 0);
    serve_edges = edges;
    serve_count = int'(unload_after);
    round_pending = 1;
    wait (!round_pending);
  endtask

  task automatic run_job(string label, int n, int t, logic [7:0] mask, bit edges, int unload_round = 0);
    serve_label = label;
    serve_n = n;
    serve_t = t;
    serve_mask = mask;
    serve_edges = edges;
    serve_count = unload_round;
    job_pending = 1;
    wait (!job_pending);
  endtask

  // Tests

  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_n";
      1: return "hresetn";
      default: return "both resets";
    endcase
  endfunction

  task automatic test_random();
    int n;
    run_job("full layer", 9, $urandom_range(3), 8'hFF, 0, $urandom_range(1, 8));
    n = $urandom_range(1, 8);
    run_job("random layer", n, $urandom_range(3), random_mask($urandom_range(1, 8)), 1, $urandom_range(1, n));
  endtask

  task automatic test_sizes();
    word_t words[$];
    for (int n = 1; n <= 9; n++) begin
      int count;
      count = (n >= 8) ? $urandom_range(1, 2) : $urandom_range(1, 8);
      run_job($sformatf("size %0d", n), n, $urandom_range(3), random_mask(count), n[0], $urandom_range(1, n));
    end

    // reload one layer with bit 10 of z(10) cleared and then set
    configure(8, 3, 8'hFF, 128, 1);
    write_point(0);
    make_tables(8, 8'hFF, 0, words);
    for (int value = 0; value < 2; value++) begin
      write_register(ADDR_POINT0 + 8'd40, {mirror_point[10][31:11], 1'(value), mirror_point[10][9:0]});
      queue_load(words, 0);
      command(CMD_LOAD);
      command(CMD_EVAL);
      $display("[%t] size 8 with t = 3: z(10) = 0x%08h, round 1 checked", $realtime, mirror_point[10]);
    end
  endtask

  // Reload the final values of every tile into one tile and bind the tile variables
  task automatic reload_tile_variables(int n, int t);
    word_t finals[$];
    word_t words[$];
    field_t values_a[$];
    field_t values_b[$];
    field_t final_a;
    field_t final_b;
    bit words_known[$];
    logic [7:0] tile;
    logic [31:0] layer_point[POINTS];

    model.unload(1, finals, words_known);
    for (int k = 0; k < finals.size(); k += 2)
      words.push_back({finals[k + 1][63:0], finals[k][63:0]});
    values_a = layer_a;
    values_b = layer_b;
    layer_point = mirror_point;
    tile = random_mask(1);
    configure(t, 0, tile, words.size(), 1);
    for (int k = 0; k < POINTS; k++)
      write_register(ADDR_POINT0 + 8'(4 * k), (k < t) ? layer_point[n + k] : slot_random(0));
    queue_load(words, 0);
    command(CMD_LOAD);
    host_active = 1;
    host_offset = n;
    for (int i = 1; i <= t; i++)
      run_round(0);
    command(CMD_UNLOAD);

    final_a = word_slot(unloaded_words[0], 0);
    final_b = word_slot(unloaded_words[0], 1);
    if (final_a != multilinear(values_a, host.point) || final_b != multilinear(values_b, host.point))
      report_error("reload: final values differ from the multilinear extensions of A and B");
    if (host.claim != field_mul(host.bound, field_mul(final_a, final_b)))
      report_error("reload: final claim differs from eq(z, r) A(r) B(r)");
    $display("[%t] reload into tile mask %02h: %0d rounds, final claim checked against A(r) and B(r)", $realtime, tile, t);
  endtask

  task automatic test_masks();
    // run one tile, with a single word in all
    u_source.single_tile = 1;
    run_job("one tile, one word", 1, 0, random_mask(1), 1);
    run_job("one tile", 4, 0, random_mask(1), 0, 2);
    u_source.single_tile = 0;

    // run two and three tiles, odd totals with three
    run_job("two tiles", 3, 1, random_mask(2), 0, 1);
    run_job("three tiles, three words", 1, 2, random_mask(3), 1);
    run_job("three tiles", 4, 2, random_mask(3), 0, 3);

    // run eight tiles, then bind the tile variables
    run_job("eight tiles", 5, 3, 8'hFF, 0);
    reload_tile_variables(5, 3);
  endtask

  task automatic test_golden();
    int cases;
    cases = 0;
    for (int number = 0; number < 100; number++) begin
      string path;
      int file;
      int position;
      int n;
      int t;
      logic [7:0] mask;
      int load_words;
      int unload_words;
      int count;
      word_t words[$];
      path = $sformatf("tests/cases/case_%0d.hex", number);
      file = $fopen(path, "r");
      if (file == 0)
        break;
      $fclose(file);
      $readmemh(path, golden);

      // set up the layer
      n = int'(golden[0]);
      t = int'(golden[1]);
      mask = golden[2][7:0];
      load_words = int'(golden[3]);
      unload_words = int'(golden[4]);
      count = active_count(mask);
      configure(n, t, mask, load_words, unload_words);
      for (int k = 0; k < POINTS; k++)
        write_register(ADDR_POINT0 + 8'(4 * k), golden[5 + k]);
      position = 5 + POINTS;
      for (int k = 0; k < load_words * count; k++) begin
        words.push_back({golden[position + 3], golden[position + 2], golden[position + 1], golden[position]});
        position += 4;
      end
      queue_load(words, 0);
      command(CMD_LOAD);

      // compare the rounds with the recorded sums
      for (int i = 1; i <= n; i++) begin
        field_t q[3];
        command(CMD_EVAL);
        void'(model.evaluate(q));
        for (int s = 0; s < 3; s++) begin
          if ({1'b0, last_q[s]} !== golden[position + 1 + s])
            report_error($sformatf("%s round %0d: Q%0d is 0x%08h, golden 0x%08h", path, i, s, last_q[s], golden[position + 1 + s]));
          if ({1'b0, q[s]} !== golden[position + 1 + s])
            report_error($sformatf("%s round %0d: bench model disagrees with the golden Q%0d", path, i, s));
        end
        write_register(ADDR_CHALLENGE, golden[position]);
        command(CMD_FOLD);
        position += 4;
      end

      // compare the unload with the recorded words
      command(CMD_UNLOAD);
      if (unloaded_words.size() != unload_words * count)
        report_error($sformatf("%s: %0d words unloaded", path, unloaded_words.size()));
      foreach (unloaded_words[k]) begin
        word_t expected;
        expected = {golden[position + 3], golden[position + 2], golden[position + 1], golden[position]};
        if (unloaded_words[k] !== expected)
          report_error($sformatf("%s: unload word %0d is %h, golden %h", path, k, unloaded_words[k], expected));
        position += 4;
      end
      $display("[%t] golden %s: n=%0d t=%0d mask=%02h compared", $realtime, path, n, t, mask);
      cases++;
    end
    if (cases == 0)
      report_error("no golden cases found under tests/cases");
  endtask

  task automatic test_backpressure();
    u_source.gap_percent = 40;
    u_sink.stall_percent = 50;
    run_job("four tiles, gaps and stalls", 5, 2, random_mask(4), 1, 0);

    u_source.single_tile = 1;
    load_layer(4, 0, random_mask(1), 1);
    for (int i = 1; i <= 4; i++)
      run_round(1, 1);
    u_source.single_tile = 0;
    $display("[%t] one tile, gaps and stalls: every fold unloaded", $realtime);

    u_source.gap_percent = 70;
    u_sink.stall_percent = 80;
    load_layer(5, 3, 8'hFF, 1, 16);
    command(CMD_UNLOAD);
    for (int i = 1; i <= 5; i++)
      run_round(1, 1);
    $display("[%t] eight tiles, long gaps and stalls: load read back, every fold unloaded", $realtime);
  endtask

  task automatic test_digest();
    u_digest.valid_percent = 50;
    run_job("digest with traffic", 4, 2, random_mask(4), 0);
    u_digest.valid_percent = 90;
    load_layer(5, 3, 8'hFF, 0);
    command(CMD_EVAL);
    pulse_core_reset();
    wait_out_of_reset();
    u_digest.valid_percent = 10;
    pulse_bus_reset();
    wait_out_of_reset();
    repeat (40) @(posedge clk);
    $display("[%t] digest: %0d cycles compared through traffic and both resets", $realtime, u_digest.compared);
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [7:0] unlisted[5];
    int codes[4];
    ahb_op_t ops[$];
    ahb_result_t results[$];

    // check the register fields
    check_register(ADDR_COMMAND, '0, "COMMAND");
    write_register(ADDR_SIZE, '1);
    write_register(ADDR_RANGE, '1);
    write_register(ADDR_CHALLENGE, '1);
    for (int k = 0; k < POINTS; k++)
      write_register(ADDR_POINT0 + 8'(4 * k), '1);
    check_mirror("unused bits");
    unlisted = '{8'h24, 8'h28, 8'h3C, 8'h70, 8'hFC};
    foreach (unlisted[k]) begin
      write_register(unlisted[k], '1);
      check_register(unlisted[k], '0, "unlisted address");
    end
    read_register(ADDR_STATUS, status);
    write_register(ADDR_STATUS, '1);
    write_register(ADDR_PASS_CYCLES, '1);
    write_register(ADDR_Q0, '1);
    check_register(ADDR_STATUS, status, "STATUS after a write");
    check_register(ADDR_Q0, '0, "Q0 after a write");
    $display("[%t] errors: register fields and unlisted addresses", $realtime);

    // try other sizes and types, and wait states of another subordinate
    configure(3, 1, 8'h0C, 4, 1);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ops = {};
      ops.push_back(make_op(1, 2'b10, 1, ADDR_SIZE, 3'(size), 32'h0000_0205, 0));
      u_ahb.run(ops, results);
      if (!results[0].error)
        report_error($sformatf("write with hsize %0d got OKAY", size));
    end
    for (int size = 0; size < 8; size++) begin
      ops = {};
      ops.push_back(make_op(1, 2'b10, 0, ADDR_SIZE, 3'(size), 32'h0, 0));
      ops.push_back(make_op(1, 2'b10, 0, ADDR_RANGE, 3'(size), 32'h0, 0));
      u_ahb.run(ops, results);
      if (results[0].error || results[1].error)
        report_error($sformatf("read with hsize %0d got ERROR", size));
      if (results[0].data !== mirror_size || results[1].data !== mirror_range)
        report_error($sformatf("reads with hsize %0d return 0x%08h and 0x%08h, not the words 0x%08h and 0x%08h",
                               size, results[0].data, results[1].data, mirror_size, mirror_range));
    end
    ops = {};
    ops.push_back(make_op(1, 2'b01, 1, ADDR_SIZE, 3'd2, 32'h0000_0206, 0));
    ops.push_back(make_op(1, 2'b00, 1, ADDR_RANGE, 3'd2, 32'h0000_0007, 0));
    u_ahb.run(ops, results);
    check_mirror("after BUSY, IDLE and non-word transfers");
    ops = {};
    ops.push_back(make_op(0, 2'b10, 1, ADDR_SIZE, 3'd2, 32'h0000_0000, 3));
    ops.push_back(make_op(1, 2'b10, 1, ADDR_CHALLENGE, 3'd2, 32'h0abc_def1, 0));
    ops.push_back(make_op(1, 2'b10, 0, ADDR_CHALLENGE, 3'd2, 32'h0, 0));
    u_ahb.run(ops, results);
    mirror_write(ADDR_CHALLENGE, 32'h0abc_def1);
    if (results[1].error || results[2].data !== 32'h0abc_def1)
      report_error($sformatf("write held by another subordinate's wait states reads back 0x%08h", results[2].data));

    // try the unused command codes
    codes = '{0, 5, 6, 7};
    foreach (codes[k])
      write_refused(ADDR_COMMAND, 32'(codes[k]), $sformatf("with command code %0d", codes[k]));
    read_register(ADDR_STATUS, status);
    check_status(status, status_image, 32'h0000_F11F, "STATUS after refused command codes");
    check_q_image("after refused command codes");
    $display("[%t] errors: hsize, BUSY, IDLE, wait states and command codes", $realtime);

    // provoke sequence errors before any load
    expect_sequence_error(CMD_EVAL, "EVAL before LOAD");
    expect_sequence_error(CMD_FOLD, "FOLD before LOAD");
    expect_sequence_error(CMD_UNLOAD, "UNLOAD before LOAD");
    configure(0, 1, 8'h0C, 4, 1);
    expect_sequence_error(CMD_LOAD, "LOAD with n = 0");
    configure(10, 1, 8'h0C, 4, 1);
    expect_sequence_error(CMD_LOAD, "LOAD with n = 10");
    configure(3, 1, 8'h00, 4, 1);
    expect_sequence_error(CMD_LOAD, "LOAD with no tile");
    configure(3, 1, 8'h0C, 0, 1);
    expect_sequence_error(CMD_LOAD, "LOAD with no word");
    $display("[%t] errors: sequence errors before a load", $realtime);

    // evaluate short loads at once, then provoke sequence errors
    run_job("short load, one tile", 1, 0, random_mask(1), 0);
    set_unload(0);
    expect_sequence_error(CMD_UNLOAD, "UNLOAD with no word");
    set_unload(1);
    expect_sequence_error(CMD_EVAL, "EVAL after the last round");
    expect_sequence_error(CMD_FOLD, "FOLD after the last round");
    command(CMD_UNLOAD);
    run_job("short load, eight tiles", 2, 3, 8'hFF, 1);
    $display("[%t] errors: sequence errors after a load", $realtime);

    // refuse every command for its counts or size in the middle of a layer
    load_layer(4, 2, random_mask(3), 0);
    run_round(0);
    command(CMD_EVAL);
    begin
      logic [31:0] size;
      logic [31:0] range;
      int counts[4][2];
      size = mirror_size;
      range = mirror_range;
      counts = '{'{257, 1}, '{8, 300}, '{0, 1}, '{8, 0}};
      foreach (counts[k]) begin
        configure(4, 2, size_mask(), counts[k][0], counts[k][1]);
        for (int code = CMD_LOAD; code <= CMD_UNLOAD; code++)
          expect_sequence_error(code, $sformatf("%s with counts %0d and %0d", command_name(code), counts[k][0], counts[k][1]));
      end
      write_register(ADDR_RANGE, range);
      write_register(ADDR_SIZE, {size[31:16], 8'h00, size[7:0]});
      expect_sequence_error(CMD_LOAD, "LOAD with no tile, after a load");
      expect_sequence_error(CMD_FOLD, "FOLD with no tile, after a load");
      write_register(ADDR_SIZE, {size[31:4], 4'd0});
      expect_sequence_error(CMD_EVAL, "EVAL with n = 0, after a load");
      write_register(ADDR_SIZE, size);
    end
    write_register(ADDR_CHALLENGE, slot_random(0));
    command(CMD_FOLD);
    finish_layer("layer after refused commands", 3);
    $display("[%t] errors: counts above 256 and zero, bad size, state and Q0 to Q2 kept", $realtime);

    // misplace s_axis_tlast
    for (int mode = 1; mode <= 2; mode++) begin
      word_t words[$];
      configure(3, 3, 8'hFF, 4, 1);
      write_point(0);
      make_tables(3, 8'hFF, 0, words);
      queue_load(words, mode);
      command(CMD_LOAD);
      run_round(0);
    end
    $display("[%t] errors: tlast early and missing", $realtime);

    // write configuration and commands during a long evaluation
    load_layer(7, 3, 8'hFF, 0);
    command_start(CMD_EVAL);
    write_refused(ADDR_COMMAND, CMD_FOLD, "while busy");
    write_refused(ADDR_SIZE, 32'h0000_0101, "while busy");
    write_refused(ADDR_RANGE, 32'h0001_0001, "while busy");
    write_refused(ADDR_CHALLENGE, 32'h1234_5678, "while busy");
    write_refused(ADDR_POINT0 + 8'd12, 32'h0765_4321, "while busy");
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_BUSY])
      report_error("bench: the evaluation ended before the refused writes were checked");
    check_mirror("after writes refused while busy");
    command_end(CMD_EVAL);
    write_register(ADDR_CHALLENGE, slot_random(0));
    command(CMD_FOLD);
    $display("[%t] errors: writes refused while busy, the pass unaffected", $realtime);

    // write during core reset
    core_reset_on();
    repeat (10) @(posedge hclk);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_CORE_RESET])
      report_error($sformatf("STATUS 0x%08h during core reset", status));
    write_refused(ADDR_SIZE, 32'h0000_0102, "during core reset");
    write_refused(ADDR_COMMAND, CMD_LOAD, "during core reset");
    repeat (4) @(posedge hclk);
    core_reset_off();
    wait_out_of_reset();
    check_mirror("after writes refused in core reset");
    check_q_image("after writes refused in core reset");
    expect_sequence_error(CMD_EVAL, "EVAL after core reset");
    $display("[%t] errors: writes refused during core reset", $realtime);
  endtask

  // A command interrupted by rst_n alone or by hresetn alone
  task automatic reset_during_body(int code, bit core, string label);
    logic [31:0] status;
    field_t point[POINTS];
    field_t r;
    int n;
    int delay;
    n = (code == CMD_FOLD) ? 7 : 6;
    delay = (code == CMD_FOLD) ? 20 : 40;
    if (code == CMD_LOAD) begin
      word_t words[$];
      configure(n, 3, 8'hFF, 1 << (n - 1), 1);
      write_point(0);
      make_tables(n, 8'hFF, 0, words);
      queue_load(words, 0);
      u_source.load_running = 1;
      host_active = 0;
    end else begin
      load_layer(n, 3, 8'hFF, 0, 16);
      write_register(ADDR_CHALLENGE, slot_random(0));
      if (code == CMD_UNLOAD) begin
        u_sink.stall_percent = 60;
        u_sink.expected = 64;
      end
    end
    point_values(point);
    r = field_reduce(mirror_challenge);
    issue(code);
    repeat (delay) @(posedge clk);

    if (core) begin
      // expect the command abandoned without results, never replayed
      core_reset_on();
      wait_abandoned(label);
      write_refused(ADDR_SIZE, mirror_size, "during core reset");
      #(CORE_RESET_MIN_HCLK * HCLK_PERIOD);
      @(posedge clk);
      #(0.05);
      core_reset_off();
      model.forget(8'hFF, 0, BANK_WORDS);
      model.forget(8'hFF, 1, BANK_WORDS);

      // present the same load from the first cycle after the reset
      if (code == CMD_LOAD) begin
        queue_load(load_words_queue, 0);
        u_source.load_running = 1;
      end
      wait_out_of_reset();
      check_q_image($sformatf("%s: abandoned without results", label));
      write_refused(ADDR_COMMAND, 32'd6, "with command code 6");
      read_register(ADDR_STATUS, status);
      status_image = status;
      if (!status[STATUS_ABORTED])
        report_error($sformatf("%s: aborted not kept after the core reset and a refused command", label));
      repeat (30) @(posedge clk);
      check_register(ADDR_STATUS, status, $sformatf("%s: STATUS after the reset", label));
      expect_sequence_error(CMD_EVAL, $sformatf("EVAL after %s", label));
    end else begin
      // expect the core to finish and the completion to be discarded
      int refused;
      bit finished;
      pulse_bus_reset();
      refused = 0;
      forever begin
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_BUSY])
          break;
        write_while_finishing(ADDR_SIZE, 32'h0000_FF39, finished);
        if (finished) begin
          read_register(ADDR_STATUS, status);
          break;
        end
        refused++;
      end
      if (refused == 0)
        report_error($sformatf("%s: STATUS not busy after hresetn", label));
      if (status !== '0)
        report_error($sformatf("%s: STATUS 0x%08h after the discarded completion", label, status));
      status_image = '0;
      check_register(ADDR_Q0, '0, label);
      check_register(ADDR_PASS_CYCLES, '0, label);
      check_mirror(label);
      case (code)
        CMD_LOAD: begin
          u_source.load_running = 0;
          model.load(n, 3, 8'hFF, 1 << (n - 1), point, load_words_queue);
        end
        CMD_FOLD: begin
          model.fold(r);
          host_active = 0;
        end
        CMD_UNLOAD: check_unload(16, label);
        default: ;
      endcase
      configure(n, 3, 8'hFF, 1 << (n - 1), 1);
    end
    u_sink.stall_percent = 0;
    $display("[%t] resets: %s", $realtime, label);
  endtask

  // Interrupted command server
  int during_code;
  bit during_core;
  string during_label;
  bit during_pending = 0;

  initial
    forever begin
      wait (during_pending);
      reset_during_body(during_code, during_core, during_label);
      during_pending = 0;
    end

  task automatic reset_during(int code, bit core, string label);
    during_code = code;
    during_core = core;
    during_label = label;
    during_pending = 1;
    wait (!during_pending);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] previous_status;
    field_t first_q[3];
    bit error;
    word_t words[$];

    // assert rst_n alone in mid-traffic
    reset_during(CMD_LOAD, 1, "rst_n during LOAD");
    command(CMD_LOAD);
    command(CMD_EVAL);
    $display("[%t] resets: load beat waiting from the first cycle, reload without rewriting z", $realtime);
    reset_during(CMD_EVAL, 1, "rst_n during EVAL");
    reset_during(CMD_FOLD, 1, "rst_n during FOLD");
    reset_during(CMD_UNLOAD, 1, "rst_n during UNLOAD");

    // assert hresetn alone in mid-traffic and go on with the job
    reset_during(CMD_LOAD, 0, "hresetn during LOAD");
    run_round(0);
    set_unload(folded_words());
    command(CMD_UNLOAD);
    reset_during(CMD_EVAL, 0, "hresetn during EVAL");
    run_round(0);
    reset_during(CMD_FOLD, 0, "hresetn during FOLD");
    finish_layer("job after hresetn during FOLD", 2);
    reset_during(CMD_UNLOAD, 0, "hresetn during UNLOAD");
    $display("[%t] resets: jobs go on after hresetn", $realtime);

    // reset each side alone while idle, after one and after two commands
    for (int commands = 1; commands <= 2; commands++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit core;
        core = kind == 1;
        core_reset_on();
        pulse_bus_reset();
        #(CORE_RESET_MIN_CLK * clk_period);
        core_reset_off();
        wait_out_of_reset();
        load_layer(3, 1, random_mask(2), 0);
        if (commands == 2)
          command(CMD_EVAL);
        previous_status = status_image;
        if (core) begin
          pulse_core_reset();
          u_ahb.write(ADDR_SIZE, mirror_size, error);
          wait_out_of_reset();
          repeat (40) @(posedge clk);
          check_register(ADDR_STATUS, previous_status, "STATUS after rst_n alone while idle");
          expect_sequence_error(CMD_EVAL, "EVAL after rst_n alone");
          make_tables(3, size_mask(), 0, words);
          queue_load(words, 0);
          command(CMD_LOAD);
        end else begin
          logic [31:0] size;
          size = mirror_size;
          pulse_bus_reset();
          write_register(ADDR_SIZE, size);
          check_register(ADDR_SIZE, size, "write in the first cycle after hresetn");
          repeat (40) @(posedge clk);
          check_register(ADDR_STATUS, '0, "STATUS after hresetn alone while idle");
          write_register(ADDR_RANGE, {7'b0, 9'd1, 7'b0, 9'd4});
        end
        command(CMD_EVAL);
        write_register(ADDR_CHALLENGE, slot_random(0));
        command(CMD_FOLD);
        $display("[%t] resets: %s alone after %0d command(s), no replay", $realtime, reset_name(core ? 0 : 1), commands);
      end
    end

    // restart a layer from its load with the same z
    load_layer(5, 2, random_mask(4), 0);
    command(CMD_EVAL);
    first_q = last_q;
    write_register(ADDR_CHALLENGE, slot_random(0));
    command(CMD_FOLD);
    run_round(0);
    queue_load(load_words_queue, 0);
    command(CMD_LOAD);
    command(CMD_EVAL);
    if (last_q != first_q)
      report_error("restarted layer does not repeat the first round's sums");
    $display("[%t] resets: restart from the load repeats round 1", $realtime);

    // assert hresetn during a long pass
    load_layer(9, 3, 8'hFF, 0);
    issue(CMD_EVAL);
    repeat (100) @(posedge clk);
    pulse_bus_reset();
    write_refused(ADDR_COMMAND, CMD_UNLOAD, "while the core finishes");
    begin
      int refused;
      bit finished;
      refused = 0;
      forever begin
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_BUSY])
          break;
        write_while_finishing(8'(ADDR_POINT0 + 4 * $urandom_range(POINTS - 1)), 32'h1, finished);
        if (finished) begin
          read_register(ADDR_STATUS, status);
          break;
        end
        refused++;
      end
      if (refused < 20)
        report_error($sformatf("hresetn during a long pass: busy for only %0d polls", refused));
      if (status !== '0)
        report_error($sformatf("hresetn during a long pass: STATUS 0x%08h after the discarded completion", status));
      status_image = '0;
    end
    check_register(ADDR_Q1, '0, "Q1 after the discarded completion");
    configure(9, 3, 8'hFF, 256, 1);
    finish_layer("job after hresetn during a long pass", 1);
    $display("[%t] resets: hresetn during a long pass, job completed", $realtime);

    // enter scan mode with both resets asserted, so that no reset path glitches
    core_reset_on();
    bus_reset_on();
    scan_mode = 1;
    bus_reset_off();
    #(CORE_RESET_MIN_CLK * clk_period);
    core_reset_off();
    wait_out_of_reset();
    run_job("scan mode", 3, 1, random_mask(2), 0, 2);
    reset_during(CMD_FOLD, 1, "rst_n during FOLD in scan mode");
    run_job("scan mode after rst_n", 4, 2, random_mask(3), 1, 1);
    pulse_bus_reset();
    wait_out_of_reset();
    run_job("scan mode after hresetn", 2, 3, 8'hFF, 0, 1);

    // leave scan mode the same way
    core_reset_on();
    bus_reset_on();
    scan_mode = 0;
    bus_reset_off();
    #(CORE_RESET_MIN_CLK * clk_period);
    core_reset_off();
    wait_out_of_reset();
    run_job("after scan mode", 3, 0, random_mask(1), 0);
  endtask

  int sweep_completed;
  int sweep_dropped;

  // Resets at one clk cycle of a fold handshake
  task automatic sweep_point(int kind, int offset);
    logic [31:0] status;
    logic [31:0] previous_status;
    logic [31:0] size;
    logic [31:0] range;
    logic [31:0] data;
    field_t r;
    int round_before;
    bit write_error;
    string label;
    label = $sformatf("%s at cycle %0d", reset_name(kind), offset);

    // reach a state with a fold to run
    if (!model.loaded || model.round_index >= model.n || $urandom_range(3) == 0)
      load_layer($urandom_range(2, 3), $urandom_range(3), random_mask($urandom_range(1, 8)), 0);
    if ($urandom_range(1) == 1)
      command(CMD_EVAL);
    write_register(ADDR_CHALLENGE, slot_random(0));
    r = field_reduce(mirror_challenge);
    size = mirror_size;
    range = mirror_range;
    round_before = model.round_index;
    previous_status = status_image;
    command_cycle = clk_cycles;

    // reset, counting cycles from the command write
    if (kind == 0) begin
      fork
        u_ahb.write(ADDR_COMMAND, CMD_FOLD, write_error);
        begin
          repeat (offset) @(posedge clk);
          #(0.2);
          pulse_core_reset();
        end
      join
    end else begin
      u_ahb.write(ADDR_COMMAND, CMD_FOLD, write_error);
      if (write_error)
        report_error($sformatf("%s: FOLD write got ERROR", label));
      repeat (offset) @(posedge clk);
      #(0.2);
      fork
        if (kind == 2)
          pulse_core_reset();
        begin
          pulse_bus_reset();
          if (kind == 1) begin
            read_register(ADDR_SIZE, data);
            if (data !== '0)
              report_error($sformatf("%s: SIZE reads 0x%08h in the first cycle after hresetn", label, data));
          end else
            write_refused(ADDR_SIZE, size, "in the first cycle after hresetn with the core in reset");
        end
      join
    end
    host_active = 0;

    // expect one completion or none, and no replay
    wait_out_of_reset();
    status = status_image;
    repeat (30) @(posedge clk);
    check_register(ADDR_STATUS, status, $sformatf("%s: STATUS settled", label));
    case (kind)
      0: begin
        if (write_error || status[STATUS_ABORTED]) begin
          check_status(status, previous_status, 32'h0000_F118, $sformatf("%s: STATUS without the fold", label));
          sweep_dropped++;
        end else begin
          check_status(status, previous_status + 32'h0000_1000, 32'h0000_F11C, $sformatf("%s: STATUS of the completed fold", label));
          sweep_completed++;
        end
        model.forget(8'hFF, 0, BANK_WORDS);
        model.forget(8'hFF, 1, BANK_WORDS);
        check_q_image(label);
        expect_sequence_error(CMD_EVAL, $sformatf("EVAL after %s", label));
      end
      1: begin
        if (status !== '0)
          report_error($sformatf("%s: STATUS 0x%08h after hresetn", label, status));
        write_register(ADDR_SIZE, size);
        write_register(ADDR_RANGE, range);
        issue(CMD_EVAL);
        wait_idle(status, label);
        if (status[15:12] == 4'(round_before + 1)) begin
          model.fold(r);
          sweep_completed++;
        end else if (status[15:12] == 4'(round_before))
          sweep_dropped++;
        else if (status[15:12] != 4'(round_before))
          report_error($sformatf("%s: round %0d after a fold from round %0d", label, status[15:12], round_before));
        check_status(status, expected_status(0, tlast_image), 32'h0000_F11F, $sformatf("%s: EVAL after hresetn", label));
        status_image = status;
        check_round_sums(label);
      end
      default: begin
        if ((status & ~(32'(1) << STATUS_ABORTED)) !== '0)
          report_error($sformatf("%s: STATUS 0x%08h after both resets", label, status));
        sweep_dropped++;
        model.forget(8'hFF, 0, BANK_WORDS);
        model.forget(8'hFF, 1, BANK_WORDS);
        configure(3, 0, 8'h01, 4, 1);
        expect_sequence_error(CMD_EVAL, $sformatf("EVAL after %s", label));
      end
    endcase
  endtask

  task automatic test_reset_sweep();
    int span;
    int step;

    // measure a fold handshake, from the command write to busy seen clear
    load_layer(3, 3, 8'hFF, 0);
    command(CMD_EVAL);
    write_register(ADDR_CHALLENGE, slot_random(0));
    command(CMD_FOLD);
    span = last_elapsed + 4;
    $display("[%t] reset sweep: a fold handshake takes up to %0d clk cycles", $realtime, span);

    if (!$value$plusargs("sweep_step=%d", step))
      step = 1;
    for (int kind = 0; kind < 3; kind++) begin
      sweep_completed = 0;
      sweep_dropped = 0;
      for (int offset = 0; offset <= span; offset += step)
        sweep_point(kind, offset);
      $display("[%t] reset sweep: %s at cycles 0 to %0d of the handshake (%0d folds completed, %0d abandoned or lost)",
               $realtime, reset_name(kind), span, sweep_completed, sweep_dropped);
    end
    run_job("job after the sweep", 4, 3, 8'hFF, 0);
  endtask

  task automatic test_virus();
    word_t words[$];
    int eval_cycles;
    int fold_cycles;
    realtime eval_start;
    realtime fold_start;
    real figure;
    longint start_cycle;

    // load at full rate with every digest bit toggling
    start_cycle = clk_cycles;
    u_digest.mode = 1;
    configure(9, 3, 8'hFF, 256, 1);
    write_point(0);
    make_tables(9, 8'hFF, 0, words);
    queue_load(words, 0);
    u_source.stalls = 0;
    u_source.accepted = 0;
    command(CMD_LOAD);
    if (u_source.stalls != 0)
      report_error($sformatf("full-rate load held back for %0d cycles", u_source.stalls));
    host.start(model.z, model.layer_claim());
    host_active = 1;
    host_offset = 0;
    $display("[%t] virus: 1024 beats loaded, PASS_CYCLES %0d", $realtime, last_pass_cycles);

    // measure round 1
    command(CMD_EVAL);
    eval_cycles = last_pass_cycles;
    eval_start = command_time + CROSSING_CYCLES * clk_period;
    write_register(ADDR_CHALLENGE, slot_random(0));
    command(CMD_FOLD);
    fold_cycles = last_pass_cycles;
    fold_start = command_time + CROSSING_CYCLES * clk_period;
    figure = real'(ARRAY_LANES) * real'(eval_cycles + fold_cycles) / 2048.0;
    $display("[%t] virus: round 1 EVAL %0d cycles, FOLD %0d cycles", $realtime, eval_cycles, fold_cycles);

    // finish the layer
    finish_layer("virus", 2);
    $display("[%t] virus: rounds 2 to 9 and unload checked", $realtime);

    // repeat round 1 from a reload
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      set_unload(1);
      queue_load(words, 0);
      command(CMD_LOAD);
      command(CMD_EVAL);
      write_register(ADDR_CHALLENGE, slot_random(0));
      command(CMD_FOLD);
      $display("[%t] virus: round 1 repeated, EVAL and FOLD checked", $realtime);
    end

    $display("FIGURE lane_cycles_per_pair %0.3f", figure);
    $display("FIGURE eval_window_start_ns %0.3f", eval_start + WINDOW_MARGIN * clk_period);
    $display("FIGURE eval_window_end_ns %0.3f", eval_start + (eval_cycles - WINDOW_MARGIN) * clk_period);
    $display("FIGURE fold_window_start_ns %0.3f", fold_start + WINDOW_MARGIN * clk_period);
    $display("FIGURE fold_window_end_ns %0.3f", fold_start + (fold_cycles - WINDOW_MARGIN) * clk_period);
    $display("FIGURE cycles %0d", clk_cycles - start_cycle);
  endtask

  // Each test runs in its own process
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sizes") begin
      test_sizes();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "masks") begin
      test_masks();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "golden") begin
      test_golden();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "digest") begin
      test_digest();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "virus") begin
      test_virus();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"random", "sizes", "masks", "golden", "backpressure", "digest", "errors", "resets", "reset_sweep", "virus"})) begin
      report_error($sformatf("unknown test %s", test_name));
      test_finished = 1;
    end
  end

  // Main sequence
  initial begin
    foreach (mirror_point[k])
      mirror_point[k] = '0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // release both resets
    repeat (6) @(posedge hclk);
    #(u_ahb.DRIVE);
    hresetn = 1;
    repeat (4) @(posedge hclk);
    #(0.3);
    rst_n = 1;
    wait_out_of_reset();
    $display("[%t] out of reset", $realtime);

    test_started = 1;
    wait (test_finished);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
