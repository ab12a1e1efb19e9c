// Sumcheck tile testbench

`timescale 1ns / 1ps

module sumcheck_tile_tb;

  localparam logic [30:0] FIELD_P = 31'h7FFF_FFFF;
  localparam realtime DRIVE = 0.1;
  localparam int POINTS = 12;
  localparam int MAX_LOCALS = 9;
  localparam int MAX_ENTRIES = 512;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] PASS_SETUP = 2'd0;
  localparam logic [1:0] PASS_EVAL = 2'd1;
  localparam logic [1:0] PASS_FOLD = 2'd2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_ON_VALID = 3;

  // Pass timing at full rate
  localparam int EVAL_CYCLES_PER_PAIR = 8;
  localparam int FOLD_CYCLES_PER_PAIR = 2;
  localparam int PASS_OVERHEAD = 128;

  typedef logic [30:0] field_t;
  typedef logic [64:0] result_t;
  typedef logic [129:0] operand_t;

  // Clock
  logic clk = 0;
  real clk_period = 0.893;
  longint cycle = 0;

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

  always @(posedge clk)
    cycle++;

  // Design
  logic         rst_n = 0;
  logic         scan_mode = 0;
  logic         opnd_in_valid = 0;
  wire          opnd_in_ready;
  logic [127:0] opnd_in_data = '0;
  logic [1:0]   opnd_in_kind = '0;
  wire          opnd_out_valid;
  logic         opnd_out_ready = 0;
  wire  [63:0]  opnd_out_data;
  wire          opnd_out_kind;
  logic [255:0] digest_in_data = '0;
  logic         digest_in_valid = 0;
  wire  [255:0] digest_out_data;
  wire          digest_out_valid;

  sumcheck_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .opnd_in_valid    (opnd_in_valid),
    .opnd_in_ready    (opnd_in_ready),
    .opnd_in_data     (opnd_in_data),
    .opnd_in_kind     (opnd_in_kind),
    .opnd_out_valid   (opnd_out_valid),
    .opnd_out_ready   (opnd_out_ready),
    .opnd_out_data    (opnd_out_data),
    .opnd_out_kind    (opnd_out_kind),
    .digest_in_data   (digest_in_data),
    .digest_in_valid  (digest_in_valid),
    .digest_out_data  (digest_out_data),
    .digest_out_valid (digest_out_valid),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_in          ('0),
    .scan_out         ()
  );

  // Errors
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 20)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // Seeded xorshift generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Field arithmetic
  function automatic field_t field_reduce(logic [31:0] slot);
    return (slot[30:0] == FIELD_P) ? '0 : slot[30:0];
  endfunction

  function automatic field_t field_add(field_t a, field_t b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, FIELD_P})
      sum = sum - {1'b0, FIELD_P};
    return sum[30:0];
  endfunction

  function automatic field_t field_sub(field_t a, field_t b);
    return field_add(a, FIELD_P - b);
  endfunction

  function automatic field_t field_mul(field_t a, field_t b);
    logic [61:0] product;
    logic [31:0] sum;
    product = {31'b0, a} * {31'b0, b};
    sum = {1'b0, product[30:0]} + {1'b0, product[61:31]};
    sum = {1'b0, sum[30:0]} + {31'b0, sum[31]};
    if (sum >= {1'b0, FIELD_P})
      sum = sum - {1'b0, FIELD_P};
    return sum[30:0];
  endfunction

  function automatic field_t field_eq(field_t z, bit value);
    return value ? z : field_sub(31'd1, z);
  endfunction

  function automatic field_t field_random();
    field_t value;
    do
      value = field_t'(random_word());
    while (value == FIELD_P);
    return value;
  endfunction

  // Draw a slot in any encoding
  function automatic logic [31:0] slot_random();
    case (random_range(0, 15))
      0: return 32'h7FFF_FFFF;
      1: return 32'h8000_0000;
      2: return 32'h7FFF_FFFE;
      3: return {1'b1, field_random()};
      default: return {1'b0, field_random()};
    endcase
  endfunction

  // Layer as the host holds it
  int          job_locals;
  int          job_tiles;
  int          job_rank;
  logic [31:0] job_point[POINTS];
  logic [31:0] job_slot_a[MAX_ENTRIES];
  logic [31:0] job_slot_b[MAX_ENTRIES];
  field_t      job_challenge[MAX_LOCALS + 1];

  // Current round's table
  logic [31:0] host_slot_a[MAX_ENTRIES];
  logic [31:0] host_slot_b[MAX_ENTRIES];

  // Model of the last setup
  field_t model_point[POINTS];
  int     model_locals;
  int     model_tiles;
  int     model_rank;

  function automatic void job_draw(int locals, int tiles, int rank);
    job_locals = locals;
    job_tiles = tiles;
    job_rank = rank;
    foreach (job_point[k])
      job_point[k] = slot_random();
    for (int x = 0; x < MAX_ENTRIES; x++) begin
      job_slot_a[x] = slot_random();
      job_slot_b[x] = slot_random();
    end
    foreach (job_challenge[k])
      job_challenge[k] = field_random();
  endfunction

  function automatic void host_restart();
    for (int x = 0; x < MAX_ENTRIES; x++) begin
      host_slot_a[x] = job_slot_a[x];
      host_slot_b[x] = job_slot_b[x];
    end
  endfunction

  function automatic void model_setup();
    foreach (model_point[k])
      model_point[k] = field_reduce(job_point[k]);
    model_locals = job_locals;
    model_tiles = job_tiles;
    model_rank = job_rank;
  endfunction

  // e(x) of pair x in round i
  function automatic field_t model_factor(int round, int x);
    field_t factor;
    factor = 31'd1;
    for (int k = 0; k < model_tiles; k++)
      factor = field_mul(factor, field_eq(model_point[model_locals + k], model_rank[k]));
    for (int k = 0; k < model_locals - round; k++)
      factor = field_mul(factor, field_eq(model_point[round + k], x[k]));
    return factor;
  endfunction

  function automatic void model_eval(int round, output result_t low, output result_t high);
    field_t sums[3];
    sums = '{default: '0};
    for (int x = 0; x < (1 << (model_locals - round)); x++) begin
      field_t factor;
      field_t a[3];
      field_t b[3];
      factor = model_factor(round, x);
      a[0] = field_reduce(host_slot_a[2 * x]);
      b[0] = field_reduce(host_slot_b[2 * x]);
      a[1] = field_reduce(host_slot_a[2 * x + 1]);
      b[1] = field_reduce(host_slot_b[2 * x + 1]);
      a[2] = field_sub(field_add(a[1], a[1]), a[0]);
      b[2] = field_sub(field_add(b[1], b[1]), b[0]);
      for (int s = 0; s < 3; s++)
        sums[s] = field_add(sums[s], field_mul(factor, field_mul(a[s], b[s])));
    end
    low = {1'b1, 1'b0, sums[1], 1'b0, sums[0]};
    high = {1'b1, 33'd0, sums[2]};
  endfunction

  function automatic result_t model_fold_beat(int x, field_t r);
    field_t a0;
    field_t b0;
    field_t a1;
    field_t b1;
    field_t a;
    field_t b;
    a0 = field_reduce(host_slot_a[2 * x]);
    b0 = field_reduce(host_slot_b[2 * x]);
    a1 = field_reduce(host_slot_a[2 * x + 1]);
    b1 = field_reduce(host_slot_b[2 * x + 1]);
    a = field_add(a0, field_mul(r, field_sub(a1, a0)));
    b = field_add(b0, field_mul(r, field_sub(b1, b0)));
    return {1'b0, 1'b0, b, 1'b0, a};
  endfunction

  // Store a folded value as the next round's entry.
  // The encoding of zero and bit 31 follow the index, so that a rerun sends the same beats.
  function automatic void host_store(int x, result_t beat);
    field_t a;
    field_t b;
    a = beat[30:0];
    b = beat[62:32];
    host_slot_a[x] = {1'(x % 5 == 1), (a == 0 && x % 3 == 0) ? FIELD_P : a};
    host_slot_b[x] = {1'(x % 7 == 2), (b == 0 && x % 3 == 1) ? FIELD_P : b};
  endfunction

  // Beats
  function automatic logic [127:0] config_beat(logic [1:0] pass, int round, field_t challenge);
    logic [127:0] beat;
    beat = '0;
    beat[1:0] = pass;
    beat[5:2] = 4'(round);
    beat[9:6] = 4'(job_locals);
    beat[11:10] = 2'(job_tiles);
    beat[14:12] = 3'(job_rank);
    beat[62:32] = challenge;
    return beat;
  endfunction

  function automatic logic [127:0] point_beat(int group);
    return {job_point[4 * group + 3], job_point[4 * group + 2], job_point[4 * group + 1], job_point[4 * group]};
  endfunction

  function automatic logic [127:0] pair_beat(int x);
    return {host_slot_b[2 * x + 1], host_slot_a[2 * x + 1], host_slot_b[2 * x], host_slot_a[2 * x]};
  endfunction

  function automatic logic [127:0] garbage_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Operand source
  operand_t source_queue[$];
  int gap_percent = 0;
  bit source_flush = 0;

  always @(posedge clk) begin
    bit accept;
    accept = opnd_in_valid && opnd_in_ready;
    if (accept)
      void'(source_queue.pop_front());

    #(DRIVE);
    if (source_flush) begin
      source_queue = {};
      source_flush = 0;
      opnd_in_valid = 0;
    end else if (!opnd_in_valid || accept) begin
      if (source_queue.size() > 0 && !random_percent(gap_percent)) begin
        opnd_in_valid = 1;
        {opnd_in_kind, opnd_in_data} = source_queue[0];
      end else begin
        opnd_in_valid = 0;
        opnd_in_kind = 2'(random_word());
        opnd_in_data = garbage_beat();
      end
    end
  end

  function automatic void send(logic [1:0] kind, logic [127:0] data);
    source_queue.push_back({kind, data});
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain_source();
    while (source_queue.size() > 0)
      @(posedge clk);
  endtask

  // Result sink and port checks
  result_t received[$];
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int stall_left = 0;
  bit stall_low = 0;
  int answer_delay = 0;
  longint stalled_cycles = 0;
  longint digest_compared = 0;

  bit      pin_previous = 0;
  bit      pin_before = 0;
  bit      scan_previous = 0;
  bit      out_valid_previous = 0;
  bit      out_ready_previous = 0;
  result_t out_beat_previous = '0;
  logic [255:0] digest_data_previous = '0;
  bit      digest_valid_previous = 0;
  int      edges_seen = 0;

  always @(posedge clk) begin
    bit reset_acted;
    result_t out_beat;

    // The tile registers its reset pin, except in scan mode
    reset_acted = scan_previous ? !pin_previous : !pin_before;
    out_beat = {opnd_out_kind, opnd_out_data};

    // check the result link
    edges_seen++;
    if (edges_seen >= 3 && reset_acted && opnd_out_valid)
      report_error("opnd_out_valid high after a reset");
    if (edges_seen >= 3 && !reset_acted && out_valid_previous && !out_ready_previous) begin
      if (!opnd_out_valid)
        report_error("opnd_out_valid dropped before its beat moved");
      else if (out_beat != out_beat_previous)
        report_error($sformatf("result beat changed while stalled: %h to %h", out_beat_previous, out_beat));
    end
    if (edges_seen >= 3 && opnd_out_valid && (opnd_out_data[31] || opnd_out_data[63]))
      report_error($sformatf("result beat %h has bit 31 of a value set", opnd_out_data));
    if (opnd_out_valid && !opnd_out_ready)
      stalled_cycles++;
    if (opnd_out_valid && opnd_out_ready)
      received.push_back(out_beat);

    // check the digest
    if (edges_seen >= 3) begin
      if (digest_out_data != digest_data_previous)
        report_error("digest_out_data differs from digest_in_data of the cycle before");
      if (reset_acted && digest_out_valid)
        report_error("digest_out_valid high after a reset");
      else if (!reset_acted && digest_out_valid != digest_valid_previous)
        report_error($sformatf("digest_out_valid is %b, digest_in_valid of the cycle before was %b",
                               digest_out_valid, digest_valid_previous));
      digest_compared++;
    end

    pin_before = pin_previous;
    pin_previous = rst_n;
    scan_previous = scan_mode;
    out_valid_previous = opnd_out_valid;
    out_ready_previous = opnd_out_ready;
    out_beat_previous = out_beat;
    digest_data_previous = digest_in_data;
    digest_valid_previous = digest_in_valid;

    // drive the result ready
    #(DRIVE);
    case (ready_mode)
      READY_ALWAYS: opnd_out_ready = 1;
      READY_RANDOM: opnd_out_ready = random_percent(ready_percent);

      // Raise ready only for a beat already offered, as a receiver may, and drop it after each
      // beat. A tile whose valid waits for ready deadlocks here.
      READY_ON_VALID: begin
        if (opnd_out_ready && out_valid_previous) begin
          opnd_out_ready = 0;
          answer_delay = random_range(0, 3);
        end else if (out_valid_previous && !opnd_out_ready) begin
          if (answer_delay == 0)
            opnd_out_ready = 1;
          else
            answer_delay--;
        end
      end

      default: begin
        if (stall_left == 0) begin
          stall_low = !stall_low;
          stall_left = stall_low ? random_range(16, 160) : random_range(1, 6);
        end
        stall_left--;
        opnd_out_ready = !stall_low;
      end
    endcase

    // drive the digest, valid high in reset
    digest_in_data = {garbage_beat(), garbage_beat()};
    digest_in_valid = !rst_n || random_percent(60);
  end

  // Reset
  task automatic apply_reset(int cycles);
    @(posedge clk);
    #(DRIVE);
    rst_n = 0;
    source_flush = 1;
    wait_cycles(cycles);
    #(DRIVE);
    rst_n = 1;
    wait_cycles(3);
    received = {};
  endtask

  // Passes
  string  run_label = "";
  bit     check_rate = 0;
  longint pass_cycles_worst = 0;
  result_t run_log[$];

  task automatic wait_results(int count, int pairs, string where);
    int limit;
    int waited;
    limit = 3000 + EVAL_CYCLES_PER_PAIR * pairs + 170 * count;
    waited = 0;
    while (received.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received.size() < count) begin
      report_error($sformatf("%s: %0d of %0d result beats after %0d cycles",
                             where, received.size(), count, limit));
      finish_run();
    end
  endtask

  function automatic void check_beat(string where, result_t actual, result_t expected);
    run_log.push_back(actual);
    if (actual !== expected)
      report_error($sformatf("%s: result beat %h, expected %h", where, actual, expected));
  endfunction

  function automatic void start_pass(string where);
    if (received.size() != 0) begin
      report_error($sformatf("%s: %0d result beats arrived outside a pass", where, received.size()));
      received = {};
    end
  endfunction

  function automatic void check_pass_time(string where, longint started, int pairs, int per_pair);
    longint taken;
    taken = cycle - started;
    if (taken > pass_cycles_worst)
      pass_cycles_worst = taken;
    if (check_rate && taken > longint'(per_pair * pairs + PASS_OVERHEAD))
      report_error($sformatf("%s took %0d cycles for %0d pairs", where, taken, pairs));
  endfunction

  task automatic pass_gap(int reserved_percent);
    if (random_percent(reserved_percent)) begin
      int count;
      count = random_range(1, 3);
      repeat (count)
        send(KIND_RESERVED, garbage_beat());
    end
  endtask

  task automatic run_setup(int idle_max);
    send(KIND_CONFIG, config_beat(PASS_SETUP, 1, field_random()));
    for (int group = 0; group < 3; group++) begin
      if (idle_max > 0) begin
        drain_source();
        wait_cycles(random_range(0, idle_max));
      end
      send(KIND_POINT, point_beat(group));
    end
    model_setup();
  endtask

  task automatic run_eval(int round);
    result_t low;
    result_t high;
    int pairs;
    longint started;
    string where;
    where = $sformatf("%s round %0d evaluation", run_label, round);
    pairs = 1 << (job_locals - round);
    start_pass(where);
    started = cycle;
    send(KIND_CONFIG, config_beat(PASS_EVAL, round, field_random()));
    for (int x = 0; x < pairs; x++)
      send(KIND_PAIR, pair_beat(x));
    wait_results(2, pairs, where);
    check_pass_time(where, started, pairs, EVAL_CYCLES_PER_PAIR);
    model_eval(round, low, high);
    check_beat({where, " q(0) q(1)"}, received.pop_front(), low);
    check_beat({where, " q(2)"}, received.pop_front(), high);
  endtask

  task automatic run_fold(int round);
    result_t expected[$];
    int pairs;
    longint started;
    string where;
    where = $sformatf("%s round %0d fold", run_label, round);
    pairs = 1 << (job_locals - round);
    start_pass(where);
    started = cycle;
    send(KIND_CONFIG, config_beat(PASS_FOLD, round, job_challenge[round]));
    for (int x = 0; x < pairs; x++) begin
      send(KIND_PAIR, pair_beat(x));
      expected.push_back(model_fold_beat(x, job_challenge[round]));
    end
    wait_results(pairs, pairs, where);
    check_pass_time(where, started, pairs, FOLD_CYCLES_PER_PAIR);
    for (int x = 0; x < pairs; x++)
      check_beat($sformatf("%s pair %0d", where, x), received.pop_front(), expected[x]);
    for (int x = 0; x < pairs; x++)
      host_store(x, expected[x]);
  endtask

  // Set the link conditions
  task automatic set_link(int mode, int percent, int gaps);
    ready_mode = mode;
    ready_percent = percent;
    gap_percent = gaps;
    stall_left = 0;
    stall_low = 0;
    answer_delay = 0;
    if (mode == READY_ON_VALID)
      opnd_out_ready = 0;
  endtask

  // Run a whole job
  task automatic run_job(int reserved_percent);
    run_log = {};
    host_restart();
    pass_gap(reserved_percent);
    run_setup(0);
    for (int round = 1; round <= job_locals; round++) begin
      pass_gap(reserved_percent);
      run_eval(round);
      pass_gap(reserved_percent);
      run_fold(round);
    end
    drain_source();
    wait_cycles(4);
    start_pass({run_label, " end"});
  endtask

  function automatic void compare_logs(string label, const ref result_t reference[$]);
    if (run_log.size() != reference.size()) begin
      report_error($sformatf("%s gave %0d result beats, the reference run %0d", label, run_log.size(), reference.size()));
      return;
    end
    foreach (reference[k])
      if (run_log[k] !== reference[k]) begin
        report_error($sformatf("%s result beat %0d is %h, the reference run gave %h", label, k, run_log[k], reference[k]));
        return;
      end
  endfunction

  // Tests

  // Reset with the digest running
  task automatic test_digest_resets();
    $display("[%0d] digest: resets with digest_in_valid held high", cycle);
    for (int k = 0; k < 6; k++) begin
      #(DRIVE);
      scan_mode = k[0];
      wait_cycles(random_range(3, 20));
      apply_reset(random_range(1, 8));
      wait_cycles(random_range(1, 10));
    end
    #(DRIVE);
    scan_mode = 0;
    wait_cycles(8);
    $display("[%0d] digest: %0d cycles compared", cycle, digest_compared);
  endtask

  // Repeat one job under back-pressure
  task automatic test_backpressure();
    result_t reference[$];
    int tiles;
    tiles = random_range(0, 3);
    job_draw(MAX_LOCALS, tiles, random_range(0, (1 << tiles) - 1));

    run_label = "clean";
    $display("[%0d] %s: n %0d, t %0d, rank %0d, ready high, no gaps", cycle, run_label, job_locals, job_tiles, job_rank);
    set_link(READY_ALWAYS, 100, 0);
    check_rate = 1;
    run_job(0);
    check_rate = 0;
    reference = run_log;
    $display("[%0d] %s: %0d result beats, longest pass %0d cycles", cycle, run_label, reference.size(), pass_cycles_worst);

    run_label = "random ready";
    $display("[%0d] %s: ready high 40%%, input gaps 30%%, reserved beats between passes", cycle, run_label);
    set_link(READY_RANDOM, 40, 30);
    run_job(30);
    compare_logs(run_label, reference);

    run_label = "long stalls";
    $display("[%0d] %s: ready low for 16 to 160 cycles at a time", cycle, run_label);
    stalled_cycles = 0;
    set_link(READY_STALLS, 0, 10);
    run_job(0);
    compare_logs(run_label, reference);
    $display("[%0d] %s: %0d stalled result cycles", cycle, run_label, stalled_cycles);

    run_label = "ready on valid";
    $display("[%0d] %s: ready raised only after valid, for one beat", cycle, run_label);
    set_link(READY_ON_VALID, 0, 0);
    run_job(0);
    compare_logs(run_label, reference);

    // abandon a stalled pass by reset
    run_label = "reset in a pass";
    begin
      int stop_round;
      stop_round = random_range(1, 3);
      $display("[%0d] %s: reset in round %0d", cycle, run_label, stop_round);
      set_link(READY_STALLS, 0, 0);
      run_log = {};
      host_restart();
      run_setup(0);
      for (int round = 1; round < stop_round; round++) begin
        run_eval(round);
        run_fold(round);
      end
      send(KIND_CONFIG, config_beat(PASS_FOLD, stop_round, job_challenge[stop_round]));
      for (int x = 0; x < (1 << (job_locals - stop_round)); x++)
        send(KIND_PAIR, pair_beat(x));
      wait_cycles(random_range(40, 400));
      apply_reset(random_range(1, 6));
    end
    set_link(READY_RANDOM, 70, 20);
    run_job(0);
    compare_logs(run_label, reference);
  endtask

  // Run the first rounds of a job.
  // Evaluation passes are repeated or left out, as a host may do.
  task automatic run_rounds(int rounds, int idle_max);
    host_restart();
    for (int round = 1; round <= rounds; round++) begin
      int evals;
      evals = random_range(0, 3) == 0 ? random_range(0, 2) : 1;
      repeat (evals) begin
        pass_gap(30);
        run_eval(round);
      end
      pass_gap(30);
      run_fold(round);
    end
    if (rounds < job_locals)
      run_eval(rounds + 1);
    drain_source();
    wait_cycles(random_range(0, idle_max));
  endtask

  // Vary the setups
  task automatic test_setups();
    int shapes[6][2] = '{'{9, 2}, '{9, 3}, '{8, 3}, '{9, 1}, '{7, 3}, '{4, 2}};
    run_label = "setup";
    set_link(READY_RANDOM, 60, 20);
    foreach (shapes[k]) begin
      logic [31:0] pattern;
      int rank;
      rank = random_range(0, (1 << shapes[k][1]) - 1);
      job_draw(shapes[k][0], shapes[k][1], rank);

      // oppose bit 10 of z(10) and of each beat's first coordinate
      pattern = k[0] ? 32'h0000_0400 : 32'h0000_0000;
      job_point[10] = (job_point[10] & ~32'h0000_0400) | pattern;
      for (int group = 0; group < 3; group++)
        job_point[4 * group] = (job_point[4 * group] & ~32'h0000_0400) | (pattern ^ 32'h0000_0400);
      $display("[%0d] %s: n %0d, t %0d, rank %0d, z(10) %h", cycle, run_label, job_locals, job_tiles, job_rank, job_point[10]);

      case (k % 3)
        0: begin
          // abandon another setup by reset
          logic [31:0] kept[POINTS];
          int groups;
          kept = job_point;
          foreach (job_point[j])
            job_point[j] = ~job_point[j];
          groups = random_range(1, 2);
          send(KIND_CONFIG, config_beat(PASS_SETUP, 1, field_random()));
          for (int group = 0; group < groups; group++)
            send(KIND_POINT, point_beat(group));
          drain_source();
          wait_cycles(random_range(0, 6));
          apply_reset(random_range(1, 4));
          job_point = kept;
        end
        1: begin
          // replace another setup before any pass
          logic [31:0] kept[POINTS];
          kept = job_point;
          foreach (job_point[j])
            job_point[j] = slot_random();
          run_setup(4);
          job_point = kept;
        end
        default: begin
        end
      endcase

      run_setup(12);
      run_rounds(random_range(1, 2), 10);
    end

    // set up again within a job
    job_draw(6, 3, random_range(0, 7));
    $display("[%0d] %s: n %0d, t %0d, new setup after round 2", cycle, run_label, job_locals, job_tiles);
    run_setup(8);
    run_rounds(2, 0);
    job_point[10] = slot_random();
    job_point[7] = slot_random();
    run_setup(8);
    run_rounds(job_locals, 0);
  endtask

  // Run every layer size
  task automatic test_sizes();
    run_label = "sizes";
    set_link(READY_RANDOM, 50, 25);
    for (int locals = 1; locals <= MAX_LOCALS; locals++) begin
      int tiles;
      tiles = random_range(0, 3);
      job_draw(locals, tiles, random_range(0, (1 << tiles) - 1));
      $display("[%0d] %s: n %0d, t %0d, rank %0d", cycle, run_label, job_locals, job_tiles, job_rank);
      if (locals > 6) begin
        run_setup(3);
        run_rounds(2, 0);
      end else
        run_job(20);
    end
  endtask

  // Offer a setup in the first cycle after a reset
  task automatic test_reset_release();
    int lengths[2] = '{1, 10};
    run_label = "reset release";
    set_link(READY_ALWAYS, 100, 0);
    #(DRIVE);
    scan_mode = 0;
    foreach (lengths[k]) begin
      int tiles;
      int ready_high;
      int first_high;
      tiles = random_range(0, 3);
      job_draw(random_range(2, 5), tiles, random_range(0, (1 << tiles) - 1));
      $display("[%0d] %s: n %0d, t %0d, rank %0d, whole job before the reset", cycle, run_label, job_locals, job_tiles, job_rank);
      run_job(0);

      // draw the job of the next setup
      job_draw(job_locals, job_tiles, job_rank);
      host_restart();
      $display("[%0d] %s: reset length %0d, new setup offered as rst_n rises", cycle, run_label, lengths[k]);

      // Hold rst_n low with the link idle and check ready from the second low cycle on, because
      // the tile's reset register takes effect one cycle after the pin. Queue the setup in the
      // last low cycle so that the source offers it in the cycle in which rst_n rises.
      ready_high = 0;
      first_high = -1;
      for (int c = 0; c <= lengths[k]; c++) begin
        @(posedge clk);
        #(DRIVE);
        rst_n = (c == lengths[k]);
        #(DRIVE);
        if (c > 0 && opnd_in_ready !== 1'b0) begin
          ready_high++;
          if (first_high < 0)
            first_high = c;
        end
        if (c == lengths[k] - 1)
          run_setup(0);
      end
      if (ready_high > 0)
        report_error($sformatf("%s: opnd_in_ready high in %0d of %0d cycles held in reset, first in cycle %0d after rst_n fell",
                               run_label, ready_high, lengths[k], first_high));
      if (!opnd_in_valid || opnd_in_kind != KIND_CONFIG)
        report_error($sformatf("%s: setup beat not offered in the cycle in which rst_n rose", run_label));

      // check the round sums of the new setup
      run_eval(1);
      drain_source();
      wait_cycles(4);
      start_pass({run_label, " end"});
      $display("[%0d] %s: round 1 sums checked after a %0d-cycle reset", cycle, run_label, lengths[k]);
    end
  endtask

  // Run control
  task automatic finish_run();
    $display("checks: %0d digest cycles, %0d stalled result cycles, %0d clk cycles", digest_compared, stalled_cycles, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;

    // hold the caller
    forever
      @(posedge clk);
  endtask

  always @(posedge clk)
    if (error_count >= 20)
      finish_run();

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    report_error($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    $display("sumcheck_tile_tb: seed %0d, clk period %0.3f ns", seed, clk_period);

    // reset
    rst_n = 0;
    wait_cycles(8);
    #(DRIVE);
    rst_n = 1;
    wait_cycles(4);

    test_digest_resets();
    test_backpressure();
    test_setups();
    test_sizes();
    test_reset_release();
    test_digest_resets();
    finish_run();
  end

endmodule
