// Self-checking testbench of one translation slice

`timescale 1ns / 1ps

module idt_slice_tb;

`include "idt_hash_matrices.vh"

  localparam int LATENCY = 6;
  localparam int SLOT_PERIOD = 32;
  localparam int WALK_READY_MIN = 255;
  localparam int WALK_READY_MAX = 264;
  localparam int RING = 4096;
  localparam int PIPE = 64;
  localparam int HISTORY = 1024;
  localparam int OFFER_TIMEOUT = 400;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int MAX_ERRORS = 20;

  localparam logic [2:0] OP_PROBE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_STASH_WRITE = 3'd3;
  localparam logic [2:0] OP_STASH_CLEAR = 3'd4;
  localparam logic [2:0] OP_REMAP_WRITE = 3'd5;
  localparam logic [2:0] OP_STASH_READ = 3'd6;
  localparam logic [2:0] OP_NONE = 3'd7;

  localparam int PORT_IDLE = 0;
  localparam int PORT_OFFER = 1;
  localparam int PORT_WAIT = 2;

  localparam logic [8:0][35:0] H0_ROWS = {IDT_H0_ROW8, IDT_H0_ROW7, IDT_H0_ROW6, IDT_H0_ROW5, IDT_H0_ROW4,
                                          IDT_H0_ROW3, IDT_H0_ROW2, IDT_H0_ROW1, IDT_H0_ROW0};
  localparam logic [8:0][35:0] H1_ROWS = {IDT_H1_ROW8, IDT_H1_ROW7, IDT_H1_ROW6, IDT_H1_ROW5, IDT_H1_ROW4,
                                          IDT_H1_ROW3, IDT_H1_ROW2, IDT_H1_ROW1, IDT_H1_ROW0};

  typedef struct packed {
    logic miss;
    logic perr;
    logic [19:0] pasid;
    logic [5:0] index;
  } outcome_t;

  // Ports
  logic clk_core;
  logic rst_n;
  logic in_valid;
  logic [127:0] in_hdr;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_hdr;
  wire out_miss;
  wire out_perr;
  logic upd_valid;
  wire upd_ready;
  logic [2:0] upd_op;
  logic upd_way;
  logic [8:0] upd_bucket;
  logic upd_slot;
  logic [5:0] upd_index;
  logic [63:0] upd_data;
  wire upd_rsp_valid;
  wire [127:0] upd_rsp_data;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  idt_slice dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_hdr(in_hdr),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_hdr(out_hdr),
    .out_miss(out_miss),
    .out_perr(out_perr),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_op(upd_op),
    .upd_way(upd_way),
    .upd_bucket(upd_bucket),
    .upd_slot(upd_slot),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .upd_rsp_valid(upd_rsp_valid),
    .upd_rsp_data(upd_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  real period_ns;
  int seed;
  int edge_limit;
  int errors;
  int edge_now;

  // Reference state of the slice
  logic [63:0] table_entry [0:1][0:511][0:1];
  logic [63:0] stash_entry [0:63];
  logic [15:0] remap_word [0:63];
  int stash_depth;
  bit discovering;

  // Update operations
  logic [2:0] op_code [RING];
  logic op_way [RING];
  logic [8:0] op_bucket [RING];
  logic op_slot [RING];
  logic [5:0] op_index [RING];
  logic [63:0] op_data [RING];
  bit op_check [RING];
  bit op_done [RING];
  bit op_cancelled [RING];
  int op_transfer_edge [RING];
  int op_response_edge [RING];
  int op_last_old [RING];
  int op_first_new [RING];
  logic [127:0] op_response [RING];
  int op_queue [$];
  int next_op_id;
  int port_state;
  int port_op;
  int offer_step;
  int macro_offer_step;
  int last_response_step;
  int next_offer_step;
  int request_spacing;
  int slot_checks [$];

  // Headers in flight
  int flight_head;
  int flight_tail;
  int flight_edge [PIPE];
  logic [127:0] flight_hdr [PIPE];
  outcome_t flight_old [PIPE];
  outcome_t flight_new [PIPE];
  int flight_entry_op [PIPE];
  logic [15:0] flight_word [PIPE][4];
  int flight_remap_op [PIPE];
  bit flight_remap_done [PIPE];
  bit flight_must_hit [PIPE];
  int accept_mark [HISTORY];
  logic [127:0] last_out_hdr;
  bit out_hdr_known;

  // Reset tracking
  bit checking;
  bit reset_held;
  bit in_ready_up;
  bit upd_ready_up;
  bit late_reported;
  int reset_edge;
  int release_edge;
  int in_ready_rise;
  int upd_ready_rise;
  int first_accept;
  int first_transfer;
  int reset_cycles_left;
  int prelude_left;
  int reset_count;

  // Slot rule tracking
  bit valid_run;
  int valid_run_start;
  int last_stall_edge;
  int stall_count;
  bit exact_gap;
  bit gap_armed;
  bit idle_ready_check;
  int window_from;
  int window_to;
  int window_accepts;
  int accept_count;
  int max_latency;
  int lookup_count;
  int hit_count;
  int perr_count;

  // Ingress traffic
  int ingress_percent;
  int miss_percent;
  bit idle_noise;
  logic [35:0] pool [$];
  logic [35:0] directed_keys [$];
  bit must_hit [logic [35:0]];

  // Values driven last cycle
  logic last_rst_n;
  logic last_in_valid;
  logic [127:0] last_in_hdr;
  logic last_in_ready;
  logic last_upd_valid;
  logic last_upd_ready;

  // Engine plan
  logic [63:0] plan_table [0:1][0:511][0:1];
  logic [63:0] plan_stash [0:63];

  // Hash vectors from the reference model
  logic [35:0] hash_vector [0:959];

  // Helpers

  function automatic logic [8:0] bucket_of(int way, logic [35:0] key);
    logic [8:0] bucket;
    for (int row = 0; row < 9; row++)
      bucket[row] = way == 0 ? ^(key & H0_ROWS[row]) : ^(key & H1_ROWS[row]);
    return bucket;
  endfunction

  function automatic logic [63:0] entry_of(logic [35:0] key, logic [19:0] pasid, logic [5:0] index);
    logic [62:0] body;
    body = {index, pasid, 1'b1, key};
    return {^body, body};
  endfunction

  function automatic logic [35:0] key_of(logic [127:0] hdr);
    return {hdr[95:80], hdr[19:0]};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [35:0] random_key();
    logic [63:0] value;
    value = random64();
    return value[35:0];
  endfunction

  function automatic logic [127:0] header_for(logic [35:0] key);
    logic [127:0] hdr;
    hdr = random128();
    hdr[95:80] = key[35:20];
    hdr[19:0] = key[19:0];
    return hdr;
  endfunction

  // PASID bits 8:0 map one to one onto the buckets, so at most 512 tries are needed
  function automatic logic [35:0] key_in_bucket(int way, logic [8:0] bucket, logic [15:0] rid, logic [10:0] upper);
    logic [35:0] key;
    for (int low = 0; low < 512; low++) begin
      key = {rid, upper, low[8:0]};
      if (bucket_of(way, key) == bucket)
        return key;
    end
    return key;
  endfunction

  function automatic string op_name(logic [2:0] code);
    case (code)
      OP_PROBE: return "probe";
      OP_READ: return "read";
      OP_WRITE: return "write";
      OP_STASH_WRITE: return "stash_write";
      OP_STASH_CLEAR: return "stash_clear";
      OP_REMAP_WRITE: return "remap_write";
      OP_STASH_READ: return "stash_read";
      default: return "op 7";
    endcase
  endfunction

  function automatic bit is_macro_op(logic [2:0] code);
    return code == OP_PROBE || code == OP_READ || code == OP_WRITE;
  endfunction

  function automatic bit changes_state(logic [2:0] code);
    return code == OP_WRITE || code == OP_STASH_WRITE || code == OP_STASH_CLEAR || code == OP_REMAP_WRITE;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s edge %0d: %s", test_name, edge_now, message);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reference lookups

  function automatic logic [63:0] table_at(int way, int bucket, int slot, int pending);
    int s;
    logic [63:0] value;
    value = table_entry[way][bucket][slot];
    if (pending >= 0) begin
      s = pending % RING;
      if (op_code[s] == OP_WRITE && op_way[s] == way[0] && op_bucket[s] == bucket[8:0] && op_slot[s] == slot[0])
        value = op_data[s];
    end
    return value;
  endfunction

  function automatic logic [63:0] stash_at(int index, int pending);
    int s;
    logic [63:0] value;
    value = stash_entry[index];
    if (pending >= 0) begin
      s = pending % RING;
      if (op_index[s] == index[5:0] && op_code[s] == OP_STASH_WRITE)
        value = op_data[s];
      if (op_index[s] == index[5:0] && op_code[s] == OP_STASH_CLEAR)
        value = '0;
    end
    return value;
  endfunction

  function automatic logic [15:0] remap_at(int index, int pending);
    int s;
    logic [15:0] value;
    value = remap_word[index];
    if (pending >= 0) begin
      s = pending % RING;
      if (op_code[s] == OP_REMAP_WRITE && op_index[s] == index[5:0])
        value = op_data[s][15:0];
    end
    return value;
  endfunction

  function automatic outcome_t lookup(logic [35:0] key, int pending);
    outcome_t result;
    logic [63:0] entry;
    logic [63:0] first;
    bit found;
    bit bad;
    found = 0;
    bad = 0;
    first = '0;
    for (int n = 0; n < 4 + stash_depth; n++) begin
      if (n < 4)
        entry = table_at(n / 2, int'(bucket_of(n / 2, key)), n % 2, pending);
      else
        entry = stash_at(n - 4, pending);
      if (entry[36] && entry[35:0] == key) begin
        if (^entry)
          bad = 1;
        else if (!found) begin
          found = 1;
          first = entry;
        end
      end
    end
    result.miss = bad || !found;
    result.perr = bad;
    result.pasid = first[56:37];
    result.index = first[62:57];
    return result;
  endfunction

  function automatic logic [127:0] rewritten(logic [127:0] hdr, outcome_t result, logic [15:0] word);
    logic [127:0] out;
    out = hdr;
    if (!result.miss) begin
      out[19:0] = result.pasid;
      out[95:80] = word;
    end
    return out;
  endfunction

  function automatic logic [127:0] probe_response(logic [35:0] key);
    logic [127:0] rsp;
    logic [63:0] entry;
    bit match;
    rsp = '0;
    for (int n = 0; n < 4; n++) begin
      entry = table_entry[n / 2][bucket_of(n / 2, key)][n % 2];
      match = entry[36] && entry[35:0] == key;
      rsp[n] = match;
      rsp[4 + n] = match && ^entry;
      rsp[8 + n] = entry[36];
      rsp[12 + n] = ^entry;
    end
    for (int i = 0; i < stash_depth && i < 32; i++) begin
      entry = stash_entry[i];
      match = entry[36] && entry[35:0] == key;
      rsp[16 + i] = match;
      rsp[48 + i] = match && ^entry;
      rsp[80 + i] = entry[36];
    end
    return rsp;
  endfunction

  // Update requests
  // Fields that an operation does not use carry random values, to expose decode faults.

  function automatic int issue(logic [2:0] code, logic way, logic [8:0] bucket, logic slot, logic [5:0] index,
                               logic [63:0] data, bit check);
    int id;
    int s;
    id = next_op_id;
    next_op_id++;
    s = id % RING;
    op_code[s] = code;
    op_way[s] = way;
    op_bucket[s] = bucket;
    op_slot[s] = slot;
    op_index[s] = index;
    op_data[s] = data;
    op_check[s] = check;
    op_done[s] = 0;
    op_cancelled[s] = 0;
    op_transfer_edge[s] = -1;
    op_response_edge[s] = -1;
    op_last_old[s] = -1000000;
    op_first_new[s] = 1000000;
    op_response[s] = '0;
    op_queue.push_back(id);
    return id;
  endfunction

  function automatic int op_probe(logic [35:0] key);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_PROBE, noise[63], noise[62:54], noise[53], noise[52:47], {noise[27:0], key}, 1);
  endfunction

  function automatic int op_read(int way, logic [8:0] bucket);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_READ, way[0], bucket, noise[0], noise[6:1], random64(), 1);
  endfunction

  function automatic int op_write(int way, logic [8:0] bucket, int slot, logic [63:0] data);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_WRITE, way[0], bucket, slot[0], noise[5:0], data, 1);
  endfunction

  function automatic int op_stash_write(int index, logic [63:0] data);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_STASH_WRITE, noise[0], noise[9:1], noise[10], index[5:0], data, 1);
  endfunction

  function automatic int op_stash_clear(int index);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_STASH_CLEAR, noise[0], noise[9:1], noise[10], index[5:0], random64(), 1);
  endfunction

  function automatic int op_remap_write(int index, logic [15:0] word);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_REMAP_WRITE, noise[0], noise[9:1], noise[10], index[5:0], {noise[63:16], word}, 1);
  endfunction

  function automatic int op_stash_read(int index, bit check);
    logic [63:0] noise;
    noise = random64();
    return issue(OP_STASH_READ, noise[0], noise[9:1], noise[10], index[5:0], random64(), check);
  endfunction

  function automatic int op_none();
    logic [63:0] noise;
    noise = random64();
    return issue(OP_NONE, noise[0], noise[9:1], noise[10], noise[16:11], random64(), 1);
  endfunction

  // Engine plan

  function automatic int plan_write(int way, logic [8:0] bucket, int slot, logic [63:0] data);
    plan_table[way][bucket][slot] = data;
    return op_write(way, bucket, slot, data);
  endfunction

  function automatic int plan_stash_write(int index, logic [63:0] data);
    plan_stash[index] = data;
    return op_stash_write(index, data);
  endfunction

  function automatic int plan_stash_clear(int index);
    plan_stash[index] = '0;
    return op_stash_clear(index);
  endfunction

  function automatic int free_slot(int way, logic [8:0] bucket);
    if (!plan_table[way][bucket][0][36])
      return 0;
    if (!plan_table[way][bucket][1][36])
      return 1;
    return -1;
  endfunction

  function automatic int free_stash_slot();
    for (int i = 0; i < stash_depth; i++)
      if (!plan_stash[i][36])
        return i;
    return -1;
  endfunction

  // Placement in a free slot
  function automatic bit place(logic [63:0] entry);
    int first;
    int way;
    int slot;
    logic [8:0] bucket;
    first = $urandom_range(1, 0);
    for (int n = 0; n < 2; n++) begin
      way = n ^ first;
      bucket = bucket_of(way, entry[35:0]);
      slot = free_slot(way, bucket);
      if (slot >= 0) begin
        void'(plan_write(way, bucket, slot, entry));
        return 1;
      end
    end
    return 0;
  endfunction

  // Engine insert and delete
  function automatic void engine_insert(logic [63:0] entry);
    logic [35:0] key;
    logic [8:0] buckets [2];
    logic [63:0] victim;
    logic [8:0] victim_bucket;
    int parked;
    int spare;
    int slot;
    key = entry[35:0];
    void'(op_probe(key));
    buckets[0] = bucket_of(0, key);
    buckets[1] = bucket_of(1, key);
    for (int way = 0; way < 2; way++)
      for (int n = 0; n < 2; n++)
        if (plan_table[way][buckets[way]][n][36] && plan_table[way][buckets[way]][n][35:0] == key) begin
          void'(plan_write(way, buckets[way], n, entry));
          return;
        end
    for (int i = 0; i < stash_depth; i++)
      if (plan_stash[i][36] && plan_stash[i][35:0] == key) begin
        void'(plan_stash_write(i, entry));
        return;
      end
    parked = free_stash_slot();
    if (parked < 0)
      return;
    void'(plan_stash_write(parked, entry));
    void'(op_read(0, buckets[0]));
    void'(op_read(1, buckets[1]));
    for (int way = 0; way < 2; way++) begin
      slot = free_slot(way, buckets[way]);
      if (slot >= 0) begin
        void'(plan_write(way, buckets[way], slot, entry));
        void'(plan_stash_clear(parked));
        return;
      end
    end
    spare = free_stash_slot();
    if (spare < 0)
      return;
    slot = $urandom_range(1, 0);
    victim = plan_table[0][buckets[0]][slot];
    void'(plan_stash_write(spare, victim));
    void'(plan_write(0, buckets[0], slot, entry));
    void'(plan_stash_clear(parked));
    victim_bucket = bucket_of(1, victim[35:0]);
    slot = free_slot(1, victim_bucket);
    if (slot >= 0) begin
      void'(plan_write(1, victim_bucket, slot, victim));
      void'(plan_stash_clear(spare));
    end
  endfunction

  function automatic void engine_delete(logic [35:0] key);
    logic [8:0] bucket;
    void'(op_probe(key));
    for (int way = 0; way < 2; way++) begin
      bucket = bucket_of(way, key);
      for (int n = 0; n < 2; n++)
        if (plan_table[way][bucket][n][36] && plan_table[way][bucket][n][35:0] == key)
          void'(plan_write(way, bucket, n, '0));
    end
    for (int i = 0; i < stash_depth; i++)
      if (plan_stash[i][36] && plan_stash[i][35:0] == key)
        void'(plan_stash_clear(i));
  endfunction

  // Per-cycle checks and drive

  task automatic begin_reset(int k);
    checking = 1;
    reset_held = 1;
    reset_edge = k;
    release_edge = -1;
    in_ready_up = 0;
    upd_ready_up = 0;
    late_reported = 0;
    first_accept = -1;
    first_transfer = -1;
    reset_count++;
    flight_head = flight_tail;
    out_hdr_known = 0;
    slot_checks.delete();
    if (port_state == PORT_WAIT) begin
      op_cancelled[port_op % RING] = 1;
      op_done[port_op % RING] = 1;
      port_state = PORT_IDLE;
      macro_offer_step = -1;
    end
    for (int way = 0; way < 2; way++)
      for (int bucket = 0; bucket < 512; bucket++)
        for (int n = 0; n < 2; n++)
          table_entry[way][bucket][n] = '0;
    for (int i = 0; i < 64; i++) begin
      stash_entry[i] = '0;
      remap_word[i] = '0;
    end
    valid_run = 0;
    gap_armed = 0;
  endtask

  // rst_n rises just after edge R-1, so a register set at edge k rose k-R+1 cycles later
  task automatic check_rise(string name, int cycles_after);
    if (cycles_after < WALK_READY_MIN)
      fail($sformatf("%s rose %0d cycles after rst_n, before the 256-cycle clearing walk could finish",
                     name, cycles_after));
    if (cycles_after > WALK_READY_MAX)
      fail($sformatf("%s rose %0d cycles after rst_n, later than 264", name, cycles_after));
  endtask

  task automatic check_reset_phase(int k);
    if (reset_held) begin
      if (in_ready)
        fail("in_ready is high while rst_n is low; the slice must accept nothing during reset");
      if (upd_ready)
        fail("upd_ready is high while rst_n is low; the slice must accept nothing during reset");
    end else begin
      if (in_ready && !in_ready_up) begin
        in_ready_up = 1;
        in_ready_rise = k;
        check_rise("in_ready", k - release_edge + 1);
      end
      if (upd_ready && !upd_ready_up) begin
        upd_ready_up = 1;
        upd_ready_rise = k;
        check_rise("upd_ready", k - release_edge + 1);
      end
      if ((!in_ready_up || !upd_ready_up) && k - release_edge + 1 > WALK_READY_MAX && !late_reported) begin
        late_reported = 1;
        fail("in_ready or upd_ready still low 264 cycles after rst_n rose");
      end
    end
    if (reset_held || (!in_ready_up && !upd_ready_up)) begin
      if (out_valid)
        fail("out_valid is high during reset or the clearing walk");
      if (upd_rsp_valid)
        fail("upd_rsp_valid is high during reset or the clearing walk");
    end
  endtask

  task automatic check_ready_low(int k);
    if (!in_ready_up || reset_held || in_ready)
      return;
    if (macro_offer_step < 0 || macro_offer_step >= k)
      fail("in_ready is low with no probe, read or write waiting");
    if (idle_ready_check)
      fail("in_ready is low while the ingress is idle; an update should take a free cycle instead");
  endtask

  task automatic track_stall(int k, logic rst_sampled);
    bit stalled;
    stalled = rst_sampled && in_ready_up && in_ready_rise < k && last_in_valid && !last_in_ready;
    if (rst_sampled && last_in_valid) begin
      if (!valid_run) begin
        valid_run = 1;
        valid_run_start = k;
      end
    end else
      valid_run = 0;
    if (stalled) begin
      if (last_stall_edge >= valid_run_start && k - last_stall_edge < SLOT_PERIOD)
        fail($sformatf("in_ready low at edges %0d and %0d with in_valid high throughout, twice within 32 cycles",
                       last_stall_edge, k));
      if (exact_gap && gap_armed && last_stall_edge >= valid_run_start && k - last_stall_edge != SLOT_PERIOD)
        fail($sformatf("with an update waiting throughout, in_ready fell at edge %0d, %0d cycles after the last time instead of 32",
                       k, k - last_stall_edge));
      gap_armed = exact_gap;
      last_stall_edge = k;
      stall_count++;
    end
    if (!exact_gap)
      gap_armed = 0;
  endtask

  function automatic logic [127:0] expected_response(int s);
    case (op_code[s])
      OP_PROBE: return probe_response(op_data[s][35:0]);
      OP_READ: return {table_entry[op_way[s]][op_bucket[s]][1], table_entry[op_way[s]][op_bucket[s]][0]};
      OP_STASH_READ: return op_index[s] < stash_depth ? {64'b0, stash_entry[op_index[s]]} : '0;
      default: return '0;
    endcase
  endfunction

  task automatic take_response(int k);
    int s;
    logic [127:0] expected;
    logic [127:0] mask;
    if (!upd_rsp_valid)
      return;
    if (port_state != PORT_WAIT) begin
      fail("upd_rsp_valid is high with no update request outstanding");
      return;
    end
    s = port_op % RING;
    op_response_edge[s] = k + 1;
    op_response[s] = upd_rsp_data;
    // Bits 127:64 of a stash_read response are not specified
    mask = op_code[s] == OP_STASH_READ ? {64'b0, {64{1'b1}}} : {128{1'b1}};
    expected = expected_response(s);
    if (op_check[s] && (upd_rsp_data & mask) != (expected & mask))
      fail($sformatf("%s response %h, expected %h", op_name(op_code[s]), upd_rsp_data, expected));
    case (op_code[s])
      OP_WRITE: table_entry[op_way[s]][op_bucket[s]][op_slot[s]] = op_data[s];
      OP_STASH_WRITE: if (!discovering && op_index[s] < stash_depth) stash_entry[op_index[s]] = op_data[s];
      OP_STASH_CLEAR: if (!discovering && op_index[s] < stash_depth) stash_entry[op_index[s]] = '0;
      OP_REMAP_WRITE: remap_word[op_index[s]] = op_data[s][15:0];
      default: ;
    endcase
    op_done[s] = 1;
    port_state = PORT_IDLE;
    last_response_step = k;
    next_offer_step = k + 1 + (request_spacing > 0 ? $urandom_range(request_spacing, 0) : 0);
    if (is_macro_op(op_code[s]))
      macro_offer_step = -1;
    slot_checks.push_back(port_op);
  endtask

  function automatic int pending_change();
    if (port_state == PORT_WAIT && changes_state(op_code[port_op % RING]))
      return port_op;
    return -1;
  endfunction

  task automatic expect_lookup(int k);
    int n;
    int pending;
    logic [35:0] key;
    n = flight_tail % PIPE;
    flight_tail++;
    key = key_of(last_in_hdr);
    pending = pending_change();
    flight_edge[n] = k;
    flight_hdr[n] = last_in_hdr;
    flight_entry_op[n] = pending;
    flight_old[n] = lookup(key, -1);
    flight_new[n] = pending >= 0 ? lookup(key, pending) : flight_old[n];
    flight_remap_done[n] = 0;
    flight_remap_op[n] = -1;
    flight_must_hit[n] = must_hit.exists(key);
    if (first_accept < 0)
      first_accept = k;
  endtask

  task automatic evaluate_remap(int k);
    int n;
    int pending;
    outcome_t result;
    for (int i = flight_head; i < flight_tail; i++) begin
      n = i % PIPE;
      if (flight_edge[n] == k - 3 && !flight_remap_done[n]) begin
        pending = pending_change();
        for (int e = 0; e < 2; e++) begin
          result = e == 0 ? flight_old[n] : flight_new[n];
          flight_word[n][e * 2] = remap_word[result.index];
          flight_word[n][e * 2 + 1] = remap_at(int'(result.index), pending);
        end
        flight_remap_op[n] = pending;
        flight_remap_done[n] = 1;
      end
    end
  endtask

  task automatic observe(int id, int at, bit applied);
    int s;
    s = id % RING;
    if (applied && at < op_first_new[s])
      op_first_new[s] = at;
    if (!applied && at > op_last_old[s])
      op_last_old[s] = at;
    if (op_last_old[s] >= op_first_new[s])
      fail($sformatf("%s (operation %0d) was seen by the lookup of edge %0d but not by the later one of edge %0d",
                     op_name(op_code[s]), id, op_first_new[s], op_last_old[s]));
  endtask

  task automatic compare_header(int n, int k);
    int entry_op;
    int remap_op;
    bit any;
    bit [1:0] entry_seen;
    bit [1:0] remap_seen;
    outcome_t result;
    logic [127:0] expected;
    logic [35:0] key;
    entry_op = flight_entry_op[n];
    remap_op = flight_remap_op[n];
    any = 0;
    entry_seen = 0;
    remap_seen = 0;
    for (int e = 0; e < 2; e++)
      for (int r = 0; r < 2; r++) begin
        if ((e == 1 && entry_op < 0) || (r == 1 && remap_op < 0))
          continue;
        if (entry_op >= 0 && entry_op == remap_op && e == 1 && r == 0)
          continue;
        result = e == 0 ? flight_old[n] : flight_new[n];
        expected = rewritten(flight_hdr[n], result, flight_word[n][e * 2 + r]);
        if (out_hdr == expected && out_miss == result.miss && out_perr == result.perr) begin
          any = 1;
          entry_seen[e] = 1;
          remap_seen[r] = 1;
        end
      end
    key = key_of(flight_hdr[n]);
    if (!any)
      fail($sformatf("header accepted at edge %0d (key %h): out_hdr %h miss %b perr %b, expected %h miss %b perr %b",
                     flight_edge[n], key, out_hdr, out_miss, out_perr,
                     rewritten(flight_hdr[n], flight_old[n], flight_word[n][0]), flight_old[n].miss, flight_old[n].perr));
    if (flight_must_hit[n] && out_miss)
      fail($sformatf("key %h missed at edge %0d while it was live", key, flight_edge[n]));
    if (entry_op >= 0 && entry_seen != 2'b11 && entry_seen != 2'b00)
      observe(entry_op, flight_edge[n], entry_seen[1]);
    if (remap_op >= 0 && remap_seen != 2'b11 && remap_seen != 2'b00)
      observe(remap_op, flight_edge[n] + 3, remap_seen[1]);
    lookup_count++;
    if (!out_miss)
      hit_count++;
    if (out_perr)
      perr_count++;
  endtask

  task automatic check_egress(int k);
    int n;
    int latency;
    if (!out_valid) begin
      if (out_miss || out_perr)
        fail("out_miss or out_perr is high while out_valid is low");
      // out_hdr is the top's egN_hdr, which holds its last value between headers
      if (out_hdr_known && out_hdr != last_out_hdr)
        fail($sformatf("out_hdr changed to %h while out_valid is low, from %h", out_hdr, last_out_hdr));
      if (flight_head != flight_tail) begin
        n = flight_head % PIPE;
        if (k + 1 - flight_edge[n] == LATENCY)
          fail($sformatf("header accepted at edge %0d is not on out_hdr at edge %0d", flight_edge[n], flight_edge[n] + LATENCY));
        if (k + 1 - flight_edge[n] > LATENCY + 4) begin
          fail($sformatf("header accepted at edge %0d never left", flight_edge[n]));
          flight_head++;
        end
      end
      return;
    end
    if (flight_head == flight_tail) begin
      fail("out_valid is high with no header in flight");
      return;
    end
    last_out_hdr = out_hdr;
    out_hdr_known = 1;
    n = flight_head % PIPE;
    latency = k + 1 - flight_edge[n];
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("header accepted at edge %0d left with latency %0d instead of 6", flight_edge[n], latency));
    if (!flight_remap_done[n])
      fail("header left before its remap read");
    else
      compare_header(n, k);
    flight_head++;
  endtask

  // A macro access needs an edge W in its window with no header accepted at W-1, because that header holds the macros
  task automatic finish_slot_checks(int k);
    int id;
    int s;
    int low;
    int high;
    bit free;
    while (slot_checks.size() > 0 && op_response_edge[slot_checks[0] % RING] + LATENCY + 2 <= k) begin
      id = slot_checks.pop_front();
      s = id % RING;
      low = op_transfer_edge[s];
      if (op_last_old[s] + 1 > low)
        low = op_last_old[s] + 1;
      high = op_response_edge[s] - 1;
      if (op_first_new[s] < high)
        high = op_first_new[s];
      if (low > high)
        fail($sformatf("%s (operation %0d, transfer edge %0d, response edge %0d) took effect outside its window, seen from edge %0d, not seen at edge %0d",
                       op_name(op_code[s]), id, op_transfer_edge[s], op_response_edge[s], op_first_new[s], op_last_old[s]));
      else if (is_macro_op(op_code[s])) begin
        free = 0;
        for (int edge_w = low; edge_w <= high; edge_w++)
          if (accept_mark[(edge_w - 1) % HISTORY] != edge_w - 1)
            free = 1;
        if (!free)
          fail($sformatf("%s (operation %0d) between edges %0d and %0d had no cycle without a header in L1",
                         op_name(op_code[s]), id, low, high));
      end
    end
  endtask

  task automatic drive_ingress(bit accepted, logic rst_sampled);
    logic [35:0] key;
    if (last_in_valid && !accepted && rst_sampled) begin
      in_valid = 1;
      in_hdr = last_in_hdr;
      return;
    end
    if (directed_keys.size() > 0) begin
      in_valid = 1;
      in_hdr = header_for(directed_keys.pop_front());
      return;
    end
    if (ingress_percent > 0 && $urandom_range(99, 0) < ingress_percent) begin
      if (pool.size() == 0 || $urandom_range(99, 0) < miss_percent)
        key = random_key();
      else
        key = pool[$urandom_range(pool.size() - 1, 0)];
      in_valid = 1;
      in_hdr = header_for(key);
      return;
    end
    in_valid = 0;
    if (idle_noise)
      in_hdr = random128();
  endtask

  task automatic drive_update(int k);
    int s;
    logic [63:0] noise;
    if (port_state == PORT_OFFER) begin
      if (reset_held || !upd_ready_up)
        offer_step = k;
      if (k - offer_step == OFFER_TIMEOUT)
        fail($sformatf("%s offered for %0d cycles and not taken", op_name(op_code[port_op % RING]), OFFER_TIMEOUT));
      return;
    end
    if (port_state == PORT_WAIT && k - op_transfer_edge[port_op % RING] > RESPONSE_TIMEOUT) begin
      fail($sformatf("no response to %s within %0d cycles", op_name(op_code[port_op % RING]), RESPONSE_TIMEOUT));
      op_cancelled[port_op % RING] = 1;
      op_done[port_op % RING] = 1;
      port_state = PORT_IDLE;
      macro_offer_step = -1;
    end
    if (port_state == PORT_IDLE && op_queue.size() > 0 && k > last_response_step && k >= next_offer_step) begin
      port_op = op_queue.pop_front();
      s = port_op % RING;
      upd_valid = 1;
      upd_op = op_code[s];
      upd_way = op_way[s];
      upd_bucket = op_bucket[s];
      upd_slot = op_slot[s];
      upd_index = op_index[s];
      upd_data = op_data[s];
      port_state = PORT_OFFER;
      offer_step = k;
      if (is_macro_op(op_code[s]))
        macro_offer_step = k;
      return;
    end
    upd_valid = 0;
    if (idle_noise) begin
      noise = random64();
      upd_op = noise[2:0];
      upd_way = noise[3];
      upd_bucket = noise[12:4];
      upd_slot = noise[13];
      upd_index = noise[19:14];
      upd_data = random64();
    end
  endtask

  task automatic drive_prelude();
    logic [63:0] noise;
    noise = random64();
    rst_n = 1;
    in_valid = noise[0];
    in_hdr = random128();
    upd_valid = noise[1];
    upd_op = noise[4:2];
    upd_way = noise[5];
    upd_bucket = noise[14:6];
    upd_slot = noise[15];
    upd_index = noise[21:16];
    upd_data = random64();
    prelude_left--;
  endtask

  task automatic cycle_step();
    int k;
    logic rst_sampled;
    bit accepted;
    bit transferred;

    edge_now++;
    k = edge_now;
    rst_sampled = last_rst_n;
    accepted = checking && rst_sampled && last_in_valid && last_in_ready;
    transferred = checking && rst_sampled && last_upd_valid && last_upd_ready && port_state == PORT_OFFER;

    // Reset
    if (!rst_sampled && !reset_held)
      begin_reset(k);
    else if (rst_sampled && reset_held) begin
      reset_held = 0;
      release_edge = k;
    end

    if (checking) begin
      if (transferred) begin
        op_transfer_edge[port_op % RING] = k;
        port_state = PORT_WAIT;
        if (first_transfer < 0)
          first_transfer = k;
      end
      check_reset_phase(k);
      check_ready_low(k);
      track_stall(k, rst_sampled);
      accept_mark[k % HISTORY] = accepted ? k : -1;
      if (accepted) begin
        accept_count++;
        if (k > window_from && k <= window_to)
          window_accepts++;
      end
      take_response(k);
      if (accepted)
        expect_lookup(k);
      evaluate_remap(k);
      check_egress(k);
      finish_slot_checks(k);
    end

    // Drive for the next edge
    if (prelude_left > 0)
      drive_prelude();
    else begin
      rst_n = reset_cycles_left > 0 ? 1'b0 : 1'b1;
      if (reset_cycles_left > 0)
        reset_cycles_left--;
      drive_ingress(accepted, rst_sampled);
      drive_update(k);
    end

    last_rst_n = rst_n;
    last_in_valid = in_valid;
    last_in_hdr = in_hdr;
    last_in_ready = in_ready;
    last_upd_valid = upd_valid;
    last_upd_ready = upd_ready;
  endtask

  // Sequencing at rising edges

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    while (op_queue.size() != 0 || port_state != PORT_IDLE)
      @(posedge clk_core);
  endtask

  task automatic wait_op(int id);
    while (!op_done[id % RING])
      @(posedge clk_core);
  endtask

  task automatic wait_ready();
    while (!checking || reset_held || !in_ready_up || !upd_ready_up)
      @(posedge clk_core);
  endtask

  task automatic drain();
    ingress_percent = 0;
    while (directed_keys.size() > 0 || flight_head != flight_tail || in_valid)
      @(posedge clk_core);
    cycles(LATENCY + 4);
  endtask

  task automatic pulse_reset(int length);
    reset_cycles_left = length;
    while (reset_cycles_left > 0 || !reset_held)
      @(posedge clk_core);
  endtask

  // The stash depth is a parameter, so we learn it from the slots that keep data
  task automatic start_run(int prelude, int length);
    int ids [64];
    int depth;
    logic [63:0] marker;
    prelude_left = prelude;
    while (prelude_left > 0)
      @(posedge clk_core);
    reset_cycles_left = length;
    wait_ready();
    discovering = 1;
    for (int i = 0; i < 64; i++)
      void'(op_stash_write(i, entry_of({20'hD15C0, 10'd0, i[5:0]}, {14'd0, i[5:0]}, i[5:0])));
    for (int i = 0; i < 64; i++)
      ids[i] = op_stash_read(i, 0);
    wait_idle();
    depth = 0;
    while (depth < 64 && op_response[ids[depth] % RING][63:0] == entry_of({20'hD15C0, 10'd0, depth[5:0]}, {14'd0, depth[5:0]}, depth[5:0]))
      depth++;
    for (int i = depth; i < 64; i++)
      if (op_response[ids[i] % RING][63:0] != '0)
        fail($sformatf("stash_read of slot %0d, at or above the stash depth %0d, returned %h instead of zero",
                       i, depth, op_response[ids[i] % RING][63:0]));
    if (depth < 1 || depth > 32)
      fail($sformatf("stash depth %0d is outside 1 to 32", depth));
    $display("stash depth %0d", depth);
    stash_depth = depth;
    discovering = 0;
    for (int i = 0; i < depth; i++) begin
      stash_entry[i] = entry_of({20'hD15C0, 10'd0, i[5:0]}, {14'd0, i[5:0]}, i[5:0]);
      void'(op_stash_clear(i));
    end
    wait_idle();
  endtask

  task automatic load_remap();
    for (int i = 0; i < 64; i++)
      void'(op_remap_write(i, $urandom_range(65535, 1)));
  endtask

  // Keys over several requester IDs
  task automatic populate(int count, int rids);
    logic [15:0] rid [8];
    logic [19:0] base [8];
    logic [35:0] key;
    logic [63:0] noise;
    for (int r = 0; r < rids; r++) begin
      rid[r] = $urandom_range(65535, 0);
      base[r] = $urandom_range(20'hFFFFF, 0);
    end
    for (int n = 0; n < count; n++) begin
      noise = random64();
      if (n % 2 == 0)
        key = {rid[n % rids], base[n % rids] + 20'(n / 2)};
      else
        key = {rid[n % rids], noise[19:0]};
      if (place(entry_of(key, noise[39:20], noise[45:40])))
        pool.push_back(key);
    end
  endtask

  function automatic logic [35:0] new_pool_key();
    logic [35:0] key;
    key = pool.size() > 0 ? pool[$urandom_range(pool.size() - 1, 0)] : random_key();
    key[19:0] = key[19:0] + 20'($urandom_range(4095, 1));
    return key;
  endfunction

  // Random macro access
  function automatic void random_macro_op();
    logic [35:0] key;
    logic [8:0] bucket;
    logic [63:0] noise;
    int way;
    int slot;
    noise = random64();
    way = noise[0];
    case ($urandom_range(5, 0))
      0, 1: void'(op_probe(pool.size() > 0 && noise[1] ? pool[$urandom_range(pool.size() - 1, 0)] : random_key()));
      2: void'(op_read(way, noise[10:2]));
      3: begin
        key = new_pool_key();
        if (place(entry_of(key, noise[39:20], noise[45:40])))
          pool.push_back(key);
        else
          void'(op_read(way, bucket_of(way, key)));
      end
      4: begin
        bucket = noise[10:2];
        slot = noise[11];
        if (plan_table[way][bucket][slot][36])
          void'(plan_write(way, bucket, slot, entry_of(plan_table[way][bucket][slot][35:0], noise[39:20], noise[45:40])));
        else
          void'(op_read(way, bucket));
      end
      default: begin
        bucket = noise[10:2];
        slot = noise[11];
        void'(plan_write(way, bucket, slot, '0));
      end
    endcase
  endfunction

  // Random engine command
  function automatic void random_command();
    logic [63:0] noise;
    noise = random64();
    case ($urandom_range(9, 0))
      0, 1, 2, 3, 4: begin
        logic [35:0] key;
        key = new_pool_key();
        engine_insert(entry_of(key, noise[19:0], noise[25:20]));
        pool.push_back(key);
      end
      5, 6: if (pool.size() > 0) engine_delete(pool[$urandom_range(pool.size() - 1, 0)]);
      7: void'(op_remap_write(noise[5:0], noise[21:6]));
      8: void'(op_probe(pool.size() > 0 ? pool[$urandom_range(pool.size() - 1, 0)] : random_key()));
      default: void'(op_stash_read($urandom_range(stash_depth - 1, 0), 1));
    endcase
  endfunction

  // Lookups from edge S-1 on were checked against the new state, so a lookup there closes the bracket
  task automatic report_window(int id, string what, int expected_gap);
    int s;
    int first_new;
    int last_edge;
    int lookup_edge;
    s = id % RING;
    wait_op(id);
    cycles(LATENCY + 4);
    first_new = op_first_new[s];
    last_edge = op_response_edge[s] - 1;
    lookup_edge = op_code[s] == OP_REMAP_WRITE ? last_edge - 3 : last_edge;
    if (accept_mark[lookup_edge % HISTORY] == lookup_edge && last_edge < first_new)
      first_new = last_edge;
    $display("%s took effect at edge %0d: last unchanged lookup edge %0d, transfer edge %0d, response edge %0d",
             what, first_new, op_last_old[s], op_transfer_edge[s], op_response_edge[s]);
    if (first_new - op_last_old[s] != expected_gap)
      fail($sformatf("%s: lookups at edges %0d and %0d bracket the change, expected them %0d apart",
                     what, op_last_old[s], first_new, expected_gap));
  endtask

  // Tests

  task automatic test_workload();
    int phase_start;
    real ratio;
    start_run(16, 4);
    load_remap();
    populate(640, 8);
    for (int i = 0; i < 4; i++) begin
      logic [35:0] key;
      key = random_key();
      void'(plan_stash_write(i, entry_of(key, key[19:0] ^ 20'h5A5A5, i[5:0])));
      pool.push_back(key);
    end
    wait_idle();

    // Lookups alone
    miss_percent = 12;
    ingress_percent = 100;
    cycles(16);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    window_from = edge_now + 1;
    window_to = window_from + 2048;
    window_accepts = 0;
    while (edge_now < window_to)
      @(posedge clk_core);
    ratio = real'(window_accepts) / 2048.0;
    $display("FIGURE lookups_per_clock %0.5f", ratio);

    // Lookups with an update waiting throughout
    exact_gap = 1;
    phase_start = stall_count;
    window_to = -1;
    while (window_to < 0 || edge_now < window_to) begin
      if (op_queue.size() < 3)
        random_macro_op();
      if (window_to < 0 && stall_count > phase_start) begin
        window_from = last_stall_edge;
        window_to = last_stall_edge + 64 * SLOT_PERIOD;
        window_accepts = 0;
      end
      @(posedge clk_core);
    end
    exact_gap = 0;
    ratio = real'(window_accepts) / real'(64 * SLOT_PERIOD);
    $display("FIGURE lookups_per_clock_updating %0.5f", ratio);
    wait_idle();

    // Engine commands with bursty ingress
    ingress_percent = 85;
    for (int n = 0; n < 3000; n++) begin
      if (op_queue.size() < 2)
        random_command();
      @(posedge clk_core);
    end
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    wait_idle();
    drain();
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
  endtask

  task automatic test_update_ops();
    logic [35:0] key;
    logic [35:0] other;
    logic [35:0] absent;
    logic [8:0] buckets [2];
    logic [63:0] entry;
    logic [63:0] noise;
    int high;
    int id;
    int bucket;
    int edge_buckets [4] = '{0, 255, 256, 511};
    start_run(16, 4);
    load_remap();
    populate(96, 4);
    ingress_percent = 50;
    miss_percent = 30;
    idle_noise = 1;

    // Both ends of every macro
    for (int way = 0; way < 2; way++)
      foreach (edge_buckets[b])
        for (int slot = 0; slot < 2; slot++) begin
          bucket = edge_buckets[b];
          key = key_in_bucket(way, bucket[8:0], 16'h4000 + 16'(bucket), 11'(slot));
          entry = entry_of(key, 20'(bucket * 7 + slot), 6'(bucket + way));
          void'(plan_write(way, bucket[8:0], slot, entry));
          void'(op_read(way, bucket[8:0]));
          pool.push_back(key);
        end
    for (int n = 0; n < 24; n++) begin
      noise = random64();
      key = key_in_bucket(noise[0], noise[9:1], noise[25:10], noise[36:26]);
      void'(plan_write(noise[0], noise[9:1], noise[37], entry_of(key, noise[57:38], noise[63:58])));
      void'(op_read(noise[0], noise[9:1]));
      void'(op_probe(key));
      pool.push_back(key);
    end
    wait_idle();

    // Probe flags
    key = random_key();
    other = random_key();
    absent = random_key();
    buckets[0] = bucket_of(0, key);
    buckets[1] = bucket_of(1, key);
    high = stash_depth - 1;
    void'(op_probe(key));
    void'(plan_write(0, buckets[0], 1, entry_of(key, 20'h12345, 6'd5)));
    void'(op_probe(key));
    entry = entry_of(key, 20'h12345, 6'd5);
    entry[63] = ~entry[63];
    void'(plan_write(1, buckets[1], 0, entry));
    void'(op_probe(key));
    entry = entry_of(other, 20'h0ABCD, 6'd9);
    entry[63] = ~entry[63];
    void'(plan_write(0, buckets[0], 0, entry));
    entry = entry_of(key, 20'h12345, 6'd5);
    entry[36] = 0;
    void'(plan_write(1, buckets[1], 1, entry));
    void'(op_probe(key));
    void'(op_probe(other));
    void'(plan_stash_write(0, entry_of(key, 20'h12345, 6'd5)));
    entry = entry_of(key, 20'h12345, 6'd5);
    entry[50] = ~entry[50];
    void'(plan_stash_write(high, entry));
    void'(plan_stash_write(2 % stash_depth, entry_of(other, 20'h0ABCD, 6'd9)));
    void'(op_probe(key));
    void'(op_probe(other));
    void'(op_probe(absent));
    for (int i = 0; i < stash_depth; i++)
      void'(op_stash_read(i, 1));
    pool.push_back(key);
    pool.push_back(other);
    wait_idle();
    cycles(64);

    // Stash indices beyond the depth
    for (int index = stash_depth; index < 64; index += (index < 34 ? 1 : 7)) begin
      key = random_key();
      void'(op_stash_write(index, entry_of(key, 20'hFEED0, 6'd1)));
      void'(op_stash_read(index, 1));
      void'(op_probe(key));
      void'(op_stash_clear(index));
      void'(op_stash_read(index % 32 < stash_depth ? index % 32 : 0, 1));
      pool.push_back(key);
    end
    wait_idle();

    // Code 7
    for (int n = 0; n < 8; n++) begin
      id = op_none();
      void'(op_read(op_way[id % RING], op_bucket[id % RING]));
      void'(op_stash_read(op_index[id % RING] < stash_depth ? op_index[id % RING] : 0, 1));
    end
    wait_idle();

    // Reads after writes
    for (int n = 0; n < 16; n++) begin
      noise = random64();
      key = pool[$urandom_range(pool.size() - 1, 0)];
      if (place(entry_of(key, noise[19:0], noise[25:20])))
        void'(op_read(0, bucket_of(0, key)));
      void'(op_probe(key));
      void'(op_remap_write(noise[31:26], noise[47:32]));
      void'(plan_stash_write($urandom_range(stash_depth - 1, 0), entry_of(key, noise[19:0], noise[25:20])));
      void'(op_probe(key));
    end
    wait_idle();

    // Spaced engine commands
    ingress_percent = 70;
    request_spacing = 3;
    for (int n = 0; n < 1200; n++) begin
      if (op_queue.size() < 2)
        random_command();
      @(posedge clk_core);
    end
    wait_idle();
  endtask

  task automatic test_ordering();
    logic [35:0] key;
    logic [8:0] buckets [2];
    logic [63:0] entry;
    int id;
    start_run(16, 4);
    load_remap();
    populate(64, 4);
    key = random_key();
    buckets[0] = bucket_of(0, key);
    buckets[1] = bucket_of(1, key);
    void'(plan_write(0, buckets[0], 0, entry_of(key, 20'h11111, 6'd7)));
    void'(op_remap_write(7, 16'hA001));
    wait_idle();

    // One key looked up at every edge
    pool.delete();
    pool.push_back(key);
    miss_percent = 0;
    ingress_percent = 100;
    cycles(40);
    id = plan_write(0, buckets[0], 0, '0);
    report_window(id, "write that removes the key", 2);
    id = plan_stash_write(3, entry_of(key, 20'h22222, 6'd7));
    report_window(id, "stash_write that adds the key", 1);
    id = plan_write(1, buckets[1], 1, entry_of(key, 20'h33333, 6'd7));
    report_window(id, "write of a way copy ahead of the stash copy", 2);
    id = plan_stash_clear(3);
    cycles(40);
    id = op_remap_write(7, 16'hB002);
    report_window(id, "remap_write of the key's remap word", 1);
    id = plan_write(1, buckets[1], 1, entry_of(key, 20'h44444, 6'd9));
    report_window(id, "write of a new translation", 2);
    id = op_remap_write(9, 16'hC003);
    report_window(id, "remap_write, counted at edge A+3", 1);
    entry = entry_of(key, 20'h44444, 6'd9);
    entry[63] = ~entry[63];
    id = plan_stash_write(stash_depth - 1, entry);
    report_window(id, "stash_write of a copy that fails parity", 1);
    id = plan_stash_clear(stash_depth - 1);
    report_window(id, "stash_clear of that copy", 1);
    id = plan_stash_write(0, entry_of(key, 20'h55555, 6'd9));
    cycles(40);
    id = plan_write(1, buckets[1], 1, '0);
    report_window(id, "write that leaves only the stash copy", 2);
    id = plan_stash_clear(0);
    report_window(id, "stash_clear of the last copy", 1);

    // Bursty ingress, several keys
    pool.push_back(random_key());
    ingress_percent = 75;
    for (int n = 0; n < 40; n++) begin
      entry = entry_of(key, 20'($urandom), 6'($urandom));
      case (n % 5)
        0: void'(plan_write(n % 2, buckets[n % 2], $urandom_range(1, 0), entry));
        1: void'(plan_stash_write($urandom_range(stash_depth - 1, 0), entry));
        2: void'(op_remap_write(entry[62:57], 16'($urandom)));
        3: void'(plan_stash_clear($urandom_range(stash_depth - 1, 0)));
        default: void'(plan_write(n % 2, buckets[n % 2], $urandom_range(1, 0), '0));
      endcase
      wait_idle();
      cycles($urandom_range(12, 0));
    end
  endtask

  task automatic test_relocation();
    logic [35:0] key;
    logic [35:0] incoming;
    logic [35:0] filler;
    logic [8:0] home;
    logic [8:0] away;
    logic [63:0] entry;
    logic [63:0] incoming_entry;
    logic [63:0] filler_entry;
    logic [63:0] noise;
    int parked;
    int spare;
    int id;
    start_run(16, 4);
    load_remap();
    populate(128, 4);
    wait_idle();
    miss_percent = 0;

    for (int round = 0; round < 10; round++) begin
      noise = random64();
      key = random_key();
      home = bucket_of(0, key);
      away = bucket_of(1, key);
      entry = entry_of(key, noise[19:0], noise[25:20]);
      filler = key_in_bucket(0, home, noise[41:26], noise[52:42]);
      filler_entry = entry_of(filler, noise[19:0] ^ 20'h0F0F0, 6'(round));
      incoming = key_in_bucket(0, home, ~noise[41:26], noise[63:53]);
      incoming_entry = entry_of(incoming, ~noise[19:0], 6'(round + 1));
      parked = round % stash_depth;
      spare = (round + 1) % stash_depth;

      // Key and filler in way 0
      drain();
      void'(plan_write(0, home, 0, entry));
      void'(plan_write(0, home, 1, filler_entry));
      void'(plan_write(1, away, 0, '0));
      id = plan_write(1, away, 1, '0);
      wait_op(id);
      must_hit[key] = 1;
      must_hit[filler] = 1;
      pool.delete();
      pool.push_back(key);
      ingress_percent = round < 6 ? 100 : 75;
      cycles(8);

      // Way 0 to way 1 and back
      void'(plan_stash_write(parked, entry));
      void'(plan_write(1, away, 1, entry));
      void'(plan_write(0, home, 0, '0));
      void'(plan_stash_clear(parked));
      void'(plan_stash_write(parked, entry));
      void'(plan_write(0, home, 0, entry));
      void'(plan_write(1, away, 1, '0));
      void'(plan_stash_clear(parked));

      // Parked, drained, moved home
      void'(plan_stash_write(spare, entry));
      void'(plan_write(0, home, 0, '0));
      void'(plan_write(1, away, 0, entry));
      void'(plan_stash_clear(spare));
      void'(plan_stash_write(spare, entry));
      void'(plan_write(1, away, 0, '0));
      void'(plan_write(0, home, 0, entry));
      void'(plan_stash_clear(spare));
      wait_idle();

      // Kick by an incoming key
      pool.push_back(incoming);
      pool.push_back(filler);
      id = plan_stash_write(parked, incoming_entry);
      wait_op(id);
      must_hit[incoming] = 1;
      void'(plan_stash_write(spare, entry));
      void'(plan_write(0, home, 0, incoming_entry));
      void'(plan_stash_clear(parked));
      void'(plan_write(1, away, 1, entry));
      void'(plan_stash_clear(spare));
      wait_idle();
      cycles(16);

      must_hit.delete(key);
      must_hit.delete(filler);
      must_hit.delete(incoming);
      drain();
      void'(plan_write(0, home, 0, '0));
      void'(plan_write(0, home, 1, '0));
      void'(plan_write(1, away, 1, '0));
      wait_idle();
    end
  endtask

  task automatic test_parity();
    logic [35:0] keys [10];
    logic [8:0] buckets [10][2];
    logic [63:0] good [10];
    logic [63:0] bad [10];
    logic [63:0] entry;
    int high;
    int flip;
    start_run(16, 4);
    load_remap();
    populate(64, 4);
    high = stash_depth - 1;
    for (int n = 0; n < 10; n++) begin
      keys[n] = random_key();
      buckets[n][0] = bucket_of(0, keys[n]);
      buckets[n][1] = bucket_of(1, keys[n]);
      good[n] = entry_of(keys[n], 20'($urandom), 6'(n));
      bad[n] = good[n];
      bad[n][63] = ~bad[n][63];
    end

    // Single copies
    void'(plan_write(0, buckets[0][0], 0, good[0]));
    void'(plan_write(0, buckets[1][0], 1, bad[1]));
    void'(plan_write(1, buckets[2][1], 0, bad[2]));
    void'(plan_write(1, buckets[3][1], 1, bad[3]));
    void'(plan_stash_write(0, bad[4]));
    void'(plan_stash_write(high, bad[5]));
    // Good and bad copies
    void'(plan_write(0, buckets[6][0], 1, good[6]));
    void'(plan_write(1, buckets[6][1], 0, bad[6]));
    void'(plan_write(1, buckets[7][1], 1, good[7]));
    void'(plan_stash_write(1, bad[7]));
    void'(plan_stash_write(2, good[8]));
    void'(plan_write(0, buckets[8][0], 0, bad[8]));
    // Neighbours and invalid entries
    void'(plan_write(0, buckets[9][0], 0, good[9]));
    entry = good[0];
    entry[20] = ~entry[20];
    void'(plan_write(0, buckets[9][0], 1, entry));
    entry = good[9];
    entry[36] = 0;
    void'(plan_write(1, buckets[9][1], 0, entry));
    for (int n = 0; n < 10; n++) begin
      void'(op_probe(keys[n]));
      pool.push_back(keys[n]);
    end
    void'(op_probe(entry[35:0] ^ 36'h1));
    wait_idle();

    miss_percent = 5;
    ingress_percent = 100;
    cycles(400);

    // Payload, key and valid flips
    for (int n = 0; n < 10; n++) begin
      entry = good[n];
      case (n % 4)
        0: entry[40] = ~entry[40];
        1: entry[60] = ~entry[60];
        2: entry[3] = ~entry[3];
        default: entry[36] = ~entry[36];
      endcase
      void'(plan_write(n % 2, buckets[n][n % 2], 1, entry));
      void'(op_probe(keys[n]));
      void'(op_probe(entry[35:0]));
      pool.push_back(entry[35:0]);
    end
    wait_idle();
    cycles(200);

    // Repair in place, then delete
    for (int n = 0; n < 10; n++) begin
      for (int way = 0; way < 2; way++)
        for (int slot = 0; slot < 2; slot++)
          if (plan_table[way][buckets[n][way]][slot][35:0] == keys[n] && plan_table[way][buckets[n][way]][slot][36])
            void'(plan_write(way, buckets[n][way], slot, good[n]));
      for (int i = 0; i < stash_depth; i++)
        if (plan_stash[i][35:0] == keys[n] && plan_stash[i][36])
          void'(plan_stash_write(i, good[n]));
      void'(op_probe(keys[n]));
    end
    wait_idle();
    cycles(200);
    for (int n = 0; n < 10; n += 2)
      engine_delete(keys[n]);
    wait_idle();
    cycles(100);
    ingress_percent = 60;
    for (int n = 0; n < 600; n++) begin
      if (op_queue.size() < 2) begin
        entry = entry_of(keys[$urandom_range(9, 0)], 20'($urandom), 6'($urandom));
        flip = $urandom_range(63, 37);
        if ($urandom_range(1, 0))
          entry[flip] = ~entry[flip];
        engine_insert(entry);
      end
      @(posedge clk_core);
    end
    wait_idle();
  endtask

  task automatic test_slot_rule();
    int stalls_before;
    int start_edge;
    int accepted_before;
    start_run(16, 4);
    load_remap();
    populate(256, 8);
    wait_idle();
    miss_percent = 20;
    idle_noise = 1;

    // Saturated ingress and updates
    ingress_percent = 100;
    cycles(20);
    exact_gap = 1;
    stalls_before = stall_count;
    start_edge = edge_now;
    accepted_before = accept_count;
    while (edge_now < start_edge + 80 * SLOT_PERIOD) begin
      if (op_queue.size() < 3)
        random_macro_op();
      @(posedge clk_core);
    end
    exact_gap = 0;
    $display("macro accesses waiting throughout: %0d stalls and %0d headers in %0d cycles",
             stall_count - stalls_before, accept_count - accepted_before, edge_now - start_edge);
    if (stall_count - stalls_before < 79 || stall_count - stalls_before > 81)
      fail($sformatf("%0d stalls in 80 windows of 32 cycles with an update always waiting",
                     stall_count - stalls_before));
    wait_idle();

    // Stash and remap only
    stalls_before = stall_count;
    for (int n = 0; n < 200; n++) begin
      case (n % 4)
        0: void'(plan_stash_write(n % stash_depth, entry_of(random_key(), 20'(n), 6'(n))));
        1: void'(op_remap_write(n % 64, 16'($urandom)));
        2: void'(op_stash_read(n % stash_depth, 1));
        default: void'(plan_stash_clear((n - 3) % stash_depth));
      endcase
    end
    wait_idle();
    if (stall_count != stalls_before)
      fail("stash and remap operations lowered in_ready");

    // Idle ingress
    drain();
    cycles(8);
    idle_ready_check = 1;
    for (int n = 0; n < 60; n++)
      random_macro_op();
    wait_idle();
    cycles(4);
    idle_ready_check = 0;

    // Bursty ingress
    for (int burst = 0; burst < 24; burst++) begin
      ingress_percent = burst % 3 == 0 ? 100 : $urandom_range(98, 60);
      for (int n = 0; n < 100; n++) begin
        if (op_queue.size() < 2) begin
          if ($urandom_range(3, 0) == 0)
            random_command();
          else
            random_macro_op();
        end
        @(posedge clk_core);
      end
    end
    wait_idle();
  endtask

  task automatic forget_plan();
    op_queue.delete();
    pool.delete();
    for (int way = 0; way < 2; way++)
      for (int bucket = 0; bucket < 512; bucket++)
        for (int slot = 0; slot < 2; slot++)
          plan_table[way][bucket][slot] = '0;
    for (int i = 0; i < 64; i++)
      plan_stash[i] = '0;
  endtask

  task automatic check_reset_entry(string what);
    wait_ready();
    cycles(4);
    if (first_accept != in_ready_rise + 1)
      fail($sformatf("%s: first header accepted at edge %0d, not at the first edge with in_ready high (%0d)",
                     what, first_accept, in_ready_rise + 1));
    if (first_transfer != upd_ready_rise + 1)
      fail($sformatf("%s: first update taken at edge %0d, not at the first edge with upd_ready high (%0d)",
                     what, first_transfer, upd_ready_rise + 1));
    $display("%s: rst_n low from edge %0d, high at %0d, in_ready rose at %0d, upd_ready at %0d", what, reset_edge,
             release_edge, in_ready_rise, upd_ready_rise);
  endtask

  // Nonzero remap words and a full stash, so that a missed clear shows
  task automatic fill_remap_and_stash();
    load_remap();
    for (int i = 0; i < stash_depth; i++)
      void'(plan_stash_write(i, entry_of(random_key(), 20'($urandom), 6'($urandom))));
  endtask

  // Stash and remap table after a reset
  // No operation reads the remap table, so we show each word through a hit on an entry with that index.
  task automatic check_cleared(string what);
    logic [35:0] keys [64];
    logic [63:0] noise;
    int percent;
    int lookups_before;
    percent = ingress_percent;
    ingress_percent = 0;
    for (int i = 0; i < stash_depth; i++)
      void'(op_stash_read(i, 1));
    noise = random64();
    for (int i = 0; i < 64; i++) begin
      keys[i] = {noise[15:0], noise[26:16], 3'b000, i[5:0]};
      if (!place(entry_of(keys[i], noise[46:27] ^ 20'(i), i[5:0])))
        fail($sformatf("%s: no free slot for the entry with remap index %0d", what, i));
    end
    wait_idle();

    // Every index looked up
    for (int i = 0; i < 64; i++)
      if (remap_word[i] != '0)
        fail($sformatf("%s: remap word %0d was written before its cleared value was seen", what, i));
    lookups_before = lookup_count;
    for (int i = 0; i < 64; i++) begin
      must_hit[keys[i]] = 1;
      directed_keys.push_back(keys[i]);
    end
    drain();
    if (lookup_count - lookups_before < 64)
      fail($sformatf("%s: %0d of the 64 remap lookups were checked", what, lookup_count - lookups_before));
    for (int i = 0; i < 64; i++) begin
      must_hit.delete(keys[i]);
      pool.push_back(keys[i]);
    end
    ingress_percent = percent;
  endtask

  task automatic busy_cycles(int count, int percent);
    ingress_percent = percent;
    for (int n = 0; n < count; n++) begin
      if (op_queue.size() < 2)
        random_command();
      @(posedge clk_core);
    end
  endtask

  task automatic test_reset();
    logic [35:0] keys [2048];
    logic [15:0] rid [4];
    logic [10:0] upper;
    logic [63:0] noise;
    int way;
    int slot;
    start_run(40, 2);
    for (int r = 0; r < 4; r++)
      rid[r] = 16'h1000 * 16'(r + 1) + 16'($urandom_range(4095, 0));
    upper = 11'($urandom);

    // Everything filled
    for (int n = 0; n < 2048; n++) begin
      keys[n] = {rid[n / 512], upper, n[8:0]};
      way = n / 1024;
      slot = (n / 512) % 2;
      noise = random64();
      void'(plan_write(way, bucket_of(way, keys[n]), slot, entry_of(keys[n], noise[19:0], noise[25:20])));
    end
    for (int i = 0; i < stash_depth; i++)
      void'(plan_stash_write(i, entry_of(keys[i * 61], 20'(i), 6'(i))));
    load_remap();
    wait_idle();
    for (int n = 0; n < 2048; n += 8)
      pool.push_back(keys[n]);

    // Two cycles during a write
    miss_percent = 10;
    ingress_percent = 100;
    cycles(50);
    void'(op_write(0, 9'd3, 0, entry_of(keys[5], 20'h1, 6'd1)));
    while (port_state != PORT_WAIT)
      @(posedge clk_core);
    pulse_reset(2);
    forget_plan();
    void'(op_stash_read(0, 1));
    void'(plan_stash_write(0, entry_of(keys[0], 20'hABCDE, 6'd0)));
    check_reset_entry("reset of 2 cycles during a write");
    cycles(40);

    // Everything reads as zero
    drain();
    for (int n = 0; n < 2048; n++)
      directed_keys.push_back(keys[n]);
    drain();
    for (int n = 0; n < 64; n++)
      void'(op_read(n % 2, 9'(n * 8 + n / 8)));
    check_cleared("reset of 2 cycles during a write");

    // Nine cycles during a stash write
    for (int n = 0; n < 2048; n += 16)
      pool.push_back(keys[n]);
    busy_cycles(300, 70);
    wait_idle();
    fill_remap_and_stash();
    void'(plan_stash_write(stash_depth / 2, entry_of(keys[7], 20'h9, 6'd9)));
    while (op_queue.size() > 0 || port_state != PORT_WAIT)
      @(posedge clk_core);
    ingress_percent = 100;
    pulse_reset(9);
    forget_plan();
    void'(op_probe(keys[1]));
    check_reset_entry("reset of 9 cycles during a stash write");
    check_cleared("reset of 9 cycles during a stash write");

    // Again in the middle of the clearing walk
    busy_cycles(300, 80);
    wait_idle();
    fill_remap_and_stash();
    for (int n = 0; n < 3; n++)
      random_macro_op();
    while (op_queue.size() > 0)
      @(posedge clk_core);
    ingress_percent = 100;
    pulse_reset(2);
    forget_plan();
    cycles(100);
    pulse_reset(3);
    forget_plan();
    void'(op_write(1, 9'd511, 1, entry_of(keys[2047], 20'h7, 6'd3)));
    check_reset_entry("reset of 3 cycles during the clearing walk");
    check_cleared("reset of 3 cycles during the clearing walk");
    busy_cycles(300, 90);
    wait_idle();
  endtask

  task automatic test_stash();
    logic [35:0] keys [32];
    logic [35:0] base;
    logic [8:0] bucket;
    logic [63:0] entry;
    int id;
    start_run(16, 4);
    load_remap();
    populate(64, 4);
    wait_idle();
    miss_percent = 0;

    // Every slot alone, the highest included
    for (int i = 0; i < stash_depth; i++) begin
      keys[i] = random_key();
      pool.delete();
      pool.push_back(keys[i]);
      ingress_percent = 100;
      id = plan_stash_write(i, entry_of(keys[i], 20'($urandom), 6'(i)));
      wait_op(id);
      cycles(12);
    end

    // All slots full
    pool.delete();
    for (int i = 0; i < stash_depth; i++)
      pool.push_back(keys[i]);
    miss_percent = 10;
    cycles(300);
    for (int i = 0; i < stash_depth; i++) begin
      void'(op_probe(keys[i]));
      void'(op_stash_read(i, 1));
    end
    wait_idle();

    // One-bit key differences
    base = random_key();
    bucket = bucket_of(0, base);
    pool.delete();
    pool.push_back(base);
    for (int bit_index = 0; bit_index < 36; bit_index++)
      pool.push_back(base ^ (36'h1 << bit_index));
    miss_percent = 0;
    for (int i = 0; i < stash_depth; i++)
      void'(plan_stash_write(i, entry_of(base ^ (36'h1 << ((i * 7) % 36)), 20'(i), 6'(i))));
    wait_idle();
    cycles(200);
    for (int bit_index = 0; bit_index < 36; bit_index += 5) begin
      void'(plan_write(0, bucket, bit_index % 2, entry_of(base ^ (36'h1 << bit_index), 20'(bit_index), 6'd3)));
      void'(plan_write(1, bucket_of(1, base), bit_index % 2, entry_of(base ^ (36'h1 << (35 - bit_index)), 20'(bit_index), 6'd4)));
      wait_idle();
      cycles(20);
    end
    void'(plan_stash_write(stash_depth - 1, entry_of(base, 20'hBA5E0, 6'd5)));
    wait_idle();
    cycles(100);

    // Copy priority
    void'(plan_stash_write(stash_depth / 2, entry_of(base, 20'h0F00D, 6'd6)));
    wait_idle();
    cycles(40);
    void'(plan_write(1, bucket_of(1, base), 1, entry_of(base, 20'h0CAFE, 6'd7)));
    wait_idle();
    cycles(40);
    void'(plan_write(1, bucket_of(1, base), 0, entry_of(base, 20'h0BEEF, 6'd8)));
    wait_idle();
    cycles(40);
    void'(plan_write(0, bucket, 1, entry_of(base, 20'h0DEAD, 6'd9)));
    wait_idle();
    cycles(40);
    void'(plan_write(0, bucket, 0, entry_of(base, 20'h0FACE, 6'd10)));
    wait_idle();
    cycles(40);

    // Invalid copies
    entry = entry_of(base, 20'h11111, 6'd11);
    entry[36] = 0;
    void'(plan_write(0, bucket, 0, entry));
    void'(plan_stash_write(0, entry));
    wait_idle();
    cycles(40);

    // Clear every slot, lowest first
    for (int i = 0; i < stash_depth; i++) begin
      id = plan_stash_clear(i);
      wait_op(id);
      cycles(3);
    end
    cycles(40);
  endtask

  task automatic test_random();
    start_run(24, 3);
    load_remap();
    populate(400, 8);
    idle_noise = 1;
    for (int n = 0; n < 9000; n++) begin
      if (n % 500 == 0) begin
        ingress_percent = $urandom_range(100, 40);
        miss_percent = $urandom_range(40, 0);
        request_spacing = $urandom_range(4, 0);
      end
      if (op_queue.size() < 2) begin
        if ($urandom_range(2, 0) == 0)
          random_macro_op();
        else
          random_command();
      end
      // A remap or stash write still offered at the reset would land after it and hide that word
      if (n == 4500) begin
        op_queue.delete();
        random_macro_op();
        while (op_queue.size() > 0)
          @(posedge clk_core);
        pulse_reset($urandom_range(6, 2));
        op_queue.delete();
        for (int way = 0; way < 2; way++)
          for (int bucket = 0; bucket < 512; bucket++)
            for (int slot = 0; slot < 2; slot++)
              plan_table[way][bucket][slot] = '0;
        for (int i = 0; i < 64; i++)
          plan_stash[i] = '0;
        pool.delete();
        wait_ready();
        check_cleared("reset in mid-traffic");
        load_remap();
        populate(200, 8);
      end
      @(posedge clk_core);
    end
    wait_idle();
  endtask

  // Hash vectors of the reference model

  task automatic check_hash_vectors();
    int checked;
    for (int n = 0; n < 960; n++)
      hash_vector[n] = 36'hFFF;
    $readmemh("tests/cases/hash_vectors.hex", hash_vector);
    checked = 0;
    for (int n = 0; n < 320; n++) begin
      if (hash_vector[3 * n + 1] > 36'h1FF || hash_vector[3 * n + 2] > 36'h1FF) begin
        fail($sformatf("tests/cases/hash_vectors.hex has no valid line %0d", n + 1));
        break;
      end
      if (bucket_of(0, hash_vector[3 * n]) != hash_vector[3 * n + 1][8:0] ||
          bucket_of(1, hash_vector[3 * n]) != hash_vector[3 * n + 2][8:0])
        fail($sformatf("bench hash of key %h differs from the reference model", hash_vector[3 * n]));
      checked++;
    end
    if (checked != 320)
      fail("hash vectors incomplete");
  endtask

  // Start-up

  task automatic init_bench();
    errors = 0;
    edge_now = 0;
    stash_depth = 0;
    discovering = 0;
    next_op_id = 0;
    port_state = PORT_IDLE;
    port_op = 0;
    offer_step = 0;
    macro_offer_step = -1;
    last_response_step = -1;
    next_offer_step = 0;
    request_spacing = 0;
    flight_head = 0;
    flight_tail = 0;
    last_out_hdr = '0;
    out_hdr_known = 0;
    checking = 0;
    reset_held = 0;
    in_ready_up = 0;
    upd_ready_up = 0;
    late_reported = 0;
    reset_edge = -1;
    release_edge = -1;
    in_ready_rise = -1;
    upd_ready_rise = -1;
    first_accept = -1;
    first_transfer = -1;
    reset_cycles_left = 0;
    prelude_left = 0;
    reset_count = 0;
    valid_run = 0;
    valid_run_start = 0;
    last_stall_edge = -1000000;
    stall_count = 0;
    exact_gap = 0;
    gap_armed = 0;
    idle_ready_check = 0;
    window_from = 0;
    window_to = -1;
    window_accepts = 0;
    accept_count = 0;
    max_latency = 0;
    lookup_count = 0;
    hit_count = 0;
    perr_count = 0;
    ingress_percent = 0;
    miss_percent = 0;
    idle_noise = 0;
    pool.delete();
    directed_keys.delete();
    must_hit.delete();
    op_queue.delete();
    slot_checks.delete();
    for (int n = 0; n < RING; n++)
      op_done[n] = 1;
    for (int n = 0; n < HISTORY; n++)
      accept_mark[n] = -1;
    for (int way = 0; way < 2; way++)
      for (int bucket = 0; bucket < 512; bucket++)
        for (int slot = 0; slot < 2; slot++) begin
          table_entry[way][bucket][slot] = '0;
          plan_table[way][bucket][slot] = '0;
        end
    for (int i = 0; i < 64; i++) begin
      stash_entry[i] = '0;
      plan_stash[i] = '0;
      remap_word[i] = '0;
    end

    // Quiet ports until the prelude
    clk_core = 0;
    rst_n = 1;
    in_valid = 0;
    in_hdr = '0;
    upd_valid = 0;
    upd_op = '0;
    upd_way = 0;
    upd_bucket = '0;
    upd_slot = 0;
    upd_index = '0;
    upd_data = '0;
    scan_en = 0;
    scan_in = '0;
    last_rst_n = 1;
    last_in_valid = 0;
    last_in_hdr = '0;
    last_in_ready = 0;
    last_upd_valid = 0;
    last_upd_ready = 0;
  endtask

  task automatic run_clock();
    real half;
    half = period_ns / 2.0;
    forever begin
      #(half) clk_core = 1;
      #(half) clk_core = 0;
    end
  endtask

  task automatic run_steps();
    forever begin
      @(negedge clk_core);
      cycle_step();
    end
  endtask

  task automatic run_watchdog();
    while (edge_now < edge_limit)
      @(posedge clk_core);
    $display("ERROR %s: watchdog after %0d cycles", test_name, edge_limit);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_test();
    check_hash_vectors();
    case (test_name)
      "workload": test_workload();
      "update_ops": test_update_ops();
      "ordering": test_ordering();
      "relocation": test_relocation();
      "parity": test_parity();
      "slot_rule": test_slot_rule();
      "reset": test_reset();
      "stash": test_stash();
      "random": test_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    ingress_percent = 0;
    wait_idle();
    drain();
    cycles(20);
    $display("%s: %0d cycles, %0d lookups, %0d hits, %0d parity errors, %0d updates, %0d resets, latency %0d",
             test_name, edge_now, lookup_count, hit_count, perr_count, next_op_id, reset_count, max_latency);
    if (lookup_count == 0)
      fail("no lookup was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    edge_limit = test_name == "reset" ? 60000 : 40000;
    init_bench();
    fork
      run_clock();
      run_steps();
      run_watchdog();
      run_test();
    join_none
  end

endmodule
