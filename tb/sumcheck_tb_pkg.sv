// Sumcheck bench package

`timescale 1ns / 1ps

package sumcheck_tb_pkg;

  localparam logic [30:0] FIELD_P = 31'h7FFF_FFFF;
  localparam logic [30:0] FIELD_HALF = 31'h4000_0000;
  localparam int TILES = 8;
  localparam int BANK_WORDS = 256;
  localparam int POINTS = 12;
  localparam int ARRAY_LANES = 8;

  // register offsets
  localparam logic [7:0] ADDR_COMMAND = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SIZE = 8'h08;
  localparam logic [7:0] ADDR_RANGE = 8'h0C;
  localparam logic [7:0] ADDR_CHALLENGE = 8'h10;
  localparam logic [7:0] ADDR_PASS_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_Q0 = 8'h18;
  localparam logic [7:0] ADDR_Q1 = 8'h1C;
  localparam logic [7:0] ADDR_Q2 = 8'h20;
  localparam logic [7:0] ADDR_POINT0 = 8'h40;

  // command codes
  localparam int CMD_LOAD = 1;
  localparam int CMD_EVAL = 2;
  localparam int CMD_FOLD = 3;
  localparam int CMD_UNLOAD = 4;

  // status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_SEQUENCE_ERROR = 3;
  localparam int STATUS_TLAST_ERROR = 4;
  localparam int STATUS_LOADED = 8;

  typedef logic [30:0] field_t;
  typedef logic [127:0] word_t;
  typedef logic [255:0] beat_t;

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [7:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int other_waits;
  } ahb_op_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    realtime finished;
  } ahb_result_t;

  // Error log shared by the bench modules
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 20)
      $display("[%t] ERROR %s", $realtime, message);
  endfunction

  function automatic string command_name(int code);
    case (code)
      CMD_LOAD: return "LOAD";
      CMD_EVAL: return "EVAL";
      CMD_FOLD: return "FOLD";
      CMD_UNLOAD: return "UNLOAD";
      default: return $sformatf("code %0d", code);
    endcase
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

  // Multilinear equality factor at a field point: z r + (1 - z)(1 - r)
  function automatic field_t field_eq_at(field_t z, field_t r);
    return field_add(field_mul(z, r), field_mul(field_sub(31'd1, z), field_sub(31'd1, r)));
  endfunction

  function automatic field_t field_random();
    field_t value;
    do
      value = field_t'($urandom());
    while (value == FIELD_P);
    return value;
  endfunction

  // Slot values that exercise the input encoding: zero, p - 1, the second zero and bit 31
  function automatic logic [31:0] slot_random(bit edges);
    if (edges && $urandom_range(99) < 40) begin
      case ($urandom_range(5))
        0: return 32'h0000_0000;
        1: return 32'h7FFF_FFFE;
        2: return 32'h7FFF_FFFF;
        3: return 32'h8000_0000;
        4: return 32'hFFFF_FFFF;
        default: return $urandom() | 32'h8000_0000;
      endcase
    end
    return {1'b0, field_random()};
  endfunction

  // Entries whose 2 A(1) - A(0), or 2 (A(1) - A(0)) in a fold, is -2^30 and borrows through bits 0 to 29
  function automatic void borrow_entries(bit fold, output field_t low, output field_t high);
    field_t doubled;
    doubled = field_t'($urandom_range(32'h3FFF_FFFF));
    high = field_mul(doubled, FIELD_HALF);
    low = field_add(doubled, 31'h4000_0000);
    if (fold)
      low = field_mul(low, FIELD_HALF);
  endfunction

  function automatic word_t word_random(bit edges);
    word_t word;
    word = {slot_random(edges), slot_random(edges), slot_random(edges), slot_random(edges)};

    // place a long borrow in the A or the B entries of some pairs
    if (edges && $urandom_range(99) < 20) begin
      field_t low;
      field_t high;
      int slot;
      slot = $urandom_range(1);
      borrow_entries($urandom_range(1), low, high);
      word[32 * slot +: 32] = {1'b0, low};
      word[32 * (slot + 2) +: 32] = {1'b0, high};
    end
    return word;
  endfunction

  function automatic field_t word_slot(word_t word, int index);
    return field_reduce(word[32 * index +: 32]);
  endfunction

  // Degree-2 polynomial through (0, q0), (1, q1), (2, q2), evaluated at r
  function automatic field_t interpolate(field_t q0, field_t q1, field_t q2, field_t r);
    field_t l0;
    field_t l1;
    field_t l2;
    l0 = field_mul(field_mul(field_sub(r, 1), field_sub(r, 2)), FIELD_HALF);
    l1 = field_sub(0, field_mul(r, field_sub(r, 2)));
    l2 = field_mul(field_mul(r, field_sub(r, 1)), FIELD_HALF);
    return field_add(field_add(field_mul(q0, l0), field_mul(q1, l1)), field_mul(q2, l2));
  endfunction

  function automatic int active_count(logic [7:0] mask);
    return $countones(mask);
  endfunction

  function automatic int tile_of_rank(logic [7:0] mask, int rank);
    int seen;
    seen = 0;
    for (int tile = 0; tile < TILES; tile++)
      if (mask[tile]) begin
        if (seen == rank)
          return tile;
        seen++;
      end
    return -1;
  endfunction

  // Core-side state: banks, current bank, round and loaded flag
  class array_model;
    word_t bank[TILES][2][BANK_WORDS];
    bit known[TILES][2][BANK_WORDS];
    int current[TILES];
    bit loaded;
    int round_index;
    int n;
    int t;
    logic [7:0] mask;
    field_t z[POINTS];

    function new();
      for (int tile = 0; tile < TILES; tile++) begin
        current[tile] = 0;
        for (int b = 0; b < 2; b++)
          for (int address = 0; address < BANK_WORDS; address++) begin
            bank[tile][b][address] = '0;
            known[tile][b][address] = 0;
          end
      end
      loaded = 0;
      round_index = 0;
      n = 0;
      t = 0;
      mask = '0;
    endfunction

    static function bit size_valid(int size_n, int size_t, logic [7:0] size_mask);
      return size_mask != 0 && size_n >= 1 && size_n <= 9 && size_n + size_t <= 12;
    endfunction

    function bit round_valid();
      return loaded && round_index <= n;
    endfunction

    function int pairs();
      return 1 << (n - round_index);
    endfunction

    function void load(int size_n, int size_t, logic [7:0] size_mask, int load_words,
                       field_t point[POINTS], word_t words[$]);
      int count;
      count = active_count(size_mask);
      n = size_n;
      t = size_t;
      mask = size_mask;
      z = point;
      for (int index = 0; index < load_words * count && index < words.size(); index++) begin
        int tile;
        tile = tile_of_rank(size_mask, index % count);
        bank[tile][0][index / count] = words[index];
        known[tile][0][index / count] = 1;
      end
      for (int tile = 0; tile < TILES; tile++)
        if (size_mask[tile])
          current[tile] = 0;
      loaded = 1;
      round_index = 1;
    endfunction

    function field_t tile_factor(int rank);
      field_t factor;
      factor = 31'd1;
      for (int k = 0; k < t; k++)
        factor = field_mul(factor, field_eq(z[n + k], rank[k]));
      return factor;
    endfunction

    function field_t pair_factor(int rank, int x);
      field_t factor;
      factor = tile_factor(rank);
      for (int k = 0; k < n - round_index; k++)
        factor = field_mul(factor, field_eq(z[round_index + k], x[k]));
      return factor;
    endfunction

    // Round sums of the current round, or 0 when a word read is unknown
    function bit evaluate(output field_t q[3]);
      q = '{default: '0};
      for (int rank = 0; rank < active_count(mask); rank++) begin
        int tile;
        tile = tile_of_rank(mask, rank);
        for (int x = 0; x < pairs(); x++) begin
          word_t word;
          field_t factor;
          field_t a[3];
          field_t b[3];
          if (!known[tile][current[tile]][x])
            return 0;
          word = bank[tile][current[tile]][x];
          factor = pair_factor(rank, x);
          a[0] = word_slot(word, 0);
          b[0] = word_slot(word, 1);
          a[1] = word_slot(word, 2);
          b[1] = word_slot(word, 3);
          a[2] = field_sub(field_add(a[1], a[1]), a[0]);
          b[2] = field_sub(field_add(b[1], b[1]), b[0]);
          for (int s = 0; s < 3; s++)
            q[s] = field_add(q[s], field_mul(factor, field_mul(a[s], b[s])));
        end
      end
      return 1;
    endfunction

    function void fold(field_t r);
      for (int tile = 0; tile < TILES; tile++) begin
        int source;
        field_t entries[$];
        if (!mask[tile])
          continue;
        source = current[tile];
        for (int x = 0; x < pairs(); x++) begin
          word_t word;
          word = bank[tile][source][x];
          entries.push_back(field_add(word_slot(word, 0), field_mul(r, field_sub(word_slot(word, 2), word_slot(word, 0)))));
          entries.push_back(field_add(word_slot(word, 1), field_mul(r, field_sub(word_slot(word, 3), word_slot(word, 1)))));
        end
        for (int x = 0; x < pairs(); x += 2) begin
          word_t word;
          bit word_known;
          word = '0;
          word[30:0] = entries[2 * x];
          word[62:32] = entries[2 * x + 1];
          word_known = known[tile][source][x];
          if (x + 1 < pairs()) begin
            word[94:64] = entries[2 * x + 2];
            word[126:96] = entries[2 * x + 3];
            word_known = word_known && known[tile][source][x + 1];
          end
          bank[tile][1 - source][x / 2] = word;
          known[tile][1 - source][x / 2] = word_known;
        end
        current[tile] = 1 - source;
      end
      round_index++;
    endfunction

    function void unload(int unload_words, ref word_t words[$], ref bit words_known[$]);
      words = {};
      words_known = {};
      for (int address = 0; address < unload_words; address++)
        for (int rank = 0; rank < active_count(mask); rank++) begin
          int tile;
          tile = tile_of_rank(mask, rank);
          words.push_back(bank[tile][current[tile]][address]);
          words_known.push_back(known[tile][current[tile]][address]);
        end
    endfunction

    // Mark words that an abandoned pass may have written
    function void forget(logic [7:0] tiles, int which, int count);
      for (int tile = 0; tile < TILES; tile++)
        if (tiles[tile])
          for (int address = 0; address < count && address < BANK_WORDS; address++)
            known[tile][which][address] = 0;
    endfunction

    function void core_reset();
      loaded = 0;
      round_index = 0;
      for (int tile = 0; tile < TILES; tile++)
        current[tile] = 0;
    endfunction

    // Weighted sum that the first round's q(0) + q(1) must reproduce
    function field_t layer_claim();
      field_t claim;
      claim = '0;
      for (int rank = 0; rank < active_count(mask); rank++) begin
        int tile;
        field_t tile_sum;
        tile = tile_of_rank(mask, rank);
        tile_sum = '0;
        for (int x = 0; x < (1 << n); x++) begin
          word_t word;
          field_t weight;
          word = bank[tile][0][x / 2];
          weight = 31'd1;
          for (int k = 0; k < n; k++)
            weight = field_mul(weight, field_eq(z[k], x[k]));
          tile_sum = field_add(tile_sum, field_mul(weight, field_mul(word_slot(word, 2 * (x % 2)), word_slot(word, 2 * (x % 2) + 1))));
        end
        claim = field_add(claim, field_mul(tile_factor(rank), tile_sum));
      end
      return claim;
    endfunction
  endclass

  // Verifier side of the protocol
  class host_model;
    field_t z[POINTS + 3];
    field_t claim;
    field_t bound;
    field_t point[$];

    function void start(field_t layer_point[POINTS], field_t first_claim);
      for (int k = 0; k < POINTS + 3; k++)
        z[k] = (k < POINTS) ? layer_point[k] : '0;
      claim = first_claim;
      bound = 31'd1;
      point = {};
    endfunction

    function bit check(int coordinate, field_t q0, field_t q1);
      field_t total;
      total = field_add(field_mul(field_eq(z[coordinate], 0), q0), field_mul(field_eq(z[coordinate], 1), q1));
      return field_mul(bound, total) == claim;
    endfunction

    function void bind_challenge(int coordinate, field_t q0, field_t q1, field_t q2, field_t r);
      field_t weight;
      weight = field_eq_at(z[coordinate], r);
      claim = field_mul(field_mul(bound, weight), interpolate(q0, q1, q2, r));
      bound = field_mul(bound, weight);
      point.push_back(r);
    endfunction
  endclass

  // Multilinear extension, lowest index bit bound first
  function automatic field_t multilinear(field_t values[$], field_t point[$]);
    field_t table_values[$];
    table_values = values;
    foreach (point[k]) begin
      field_t next[$];
      for (int x = 0; x < table_values.size() / 2; x++)
        next.push_back(field_add(table_values[2 * x], field_mul(point[k], field_sub(table_values[2 * x + 1], table_values[2 * x]))));
      table_values = next;
    end
    return table_values[0];
  endfunction

endpackage
