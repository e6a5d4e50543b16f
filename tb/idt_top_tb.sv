`timescale 1ns/1ps

// Self-checking bench of idt_top, acting as the switch ports and as the fabric manager on the ring

module idt_top_tb;
  import idt_top_model::*;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CMD_KEY = 8'h04;
  localparam logic [7:0] REG_CMD_ARG = 8'h08;
  localparam logic [7:0] REG_CMD_GO = 8'h0C;
  localparam logic [7:0] REG_KICK_LIMIT = 8'h10;
  localparam logic [7:0] REG_INJECT = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_RESULT = 8'h1C;
  localparam logic [7:0] REG_ERROR = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h01D7_0001;

  // Flit opcodes
  localparam logic [3:0] NODE = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_DONE = 4'd9;
  localparam logic [3:0] OP_READ_DATA = 4'd10;
  localparam logic [3:0] OP_BUSY = 4'd11;
  localparam logic [3:0] OP_ERROR = 4'd12;

  localparam logic [1:0] CMD_INSERT = 2'd1;
  localparam logic [1:0] CMD_DELETE = 2'd2;
  localparam logic [1:0] CMD_REMAP = 2'd3;

  localparam int LATENCY = 6;
  localparam int FILL_TARGET = 1741;
  localparam int FILL_WORDS = 3 * 5400;

  // Ring node state as the bench sees it
  localparam int RING_UP = 1;
  localparam int RING_ENTER = 2;
  localparam int RING_DOWN = 3;

  // Ingress port reset state
  localparam int PORT_RUN = 0;
  localparam int PORT_ENTER = 1;
  localparam int PORT_DOWN = 2;

  typedef struct packed {
    logic live;
    logic bad;
    logic [5:0] remap;
    logic [19:0] pasid;
  } key_state_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [2:0] slice;
    logic [1:0] command;
    logic [35:0] key;
    logic [19:0] pasid;
    logic [5:0] remap;
    logic [15:0] word;
    logic inject;
    logic [3:0] code;
    logic [7:0] kicks;
    logic exact;
    logic stale;
    logic [3:0] alt_code;
  } command_t;

  typedef struct packed {
    logic [7:0] seq;
    logic [2:0] slice;
    logic [35:0] key;
  } lost_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [38:0] id;
  } announce_t;

  typedef struct packed {
    logic [31:0] edge_number;
    logic droppable;
    logic unchecked;
    logic [35:0] key;
    logic [3:0] present;
    logic [3:0] from_new;
    logic [3:0][129:0] candidate;
  } expect_t;

  // Run settings
  string test_name;
  real core_period;
  real ring_period;
  real timeout_us;
  int seed;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;

  // Ports
  logic ig_valid [8];
  logic [127:0] ig_hdr [8];
  wire [7:0] ig_ready;
  wire [7:0] eg_valid;
  wire [127:0] eg_hdr [8];
  wire [7:0] eg_miss;
  wire [7:0] eg_perr;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic scan_en;
  logic [17:0] scan_in;
  wire [17:0] scan_out;

  idt_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ig0_valid(ig_valid[0]), .ig0_hdr(ig_hdr[0]), .ig0_ready(ig_ready[0]),
    .ig1_valid(ig_valid[1]), .ig1_hdr(ig_hdr[1]), .ig1_ready(ig_ready[1]),
    .ig2_valid(ig_valid[2]), .ig2_hdr(ig_hdr[2]), .ig2_ready(ig_ready[2]),
    .ig3_valid(ig_valid[3]), .ig3_hdr(ig_hdr[3]), .ig3_ready(ig_ready[3]),
    .ig4_valid(ig_valid[4]), .ig4_hdr(ig_hdr[4]), .ig4_ready(ig_ready[4]),
    .ig5_valid(ig_valid[5]), .ig5_hdr(ig_hdr[5]), .ig5_ready(ig_ready[5]),
    .ig6_valid(ig_valid[6]), .ig6_hdr(ig_hdr[6]), .ig6_ready(ig_ready[6]),
    .ig7_valid(ig_valid[7]), .ig7_hdr(ig_hdr[7]), .ig7_ready(ig_ready[7]),
    .eg0_valid(eg_valid[0]), .eg0_hdr(eg_hdr[0]), .eg0_miss(eg_miss[0]), .eg0_perr(eg_perr[0]),
    .eg1_valid(eg_valid[1]), .eg1_hdr(eg_hdr[1]), .eg1_miss(eg_miss[1]), .eg1_perr(eg_perr[1]),
    .eg2_valid(eg_valid[2]), .eg2_hdr(eg_hdr[2]), .eg2_miss(eg_miss[2]), .eg2_perr(eg_perr[2]),
    .eg3_valid(eg_valid[3]), .eg3_hdr(eg_hdr[3]), .eg3_miss(eg_miss[3]), .eg3_perr(eg_perr[3]),
    .eg4_valid(eg_valid[4]), .eg4_hdr(eg_hdr[4]), .eg4_miss(eg_miss[4]), .eg4_perr(eg_perr[4]),
    .eg5_valid(eg_valid[5]), .eg5_hdr(eg_hdr[5]), .eg5_miss(eg_miss[5]), .eg5_perr(eg_perr[5]),
    .eg6_valid(eg_valid[6]), .eg6_hdr(eg_hdr[6]), .eg6_miss(eg_miss[6]), .eg6_perr(eg_perr[6]),
    .eg7_valid(eg_valid[7]), .eg7_hdr(eg_hdr[7]), .eg7_miss(eg_miss[7]), .eg7_perr(eg_perr[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );


  // Bench state

  int core_edge = 0;
  int ring_edge = 0;
  int error_count = 0;
  command_t outstanding [$];
  command_t limbo [$];
  lost_t lost_keys [$];
  announce_t announced [$];
  logic [7:0] next_seq = 0;
  logic inject_shadow = 0;
  logic [3:0] last_code = 0;
  logic [3:0] last_result = 0;
  logic [63:0] last_go_answer = '0;
  real go_taken_ns = 0.0;
  bit go_watch = 0;
  bit go_error_allowed = 0;
  int ring_stop_delay = 0;
  int ready_drop_delay = 0;

  // Errors and the verdict

  function automatic void fail(string message);
    if (error_count >= 25)
      return;
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Scoreboard: committed state of every live key, and the state after a command in flight

  key_state_t committed [logic [38:0]];
  key_state_t pending [logic [38:0]];
  bit bad_live [logic [38:0]];
  bit new_seen [logic [38:0]];
  bit unordered [logic [38:0]];
  logic [35:0] live_keys [8][$];
  int live_position [logic [38:0]];
  logic [15:0] remap_word [8][64];
  logic [15:0] remap_next [8][64];
  logic remap_busy [8][64];

  function automatic logic [38:0] key_id(int slice, logic [35:0] key);
    return {3'(slice), key};
  endfunction

  function automatic key_state_t state_of(int slice, logic [35:0] key);
    logic [38:0] id;
    id = key_id(slice, key);
    if (committed.exists(id))
      return committed[id];
    return '0;
  endfunction

  function automatic void commit_state(int slice, logic [35:0] key, key_state_t state);
    logic [38:0] id;
    int position;
    logic [35:0] last;
    id = key_id(slice, key);
    if (state.live) begin
      if (!committed.exists(id)) begin
        live_position[id] = live_keys[slice].size();
        live_keys[slice].push_back(key);
      end
      committed[id] = state;
      if (state.bad)
        bad_live[id] = 1;
      else
        bad_live.delete(id);
    end else if (committed.exists(id)) begin
      bad_live.delete(id);
      position = live_position[id];
      last = live_keys[slice][live_keys[slice].size() - 1];
      live_keys[slice][position] = last;
      live_position[key_id(slice, last)] = position;
      void'(live_keys[slice].pop_back());
      live_position.delete(id);
      committed.delete(id);
    end
    pending.delete(id);
    new_seen.delete(id);
    unordered.delete(id);
  endfunction

  function automatic void set_pending(int slice, logic [35:0] key, key_state_t state);
    pending[key_id(slice, key)] = state;
  endfunction

  function automatic void clear_scoreboard();
    committed.delete();
    bad_live.delete();
    pending.delete();
    new_seen.delete();
    unordered.delete();
    live_position.delete();
    for (int slice = 0; slice < 8; slice++) begin
      live_keys[slice].delete();
      for (int index = 0; index < 64; index++) begin
        remap_word[slice][index] = '0;
        remap_busy[slice][index] = 0;
      end
    end
  endfunction

  // Keys and headers

  function automatic logic [35:0] random_key();
    return {4'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [127:0] random_header(logic [35:0] key);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[95:80] = key[35:20];
    header[19:0] = key[19:0];
    return header;
  endfunction

  function automatic logic [35:0] header_key(logic [127:0] header);
    return {header[95:80], header[19:0]};
  endfunction

  // Bucket pair solver: PASID bits 17:0 reach every pair of buckets exactly once
  logic [17:0] basis_vector [18];
  logic [17:0] basis_mask [18];
  logic basis_used [18];

  function automatic void build_solver();
    for (int pivot = 0; pivot < 18; pivot++)
      basis_used[pivot] = 0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      logic [17:0] vector;
      logic [17:0] mask;
      vector = {column[1][bit_index], column[0][bit_index]};
      mask = 18'(1) << bit_index;
      for (int pivot = 17; pivot >= 0; pivot--) begin
        if (!vector[pivot])
          continue;
        if (basis_used[pivot]) begin
          vector ^= basis_vector[pivot];
          mask ^= basis_mask[pivot];
        end else begin
          basis_used[pivot] = 1;
          basis_vector[pivot] = vector;
          basis_mask[pivot] = mask;
          break;
        end
      end
    end
    for (int pivot = 0; pivot < 18; pivot++)
      if (!basis_used[pivot]) begin
        fail("hash columns of PASID bits 17:0 are not full rank for the bucket pair");
        break;
      end
  endfunction

  function automatic logic [35:0] key_for(logic [15:0] requester, logic [8:0] bucket0, logic [8:0] bucket1);
    logic [35:0] key;
    logic [17:0] target;
    logic [17:0] low;
    key = {requester, 2'b00, 18'b0};
    target = {bucket1 ^ hash(1, key), bucket0 ^ hash(0, key)};
    low = '0;
    for (int pivot = 17; pivot >= 0; pivot--)
      if (target[pivot]) begin
        target ^= basis_vector[pivot];
        low ^= basis_mask[pivot];
      end
    key[17:0] = low;
    return key;
  endfunction

  logic [15:0] next_requester;

  function automatic logic [35:0] pair_key(logic [8:0] bucket0, logic [8:0] bucket1);
    next_requester++;
    return key_for(next_requester, bucket0, bucket1);
  endfunction

  // Hash columns from the model's vectors
  logic [35:0] hash_data [0:1023];

  task automatic load_hashes();
    logic [35:0] found;
    int mismatches;
    for (int index = 0; index < 1024; index++)
      hash_data[index] = '1;
    $readmemh("tests/cases/hash_vectors.hex", hash_data);
    found = '0;
    for (int line = 0; line < 341; line++) begin
      logic [35:0] key;
      key = hash_data[3 * line];
      if (hash_data[3 * line + 1] == '1)
        break;
      if ($countones(key) == 1)
        for (int bit_index = 0; bit_index < 36; bit_index++)
          if (key[bit_index]) begin
            column[0][bit_index] = hash_data[3 * line + 1][8:0];
            column[1][bit_index] = hash_data[3 * line + 2][8:0];
            found[bit_index] = 1;
          end
    end
    if (found != '1)
      fail($sformatf("hash_vectors.hex gives %0d of 36 unit columns", $countones(found)));
    mismatches = 0;
    for (int line = 0; line < 341; line++) begin
      logic [35:0] key;
      key = hash_data[3 * line];
      if (hash_data[3 * line + 1] == '1)
        break;
      if (hash(0, key) != hash_data[3 * line + 1][8:0] || hash(1, key) != hash_data[3 * line + 2][8:0])
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("%0d hash vectors disagree with a linear hash", mismatches));
    build_solver();
  endtask

  // Lookup traffic

  int port_load [8];
  int hit_percent [8];
  int focus_percent [8];
  logic [35:0] focus_keys [8][$];
  int focus_next [8];
  bit track_moves [8];

  function automatic void next_request(int port, output logic valid, output logic [127:0] header);
    logic [35:0] key;
    valid = port_load[port] > 0 && ($urandom % 100) < port_load[port];
    if (focus_keys[port].size() > 0 && ($urandom % 100) < focus_percent[port]) begin
      focus_next[port] = (focus_next[port] + 1) % focus_keys[port].size();
      key = focus_keys[port][focus_next[port]];
    end else if (live_keys[port].size() > 0 && ($urandom % 100) < hit_percent[port])
      key = live_keys[port][$urandom % live_keys[port].size()];
    else
      key = random_key();
    header = random_header(key);
  endfunction

  function automatic logic [129:0] outcome(key_state_t state, logic [127:0] header, logic [15:0] word);
    logic [127:0] rewritten;
    if (!state.live)
      return {1'b1, 1'b0, header};
    if (state.bad)
      return {1'b1, 1'b1, header};
    rewritten = header;
    rewritten[19:0] = state.pasid;
    rewritten[95:80] = word;
    return {1'b0, 1'b0, rewritten};
  endfunction

  function automatic void add_candidates(inout expect_t expected, input key_state_t state, input int slice,
                                         input logic [127:0] header, input logic is_new);
    int count;
    count = $countones(expected.present);
    expected.candidate[count] = outcome(state, header, remap_word[slice][state.remap]);
    expected.present[count] = 1;
    expected.from_new[count] = is_new;
    if (state.live && !state.bad && remap_busy[slice][state.remap]) begin
      expected.candidate[count + 1] = outcome(state, header, remap_next[slice][state.remap]);
      expected.present[count + 1] = 1;
      expected.from_new[count + 1] = is_new;
    end
  endfunction

  function automatic expect_t make_expect(int port, logic [127:0] header, logic unchecked);
    expect_t expected;
    logic [38:0] id;
    expected = '0;
    expected.edge_number = core_edge;
    expected.key = header_key(header);
    expected.unchecked = unchecked;
    expected.droppable = unchecked;
    id = key_id(port, expected.key);
    add_candidates(expected, state_of(port, expected.key), port, header, 0);
    if (pending.exists(id))
      add_candidates(expected, pending[id], port, header, 1);
    return expected;
  endfunction

  // Egress matching and throughput figures

  expect_t port_queue [8][$];
  int max_latency = 0;
  int lookups_checked = 0;
  int misses_seen = 0;
  int perr_seen = 0;
  int perr_port [8];
  bit armed = 0;
  bit power_up = 1;
  int port_state [8];
  int port_drop_edge [8];
  int core_fall_edge = 0;
  int core_rise_edge = 0;
  bit core_pin_low = 1;
  logic [127:0] last_header [8];
  bit header_known [8];
  logic [31:0] accept_history [8];
  logic [31:0] valid_history [8];
  bit measure_quiet = 0;
  bit measure_updating = 0;
  bit forbid_stall = 0;
  int quiet_cycles [8];
  int quiet_accepts [8];
  int updating_best [8];
  int stall_count [8];
  int accept_count [8];

  function automatic void check_output(int port);
    expect_t head;
    logic [129:0] seen;
    bit match_old;
    bit match_new;
    int latency;
    logic [38:0] id;

    while (port_queue[port].size() > 0 && port_queue[port][0].droppable &&
           int'(port_queue[port][0].edge_number) + LATENCY < core_edge)
      void'(port_queue[port].pop_front());
    if (port_queue[port].size() == 0) begin
      fail($sformatf("eg%0d_valid high with no header accepted for it", port));
      return;
    end
    head = port_queue[port].pop_front();
    latency = core_edge - int'(head.edge_number);
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("port %0d: header accepted at edge %0d left after %0d cycles, not %0d",
                     port, head.edge_number, latency, LATENCY));
    if (head.unchecked)
      return;

    seen = {eg_miss[port], eg_perr[port], eg_hdr[port]};
    match_old = 0;
    match_new = 0;
    for (int number = 0; number < 4; number++)
      if (head.present[number] && head.candidate[number] == seen) begin
        if (head.from_new[number])
          match_new = 1;
        else
          match_old = 1;
      end
    lookups_checked++;
    misses_seen += int'(eg_miss[port]);
    perr_seen += int'(eg_perr[port]);
    perr_port[port] += int'(eg_perr[port]);
    id = key_id(port, head.key);
    if (!match_old && !match_new) begin
      fail($sformatf("port %0d key %09h accepted at edge %0d: miss %0b perr %0b hdr %032h, expected miss %0b perr %0b hdr %032h%s",
                     port, head.key, head.edge_number, eg_miss[port], eg_perr[port], eg_hdr[port],
                     head.candidate[0][129], head.candidate[0][128], head.candidate[0][127:0],
                     $countones(head.present) > 1 ? $sformatf(" or %0d others", $countones(head.present) - 1) : ""));
      return;
    end
    if (!pending.exists(id) || unordered.exists(id))
      return;
    if (match_new && !match_old)
      new_seen[id] = 1;
    else if (match_old && !match_new && new_seen.exists(id))
      fail($sformatf("port %0d key %09h went back to its old state at edge %0d", port, head.key, core_edge));
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    if (!armed && core_edge >= 4)
      armed = 1;
    for (int port = 0; port < 8; port++) begin
      logic accepted;
      logic valid;
      logic [127:0] header;
      int count;

      // Egress
      if (armed && !(power_up && port_state[port] != PORT_RUN)) begin
        if (eg_valid[port]) begin
          check_output(port);
          if (port_state[port] == PORT_RUN) begin
            last_header[port] = eg_hdr[port];
            header_known[port] = 1;
          end
        end else begin
          if (eg_miss[port] || eg_perr[port])
            fail($sformatf("eg%0d_miss or eg%0d_perr high without eg%0d_valid", port, port, port));
          if (header_known[port] && port_state[port] == PORT_RUN && eg_hdr[port] != last_header[port])
            fail($sformatf("eg%0d_hdr changed to %032h while eg%0d_valid was low", port, eg_hdr[port], port));
        end
        if (port_queue[port].size() > 0 && int'(port_queue[port][0].edge_number) + LATENCY + 4 < core_edge) begin
          if (!port_queue[port][0].droppable)
            fail($sformatf("port %0d: header accepted at edge %0d never left", port, port_queue[port][0].edge_number));
          void'(port_queue[port].pop_front());
        end
      end

      // Ingress and the reset of the logic behind it
      accepted = armed && ig_valid[port] && ig_ready[port];
      if (armed)
        case (port_state[port])
          // An update slot can also drop igN_ready in the first edges, so the port counts as
          // down only once it is low at the end of the window.
          PORT_ENTER: begin
            if (!ig_ready[port] && port_drop_edge[port] < 0) begin
              port_drop_edge[port] = core_edge;
              ready_drop_delay = core_edge - core_fall_edge;
            end
            if (core_edge - core_fall_edge >= 7) begin
              if (ig_ready[port])
                fail($sformatf("ig%0d_ready still high 6 edges after rst_core_n was first sampled low", port));
              port_state[port] = PORT_DOWN;
            end
          end
          PORT_DOWN:
            if (ig_ready[port]) begin
              if (core_pin_low || core_edge - core_rise_edge < 256)
                fail($sformatf("ig%0d_ready rose %0d cycles after rst_core_n, before a 256-cycle walk could end",
                               port, core_edge - core_rise_edge));
              port_state[port] = PORT_RUN;
              if (!ig_valid[port] && !power_up)
                fail($sformatf("bench: no header waiting on port %0d when ig%0d_ready rose", port, port));
            end
          default: ;
        endcase
      if (accepted && !(power_up && port_state[port] != PORT_RUN)) begin
        port_queue[port].push_back(make_expect(port, ig_hdr[port], port_state[port] != PORT_RUN));
        accept_count[port]++;
      end

      // Slot rule and throughput
      accept_history[port] = {accept_history[port][30:0], accepted};
      valid_history[port] = {valid_history[port][30:0], armed && ig_valid[port] && port_state[port] == PORT_RUN};
      if (&valid_history[port]) begin
        count = $countones(accept_history[port]);
        if (count < 31)
          fail($sformatf("port %0d accepted %0d headers in the 32 cycles up to edge %0d", port, count, core_edge));
        if (measure_updating && count < updating_best[port])
          updating_best[port] = count;
      end
      if (armed && port_state[port] == PORT_RUN && ig_valid[port] && !ig_ready[port]) begin
        if (measure_updating)
          stall_count[port]++;
        if (forbid_stall || measure_quiet)
          fail($sformatf("ig%0d_ready low at edge %0d with no update waiting", port, core_edge));
      end
      if (measure_quiet && ig_valid[port]) begin
        quiet_cycles[port]++;
        quiet_accepts[port] += int'(accepted);
      end

      // Next header
      if (accepted || !ig_valid[port]) begin
        next_request(port, valid, header);
        ig_valid[port] <= valid;
        ig_hdr[port] <= header;
      end
    end
  end

  // Core reset bookkeeping

  bit stale_failed = 0;
  bit core_window = 0;
  int failed_results = 0;
  real core_fall_edge_ns = 0.0;

  function automatic void note_core_reset();
    for (int index = 0; index < outstanding.size(); index++)
      outstanding[index].stale = 1;
    stale_failed = 0;
    core_window = 1;
    clear_scoreboard();
    reset_all();
    for (int port = 0; port < 8; port++) begin
      for (int index = 0; index < port_queue[port].size(); index++) begin
        port_queue[port][index].droppable = 1;
        port_queue[port][index].unchecked = 1;
      end
      port_state[port] = PORT_ENTER;
      port_drop_edge[port] = -1;
      header_known[port] = 0;
      focus_keys[port].delete();
    end
    core_fall_edge = core_edge;
    core_fall_edge_ns = $realtime;
  endfunction

  task automatic pulse_core_reset(input int cycles, input real offset_ns);
    #(offset_ns);
    note_core_reset();
    core_pin_low = 1;
    rst_core_n = 0;
    #(cycles * core_period);
    rst_core_n = 1;
    core_pin_low = 0;
    core_rise_edge = core_edge;
  endtask

  task automatic wait_core_ready(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit all_up;
      @(negedge clk_core);
      waited++;
      all_up = 1;
      for (int port = 0; port < 8; port++)
        if (port_state[port] != PORT_RUN)
          all_up = 0;
      if (all_up) begin
        core_window = 0;
        return;
      end
    end
    fail($sformatf("igN_ready not back %0d cycles after the core reset", limit));
  endtask

  // The ring side sees the core leave reset a few ring cycles after the ports do
  task automatic wait_status_core_out();
    logic [31:0] data;
    for (int count = 0; count < 20; count++) begin
      reg_read(REG_STATUS, data);
      if (!data[0])
        return;
    end
    fail("STATUS[0] still shows the core in reset 20 reads after every igN_ready rose");
  endtask

  // Ring driver and checker

  logic [63:0] ring_queue [$];
  logic sent_valid [2];
  logic [63:0] sent_flit [2];
  int ring_state = RING_ENTER;
  int ring_fall_edge = 0;
  bit ring_pin_low = 1;
  bit ring_dropped = 0;
  bit ring_random_start = 1;
  int filler_percent = 0;
  logic [63:0] answer_flit [256];
  bit answer_seen [256];
  bit answer_wait [256];
  logic [7:0] next_tag = 0;
  int flits_passed = 0;
  int answers_checked = 0;
  int owed_count = 0;

  function automatic logic [63:0] filler_flit();
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    if (flit[0])
      flit[63:60] = 4'($urandom % 15) + 4'd2;
    else begin
      flit[63:60] = NODE;
      flit[59:56] = 4'd9 + 4'($urandom % 4);
    end
    return flit;
  endfunction

  function automatic bit is_request(logic [63:0] flit);
    return flit[63:60] == NODE && !(flit[59:56] inside {4'd9, 4'd10, 4'd11, 4'd12});
  endfunction

  function automatic void check_flit(logic [63:0] flit);
    logic [63:0] answer;
    logic [7:0] tag;
    answer = ring_out_data;
    if (!is_request(flit)) begin
      if (answer != flit)
        fail($sformatf("ring flit %016h came out as %016h", flit, answer));
      flits_passed++;
      return;
    end
    tag = flit[55:48];
    if (answer[63:60] != NODE || answer[55:48] != tag || answer[47:40] != flit[47:40] || answer[39:32] != 8'h00)
      fail($sformatf("answer %016h to request %016h does not keep its node, tag and address", answer, flit));
    if (!(answer[59:56] inside {OP_WRITE_DONE, OP_READ_DATA, OP_BUSY, OP_ERROR}))
      fail($sformatf("answer %016h to request %016h has opcode %0d", answer, flit, answer[59:56]));
    if (!(flit[59:56] inside {OP_WRITE, OP_READ}) && answer[59:56] != OP_ERROR)
      fail($sformatf("request %016h with opcode %0d answered %0d, not error", flit, flit[59:56], answer[59:56]));
    else if (!(flit[47:40] inside {REG_ID, REG_CMD_KEY, REG_CMD_ARG, REG_CMD_GO, REG_KICK_LIMIT, REG_INJECT,
                                   REG_STATUS, REG_RESULT, REG_ERROR}) && answer[59:56] != OP_ERROR)
      fail($sformatf("request %016h to an unmapped address answered %0d, not error", flit, answer[59:56]));
    else if (flit[59:56] == OP_READ && flit[47:40] inside {REG_ID, REG_CMD_KEY, REG_CMD_ARG, REG_CMD_GO,
             REG_KICK_LIMIT, REG_INJECT, REG_STATUS, REG_RESULT, REG_ERROR} && answer[59:56] != OP_READ_DATA)
      fail($sformatf("read %016h answered with opcode %0d", flit, answer[59:56]));
    else if (flit[59:56] == OP_READ && flit[47:40] == REG_CMD_GO && answer[31:0] != 32'h0)
      fail($sformatf("read of CMD_GO returned %08h", answer[31:0]));
    else if (flit[59:56] == OP_WRITE && flit[47:40] inside {REG_ID, REG_CMD_KEY, REG_CMD_ARG, REG_KICK_LIMIT,
             REG_INJECT, REG_STATUS, REG_RESULT, REG_ERROR} && answer[59:56] != OP_WRITE_DONE)
      fail($sformatf("write %016h answered with opcode %0d", flit, answer[59:56]));
    else if (answer[59:56] != OP_READ_DATA && !(flit[59:56] == OP_WRITE && flit[47:40] == REG_CMD_GO) &&
             answer[31:0] != 32'h0)
      fail($sformatf("answer %016h to request %016h carries data", answer, flit));
    answers_checked++;

    // Results owed, counted in the order the node answers
    if (flit[59:56] == OP_WRITE && flit[47:40] == REG_CMD_GO && answer[59:56] == OP_WRITE_DONE) begin
      if (owed_count >= OWED_MAX)
        fail($sformatf("CMD_GO queued as sequence %0d with %0d results owed, not answered busy",
                       answer[7:0], owed_count));
      owed_count++;
    end
    if (flit[59:56] == OP_READ && flit[47:40] == REG_RESULT && answer[59:56] == OP_READ_DATA && answer[31])
      owed_count--;
    if (flit[59:56] == OP_READ && flit[47:40] == REG_STATUS && answer[59:56] == OP_READ_DATA && answer[0] && answer[2])
      fail($sformatf("STATUS reads %08h, command FIFO full with the core in reset", answer[31:0]));

    if (flit[59:56] == OP_WRITE && flit[47:40] == REG_CMD_GO) begin
      last_go_answer = answer;
      if (answer[59:56] == OP_WRITE_DONE && go_watch) begin
        go_taken_ns = $realtime - ring_period;
        go_watch = 0;
      end
    end
    if (answer_wait[tag]) begin
      answer_flit[tag] = answer;
      answer_seen[tag] = 1;
    end
  endfunction

  function automatic void check_ring_output();
    logic expected_valid;
    logic [63:0] flit;
    bit window;
    expected_valid = sent_valid[1];
    flit = sent_flit[1];

    // rst_ring_n is first sampled low at ring_fall_edge + 1 and a flit is checked one edge after
    // it leaves, so the node may forward until ring_fall_edge + 7. Inside that window a forward
    // neither ends the reset nor fails it, and after a random start nothing is checked.
    window = ring_state != RING_UP && ring_edge - ring_fall_edge < 8;
    if (window && ring_random_start)
      return;
    ring_random_start = 0;

    case (ring_state)
      RING_UP: begin
        if (ring_out_valid && !expected_valid)
          fail($sformatf("ring_out_valid high at ring edge %0d with no flit sent a cycle before", ring_edge));
        else if (!ring_out_valid && expected_valid)
          fail($sformatf("ring flit %016h dropped outside a ring reset", flit));
        else if (ring_out_valid)
          check_flit(flit);
      end
      RING_ENTER: begin
        if (ring_out_valid && !window)
          fail("ring node still forwarding 6 edges after rst_ring_n was first sampled low");
        if (ring_out_valid && !expected_valid)
          fail("ring_out_valid high with no flit sent, entering ring reset");
        else if (ring_out_valid)
          check_flit(flit);
        else if (expected_valid || !window) begin
          ring_state = RING_DOWN;
          ring_dropped = 1;
          ring_queue.delete();
          owed_count = 0;
          ring_stop_delay = ring_edge - ring_fall_edge;
        end
      end
      RING_DOWN: begin
        if (ring_out_valid) begin
          if (ring_pin_low && !window)
            fail($sformatf("ring node forwarded %016h while rst_ring_n is low", ring_out_data));
          if (!expected_valid)
            fail("ring_out_valid high with no flit sent, leaving ring reset");
          else
            check_flit(flit);
          if (!window)
            ring_state = RING_UP;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_ring) begin
    logic valid;
    logic [63:0] flit;
    ring_edge++;
    check_ring_output();
    sent_valid[1] = sent_valid[0];
    sent_flit[1] = sent_flit[0];
    if ((ring_state == RING_UP || ring_state == RING_ENTER) && ring_queue.size() > 0) begin
      valid = 1;
      flit = ring_queue.pop_front();
    end else if (ring_state != RING_UP || ($urandom % 100) < filler_percent) begin
      valid = 1;
      flit = filler_flit();
    end else begin
      valid = 0;
      flit = {$urandom, $urandom};
    end
    ring_in_valid <= valid;
    ring_in_data <= flit;
    sent_valid[0] = valid;
    sent_flit[0] = flit;
  end

  // Ring reset bookkeeping

  function automatic void note_ring_reset();
    for (int index = 0; index < outstanding.size(); index++)
      limbo.push_back(outstanding[index]);
    outstanding.delete();
    next_seq = 0;
    inject_shadow = 0;
    kick_limit = KICK_LIMIT_DEFAULT;
    error_word = '0;
    for (int tag = 0; tag < 256; tag++)
      answer_wait[tag] = 0;
    if (ring_state == RING_UP)
      ring_state = RING_ENTER;
    ring_dropped = 0;
    ring_fall_edge = ring_edge;
  endfunction

  task automatic pulse_ring_reset(input int cycles, input real offset_ns);
    #(offset_ns);
    note_ring_reset();
    ring_pin_low = 1;
    rst_ring_n = 0;
    #(cycles * ring_period);
    rst_ring_n = 1;
    ring_pin_low = 0;
  endtask

  task automatic wait_ring_up();
    int waited;
    waited = 0;
    while (ring_state != RING_UP) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 200) begin
        fail("ring node does not forward 200 cycles after its reset");
        return;
      end
    end
    if (!ring_dropped)
      fail("ring reset never stopped the node forwarding");
    ring_dropped = 1;
  endtask

  // Ring primitives, used only by the manager process

  function automatic logic [7:0] send_flit(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [7:0] tag;
    tag = next_tag;
    next_tag++;
    answer_seen[tag] = 0;
    answer_wait[tag] = 1;
    ring_queue.push_back({NODE, opcode, tag, address, 8'h00, data});
    return tag;
  endfunction

  // Request flit whose answer nobody waits for
  function automatic logic [63:0] push_flit(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [7:0] tag;
    tag = send_flit(opcode, address, data);
    answer_wait[tag] = 0;
    return ring_queue[ring_queue.size() - 1];
  endfunction

  function automatic logic [63:0] take_answer(logic [7:0] tag);
    answer_wait[tag] = 0;
    answer_seen[tag] = 0;
    return answer_flit[tag];
  endfunction

  task automatic wait_answer(input logic [7:0] tag, output logic [63:0] answer);
    int waited;
    waited = 0;
    while (!answer_seen[tag] && waited <= 600) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!answer_seen[tag]) begin
      fail($sformatf("no answer to ring request tag %0d", tag));
      answer_wait[tag] = 0;
      answer = '0;
    end else
      answer = take_answer(tag);
  endtask

  // Requests to the manager process

  localparam int REQUEST_ACCESS = 1;
  localparam int REQUEST_COMMAND = 2;
  localparam int REQUEST_STREAM = 3;
  localparam int REQUEST_GO_LOOP = 4;
  localparam int REQUEST_GO_ONCE = 5;
  localparam int REQUEST_STATUS_WATCH = 6;

  int request_kind = 0;
  bit request_pending = 0;
  bit manager_busy = 0;
  logic [3:0] request_opcode;
  logic [7:0] request_address;
  logic [31:0] request_data;
  command_t request_command;
  bit request_error_allowed;
  command_t stream_list [$];
  logic [63:0] reply_flit;
  int reply_count;

  task automatic manager_call(input int kind);
    while (request_pending)
      @(negedge clk_ring);
    request_kind = kind;
    request_pending = 1;
    while (request_pending)
      @(negedge clk_ring);
  endtask

  task automatic ring_raw(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data,
                          output logic [63:0] answer);
    request_opcode = opcode;
    request_address = address;
    request_data = data;
    manager_call(REQUEST_ACCESS);
    answer = reply_flit;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [63:0] answer;
    ring_raw(OP_READ, address, 32'h0, answer);
    if (answer[59:56] != OP_READ_DATA)
      fail($sformatf("read of register %02h answered with opcode %0d", address, answer[59:56]));
    data = answer[31:0];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [63:0] answer;
    ring_raw(OP_WRITE, address, data, answer);
    if (answer[59:56] != OP_WRITE_DONE)
      fail($sformatf("write of register %02h answered with opcode %0d", address, answer[59:56]));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // Commands

  int busy_count = 0;
  int commands_queued = 0;
  int results_seen = 0;
  int refusal_entries [8][2];
  int refusal_count [8];
  int fill_phase [8];

  function automatic command_t make_command(int slice, logic [1:0] command, logic [35:0] key,
                                            logic [25:0] translation, logic inject);
    command_t made;
    made = '0;
    made.slice = 3'(slice);
    made.command = command;
    made.key = key;
    made.pasid = translation[19:0];
    made.remap = translation[25:20];
    made.inject = inject;
    made.exact = 1;
    return made;
  endfunction

  function automatic command_t make_remap(int slice, logic [5:0] index, logic [15:0] word);
    command_t made;
    made = '0;
    made.slice = 3'(slice);
    made.command = CMD_REMAP;
    made.remap = index;
    made.word = word;
    made.exact = 1;
    return made;
  endfunction

  function automatic void focus_add(int slice, logic [35:0] key);
    for (int index = 0; index < focus_keys[slice].size(); index++)
      if (focus_keys[slice][index] == key)
        return;
    focus_keys[slice].push_back(key);
  endfunction

  // The model runs each command as the node queues it, since commands run in sequence order
  function automatic void register_command(command_t command, logic [7:0] seq);
    logic [3:0] code;
    int kicks;
    int slice;
    key_state_t state;
    slice = int'(command.slice);
    if (seq != next_seq)
      fail($sformatf("command queued with sequence %0d, expected %0d", seq, next_seq));
    next_seq = seq + 8'd1;
    command.seq = seq;
    commands_queued++;
    if (core_window) begin
      command.stale = 1;
      command.exact = 0;
      command.code = FAILED;
      outstanding.push_back(command);
      return;
    end

    last_code = 0;
    if (command.command != CMD_REMAP)
      for (int index = 0; index < outstanding.size(); index++)
        if (outstanding[index].slice == command.slice && outstanding[index].key == command.key &&
            outstanding[index].command != CMD_REMAP &&
            (outstanding[index].pasid != command.pasid || outstanding[index].remap != command.remap ||
             outstanding[index].inject != command.inject || outstanding[index].command != command.command))
          fail($sformatf("bench: two different commands on key %09h in flight", command.key));
    case (command.command)
      CMD_INSERT: begin
        insert(slice, command.key, command.pasid, command.remap, command.inject, code, kicks);
        last_code = code;
        if (command.exact) begin
          command.code = code;
          command.kicks = 8'(kicks);
        end
        state = '{live: 1, bad: command.inject, remap: command.remap, pasid: command.pasid};
        if (code != REFUSED)
          set_pending(slice, command.key, state);
        for (int index = 0; index < lost.size(); index++) begin
          set_pending(slice, lost[index], '0);
          lost_keys.push_back('{seq: seq, slice: 3'(slice), key: lost[index]});
        end
        if (track_moves[slice]) begin
          for (int index = 0; index < moved.size(); index++)
            focus_add(slice, moved[index]);
          focus_add(slice, command.key);
        end
      end
      CMD_DELETE: begin
        delete_key(slice, command.key, code);
        if (command.exact) begin
          command.code = code;
          command.kicks = 0;
        end
        set_pending(slice, command.key, '0);
      end
      default: begin
        command.code = REMAPPED;
        command.kicks = 0;
        remap_next[slice][command.remap] = command.word;
        remap_busy[slice][command.remap] = 1;
      end
    endcase
    outstanding.push_back(command);
  endfunction

  function automatic void commit(command_t command, logic [3:0] code);
    int slice;
    key_state_t state;
    slice = int'(command.slice);
    case (command.command)
      CMD_INSERT: begin
        if (code inside {INSERTED, UPDATED, PARKED}) begin
          state = '{live: 1, bad: command.inject, remap: command.remap, pasid: command.pasid};
          commit_state(slice, command.key, state);
        end else begin
          pending.delete(key_id(slice, command.key));
          new_seen.delete(key_id(slice, command.key));
          if (code == REFUSED) begin
            if (refusal_count[slice] == 0 && fill_phase[slice] < 2)
              refusal_entries[slice][fill_phase[slice]] = live_keys[slice].size();
            refusal_count[slice]++;
          end
        end
      end
      CMD_DELETE:
        commit_state(slice, command.key, '0);
      default: begin
        remap_word[slice][command.remap] = command.word;
        remap_busy[slice][command.remap] = 0;
      end
    endcase
  endfunction

  // Parity-bad keys that a command overwrote are gone once its result is in
  function automatic void commit_lost(logic [7:0] seq);
    while (lost_keys.size() > 0 && lost_keys[0].seq == seq) begin
      commit_state(int'(lost_keys[0].slice), lost_keys[0].key, '0);
      void'(lost_keys.pop_front());
    end
  endfunction

  function automatic void handle_result(logic [31:0] word);
    command_t command;
    logic [7:0] seq;
    logic [3:0] code;
    logic [7:0] kicks;
    bit good;
    seq = word[7:0];
    code = word[11:8];
    kicks = word[19:12];
    last_result = code;
    results_seen++;
    if (outstanding.size() == 0) begin
      fail($sformatf("RESULT %08h with no command outstanding", word));
      return;
    end
    command = outstanding.pop_front();
    if (seq != command.seq)
      fail($sformatf("RESULT sequence %0d, expected %0d", seq, command.seq));
    if (command.exact)
      good = code == command.code && kicks == command.kicks;
    else
      good = code == command.code || (command.alt_code != 0 && code == command.alt_code);
    if (command.stale) begin
      if (code == FAILED) begin
        stale_failed = 1;
        failed_results++;
      end else if (stale_failed)
        fail($sformatf("sequence %0d gave %s after an earlier command had FAILED", seq, code_name(code)));
      else if (!good && command.command != CMD_REMAP && command.exact)
        fail($sformatf("sequence %0d (before a core reset) gave %s with %0d kicks, expected %s with %0d or FAILED",
                       seq, code_name(code), kicks, code_name(command.code), command.kicks));
      return;
    end
    if (!good)
      fail($sformatf("sequence %0d (slice %0d key %09h) gave %s with %0d kicks, expected %s with %0d",
                     seq, command.slice, command.key, code_name(code), kicks, code_name(command.code), command.kicks));
    commit(command, code);
    commit_lost(seq);
  endfunction

  bit poll_enable = 0;
  int poll_holdoff = 0;

  task automatic wait_results(input int limit_cycles);
    int waited;
    waited = 0;
    poll_enable = 1;
    while (outstanding.size() > 0) begin
      @(negedge clk_ring);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d results missing after %0d ring cycles, first sequence %0d",
                       outstanding.size(), limit_cycles, outstanding[0].seq));
        outstanding.delete();
        return;
      end
    end
  endtask

  task automatic quiesce_polling();
    poll_enable = 0;
    while (manager_busy || request_pending)
      @(negedge clk_ring);
  endtask

  function automatic logic [31:0] key_word_of(command_t command);
    if (command.command == CMD_REMAP)
      return {16'h0, command.word};
    return command.key[31:0];
  endfunction

  function automatic logic [31:0] argument_of(command_t command);
    if (command.command == CMD_REMAP)
      return {2'b0, command.remap, 24'h0};
    return {2'b0, command.remap, command.pasid, command.key[35:32]};
  endfunction

  function automatic logic [31:0] go_word_of(command_t command);
    return {25'b0, command.slice, 2'b0, command.command};
  endfunction

  // A command can take effect before its CMD_GO answer is back, so the keys it may change
  // accept their new state from the moment the CMD_GO flit is sent.
  function automatic void announce(command_t command, logic [7:0] tag);
    logic [38:0] id;
    int slice;
    slice = int'(command.slice);
    case (command.command)
      CMD_INSERT: begin
        id = key_id(slice, command.key);
        if (!pending.exists(id)) begin
          pending[id] = '{live: 1, bad: command.inject, remap: command.remap, pasid: command.pasid};
          announced.push_back('{tag: tag, id: id});
        end
        foreach (bad_live[bad_id])
          if (int'(bad_id[38:36]) == slice && !pending.exists(bad_id)) begin
            pending[bad_id] = '0;
            announced.push_back('{tag: tag, id: bad_id});
          end
      end
      CMD_DELETE: begin
        id = key_id(slice, command.key);
        if (!pending.exists(id)) begin
          pending[id] = '0;
          announced.push_back('{tag: tag, id: id});
        end
      end
      default: begin
        remap_next[slice][command.remap] = command.word;
        remap_busy[slice][command.remap] = 1;
      end
    endcase
  endfunction

  function automatic void settle(logic [7:0] tag);
    for (int index = announced.size() - 1; index >= 0; index--)
      if (announced[index].tag == tag) begin
        pending.delete(announced[index].id);
        new_seen.delete(announced[index].id);
        announced.delete(index);
      end
  endfunction

  // Commands stream three writes each, with RESULT reads between; answers are taken in order
  // and a busy command goes to the back of the list.
  task automatic manager_stream();
    logic [7:0] go_tag [$];
    command_t sent [$];
    logic [7:0] tag;
    logic [63:0] answer;
    command_t command;
    bit result_wanted;
    logic [7:0] result_tag;
    int idle;

    result_wanted = 0;
    idle = 0;
    while (stream_list.size() > 0 || sent.size() > 0 || result_wanted) begin
      // RESULT reads first, so a full result path never stops the engine
      if (poll_enable && !result_wanted && outstanding.size() > 0 && poll_holdoff == 0) begin
        result_tag = send_flit(OP_READ, REG_RESULT, 32'h0);
        result_wanted = 1;
      end
      if (stream_list.size() > 0 && ring_queue.size() < 4) begin
        command = stream_list.pop_front();
        if (command.command == CMD_INSERT && command.inject != inject_shadow) begin
          void'(push_flit(OP_WRITE, REG_INJECT, {31'b0, command.inject}));
          inject_shadow = command.inject;
        end
        void'(push_flit(OP_WRITE, REG_CMD_KEY, key_word_of(command)));
        void'(push_flit(OP_WRITE, REG_CMD_ARG, argument_of(command)));
        tag = send_flit(OP_WRITE, REG_CMD_GO, go_word_of(command));
        announce(command, tag);
        go_tag.push_back(tag);
        sent.push_back(command);
      end
      @(negedge clk_ring);
      if (poll_holdoff > 0)
        poll_holdoff--;
      idle++;

      while (sent.size() > 0 && answer_seen[go_tag[0]]) begin
        idle = 0;
        tag = go_tag.pop_front();
        answer = take_answer(tag);
        settle(tag);
        command = sent.pop_front();
        case (answer[59:56])
          OP_WRITE_DONE: register_command(command, answer[7:0]);
          OP_BUSY: begin
            busy_count++;
            stream_list.push_back(command);
          end
          OP_ERROR: begin
            if (!request_error_allowed)
              fail($sformatf("streamed CMD_GO for slice %0d answered error", command.slice));
            reply_count++;
          end
          default: fail($sformatf("streamed CMD_GO answered with opcode %0d", answer[59:56]));
        endcase
      end
      if (result_wanted && answer_seen[result_tag]) begin
        idle = 0;
        answer = take_answer(result_tag);
        result_wanted = 0;
        if (answer[59:56] != OP_READ_DATA)
          fail($sformatf("RESULT read answered with opcode %0d", answer[59:56]));
        else if (answer[31])
          handle_result(answer[31:0]);
        else
          poll_holdoff = 3;
      end
      if (idle > 20000) begin
        fail("command stream made no progress for 20000 ring cycles");
        stream_list.delete();
        return;
      end
    end
  endtask

  // CMD_GO repeated every ring cycle until the node queues it
  task automatic manager_go_loop();
    logic [7:0] go_tag [$];
    logic [63:0] answer;
    bit queued;
    int waited;

    void'(push_flit(OP_WRITE, REG_CMD_KEY, key_word_of(request_command)));
    void'(push_flit(OP_WRITE, REG_CMD_ARG, argument_of(request_command)));
    queued = 0;
    reply_count = 0;
    waited = 0;
    while (!queued || go_tag.size() > 0) begin
      if (!queued) begin
        go_tag.push_back(send_flit(OP_WRITE, REG_CMD_GO, go_word_of(request_command)));
        if (go_tag.size() == 1)
          announce(request_command, go_tag[0]);
      end
      @(negedge clk_ring);
      waited++;
      if (waited > 3000) begin
        fail("CMD_GO still refused 3000 ring cycles after a core reset");
        return;
      end
      while (go_tag.size() > 0 && answer_seen[go_tag[0]]) begin
        settle(go_tag[0]);
        answer = take_answer(go_tag.pop_front());
        if (!queued && answer[59:56] != OP_WRITE_DONE && go_tag.size() > 0)
          announce(request_command, go_tag[0]);
        case (answer[59:56])
          OP_ERROR: begin
            reply_count++;
            core_window = 0;
            if (queued && !go_error_allowed)
              fail("CMD_GO answered error after the core had left reset");
          end
          OP_WRITE_DONE: begin
            register_command(request_command, answer[7:0]);
            queued = 1;
          end
          default: fail($sformatf("CMD_GO after a core reset answered with opcode %0d", answer[59:56]));
        endcase
      end
    end
  endtask

  // One command and its CMD_GO answer, which is left in reply_flit
  task automatic manager_go_once();
    logic [7:0] tag;
    void'(push_flit(OP_WRITE, REG_CMD_KEY, key_word_of(request_command)));
    void'(push_flit(OP_WRITE, REG_CMD_ARG, argument_of(request_command)));
    tag = send_flit(OP_WRITE, REG_CMD_GO, go_word_of(request_command));
    announce(request_command, tag);
    wait_answer(tag, reply_flit);
    settle(tag);
    if (reply_flit[59:56] == OP_WRITE_DONE)
      register_command(request_command, reply_flit[7:0]);
  endtask

  // STATUS read in every ring cycle until it shows the core in reset and then out of it again.
  // With nothing queued and every result read, only bits 1 and 0 may be set. An answer is taken
  // 1.5 ring cycles after the node sampled STATUS for it, and the times given are the node's.
  int status_reads = 0;
  int status_reads_in_reset = 0;

  task automatic manager_status_watch();
    logic [7:0] read_tag [$];
    logic [63:0] answer;
    logic [31:0] data;
    bit seen_reset;
    bit done;
    int waited;

    status_reads = 0;
    status_reads_in_reset = 0;
    seen_reset = 0;
    done = 0;
    waited = 0;
    while (!done || read_tag.size() > 0) begin
      if (!done)
        read_tag.push_back(send_flit(OP_READ, REG_STATUS, 32'h0));
      @(negedge clk_ring);
      waited++;
      while (read_tag.size() > 0 && answer_seen[read_tag[0]]) begin
        real since_fall;
        answer = take_answer(read_tag.pop_front());
        data = answer[31:0];
        since_fall = $realtime - 1.5 * ring_period - core_fall_edge_ns;
        status_reads++;
        if (data[2])
          fail($sformatf("STATUS reads %08h %0.1f ns after rst_core_n fell, command FIFO full with nothing queued",
                         data, since_fall));
        else if (data[23:16] != next_seq || data[12:8] != 5'd0 || data[3])
          fail($sformatf("STATUS reads %08h %0.1f ns after rst_core_n fell, expected next sequence %0d and no result",
                         data, since_fall, next_seq));
        if (data[0]) begin
          seen_reset = 1;
          status_reads_in_reset++;
        end else if (seen_reset)
          done = 1;
      end
      if (!done && waited > 2000) begin
        fail($sformatf("STATUS[0] %s within 2000 ring cycles of STATUS reads",
                       seen_reset ? "never read 0 again" : "never showed the core reset"));
        done = 1;
      end
    end
  endtask

  task automatic manager();
    logic [63:0] answer;
    logic [7:0] tag;
    forever begin
      @(negedge clk_ring);
      if (request_pending) begin
        manager_busy = 1;
        case (request_kind)
          REQUEST_ACCESS: begin
            tag = send_flit(request_opcode, request_address, request_data);
            wait_answer(tag, reply_flit);
          end
          REQUEST_COMMAND, REQUEST_STREAM: begin
            reply_count = 0;
            manager_stream();
          end
          REQUEST_GO_LOOP:
            manager_go_loop();
          REQUEST_GO_ONCE:
            manager_go_once();
          REQUEST_STATUS_WATCH:
            manager_status_watch();
          default: fail("bench: unknown manager request");
        endcase
        manager_busy = 0;
        request_pending = 0;
      end else if (poll_enable && outstanding.size() > 0 && ring_state == RING_UP) begin
        if (poll_holdoff > 0)
          poll_holdoff--;
        else begin
          manager_busy = 1;
          tag = send_flit(OP_READ, REG_RESULT, 32'h0);
          wait_answer(tag, answer);
          manager_busy = 0;
          if (answer[59:56] != OP_READ_DATA)
            fail($sformatf("RESULT read answered with opcode %0d", answer[59:56]));
          else if (answer[31])
            handle_result(answer[31:0]);
          else
            poll_holdoff = 3;
        end
      end
    end
  endtask

  // Test side

  task automatic issue(input command_t command, output logic [3:0] answer_op, input bit error_allowed = 0);
    int queued_before;
    queued_before = commands_queued;
    stream_list.delete();
    stream_list.push_back(command);
    request_error_allowed = error_allowed;
    manager_call(REQUEST_COMMAND);
    if (commands_queued > queued_before)
      answer_op = OP_WRITE_DONE;
    else if (reply_count > 0)
      answer_op = OP_ERROR;
    else
      answer_op = 4'd0;
  endtask

  task automatic stream_commands(input command_t list [$]);
    stream_list = list;
    request_error_allowed = 0;
    manager_call(REQUEST_STREAM);
  endtask

  task automatic insert_when_ready(input int slice, input logic [35:0] key, input logic [25:0] translation,
                                   output int errors_before);
    request_command = make_command(slice, CMD_INSERT, key, translation, 0);
    manager_call(REQUEST_GO_LOOP);
    errors_before = reply_count;
  endtask

  task automatic run_command(input command_t command);
    logic [3:0] answer_op;
    issue(command, answer_op);
  endtask

  task automatic insert_key(input int slice, input logic [35:0] key, input logic [25:0] translation, input logic inject = 0);
    run_command(make_command(slice, CMD_INSERT, key, translation, inject));
  endtask

  task automatic delete_key_command(input int slice, input logic [35:0] key);
    run_command(make_command(slice, CMD_DELETE, key, '0, 0));
  endtask

  task automatic set_kick_limit(input logic [7:0] limit);
    wait_results(20000);
    reg_write(REG_KICK_LIMIT, {24'h0, limit});
    kick_limit = limit;
    expect_register(REG_KICK_LIMIT, 32'hFF, {24'h0, limit}, "KICK_LIMIT");
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic check_no_results(input string when);
    logic [31:0] word;
    reg_read(REG_RESULT, word);
    if (word[31])
      fail($sformatf("%s: RESULT %08h with no command outstanding", when, word));
    expect_register(REG_STATUS, 32'h0000_1F08, 32'h0, {when, ", STATUS results waiting"});
  endtask

  // A remap write that never lands leaves zero, so every word written here is nonzero
  function automatic logic [15:0] remap_value();
    logic [15:0] word;
    word = 16'($urandom);
    return word == 16'h0 ? 16'hFFFF : word;
  endfunction

  task automatic write_remap_words(input int slice);
    command_t list [$];
    for (int index = 0; index < 64; index++)
      list.push_back(make_remap(slice, 6'(index), remap_value()));
    stream_commands(list);
    wait_results(40000);
  endtask

  // A sweep of the slice reads every remap word only if live keys use them all
  function automatic void expect_every_remap(int slice);
    bit used [64];
    for (int index = 0; index < 64; index++)
      used[index] = 0;
    for (int position = 0; position < live_keys[slice].size(); position++)
      used[state_of(slice, live_keys[slice][position]).remap] = 1;
    for (int index = 0; index < 64; index++)
      if (!used[index] || remap_word[slice][index] == 16'h0)
        fail($sformatf("bench: slice %0d remap word %0d is zero or used by no live key", slice, index));
  endfunction

  // Every live key of a slice looked up once on its port
  task automatic sweep_slice(input int slice);
    int saved_load;
    int saved_focus;
    saved_load = port_load[slice];
    saved_focus = focus_percent[slice];
    focus_keys[slice].delete();
    for (int index = 0; index < live_keys[slice].size(); index++)
      focus_keys[slice].push_back(live_keys[slice][index]);
    focus_next[slice] = 0;
    port_load[slice] = 100;
    focus_percent[slice] = 100;
    wait_core_cycles(focus_keys[slice].size() + 64);
    focus_keys[slice].delete();
    port_load[slice] = saved_load;
    focus_percent[slice] = saved_focus;
  endtask

  function automatic void set_traffic(int load, int hits);
    for (int port = 0; port < 8; port++) begin
      port_load[port] = load;
      hit_percent[port] = hits;
    end
  endfunction

  // Bring-up

  task automatic start_up(input int core_cycles, input int ring_cycles);
    fork
      begin
        #(core_cycles * core_period + 0.31);
        rst_core_n = 1;
        core_pin_low = 0;
        core_rise_edge = core_edge;
      end
      begin
        #(ring_cycles * ring_period + 0.77);
        rst_ring_n = 1;
        ring_pin_low = 0;
      end
    join
    wait_core_ready(2000);
    wait_ring_up();

    // Ports that never opened would hang every later step
    if (error_count > 0)
      finish_run();
    power_up = 0;
    wait_status_core_out();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h00FF_1F0F, 32'h0000_0002, "STATUS after power-up");
    reg_write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0, "STATUS[1] after write 1 to clear");
    expect_register(REG_KICK_LIMIT, 32'hFF, {24'h0, KICK_LIMIT_DEFAULT}, "KICK_LIMIT reset value");
    expect_register(REG_INJECT, 32'h1, 32'h0, "INJECT reset value");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR reset value");
  endtask

  // Workload: full traffic on every port, inserts, deletes and remap writes streaming on the ring

  task automatic test_workload();
    int slice;
    real lowest;
    real updating;

    set_traffic(100, 65);
    filler_percent = 10;
    poll_enable = 1;
    wait_core_cycles(200);

    // Remap words and a first table, with updates stealing slots
    measure_updating = 1;
    for (int port = 0; port < 8; port++)
      updating_best[port] = 32;
    for (int index = 0; index < 4; index++)
      for (slice = 0; slice < 8; slice++)
        run_command(make_remap(slice, 6'(index * 16 + $urandom % 16), 16'($urandom)));
    for (int count = 0; count < 20; count++)
      for (slice = 0; slice < 8; slice++)
        insert_key(slice, random_key(), 26'($urandom));

    // A slice's last update request stays on its port. We end on a probe (a delete of an
    // absent key, with nothing parked) so that a macro operation sits there through the quiet
    // window and must still take no slot.
    for (slice = 0; slice < 8; slice++) begin
      logic [35:0] key;
      do
        key = random_key();
      while (state_of(slice, key).live || pending.exists(key_id(slice, key)));
      delete_key_command(slice, key);
    end
    wait_results(20000);
    measure_updating = 0;

    // No updates
    wait_core_cycles(100);
    measure_quiet = 1;
    wait_core_cycles(2000);
    measure_quiet = 0;

    // Mixed commands
    measure_updating = 1;
    for (int count = 0; count < 96; count++) begin
      int choice;
      slice = $urandom % 8;
      choice = $urandom % 100;
      if (choice < 45)
        insert_key(slice, random_key(), 26'($urandom));
      else if (choice < 60 && live_keys[slice].size() > 0) begin
        logic [35:0] key;
        key = live_keys[slice][$urandom % live_keys[slice].size()];
        if (!pending.exists(key_id(slice, key)))
          insert_key(slice, key, 26'($urandom));
      end else if (choice < 85 && live_keys[slice].size() > 0) begin
        logic [35:0] key;
        key = live_keys[slice][$urandom % live_keys[slice].size()];
        if (!pending.exists(key_id(slice, key)))
          delete_key_command(slice, key);
      end else begin
        logic [5:0] index;
        index = 6'($urandom);
        if (!remap_busy[slice][index])
          run_command(make_remap(slice, index, 16'($urandom)));
      end
    end
    wait_results(20000);
    measure_updating = 0;
    wait_core_cycles(100);

    lowest = 1.0;
    updating = 1.0;
    for (int port = 0; port < 8; port++) begin
      if (quiet_cycles[port] == 0)
        fail($sformatf("port %0d had no cycles in the no-update window", port));
      else if (real'(quiet_accepts[port]) / quiet_cycles[port] < lowest)
        lowest = real'(quiet_accepts[port]) / quiet_cycles[port];
      if (stall_count[port] == 0)
        fail($sformatf("no update took a slot from port %0d while it was busy", port));
      if (updating_best[port] / 32.0 < updating)
        updating = updating_best[port] / 32.0;
      $display("port %0d: %0d headers, %0d slots given to updates", port, accept_count[port], stall_count[port]);
    end
    $display("%0d lookups checked, %0d misses, %0d commands, %0d busy answers, %0d passing flits",
             lookups_checked, misses_seen, commands_queued, busy_count, flits_passed);
    $display("FIGURE lookups_per_clock %.5f", lowest);
    $display("FIGURE lookups_per_clock_updating %.5f", updating);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
  endtask

  // Fill from the model's key files

  logic [35:0] fill_data [0:FILL_WORDS - 1];

  // Inserts and deletes from a case file. The first phase runs to the first refusal and a
  // few refusals after it. After the deletes, inserts run until the slice holds the target again.
  // The model's record of each case file (fill_expected.txt): first refusal line, entries there, and
  // entries after the deletes, for the stash depths that the files have been written for
  function automatic void case_record(input string name, output int line, output int entries, output int after_delete);
    line = -1;
    entries = -1;
    after_delete = -1;

    // fill_expected.txt has no line at 16 for the older files, so these two come from replaying
    // each file through model/idt_model.tcl. The refill file has none, because at 16 the slice
    // refuses five of the keys that the file later deletes.
    if (stash_depth == 16)
      case (name)
        "fill_random_s1": begin line = 1858; entries = 1857; end
        "fill_rid_ff80": begin line = 2065; entries = 2064; end
        "fill_r256p8_1200_00401": begin line = 2065; entries = 2064; end
        "fill_r128p16_0000_00001": begin line = 2065; entries = 2064; end
        "fill_d64p32_0000_00000": begin line = 2065; entries = 2064; end
        default: ;
      endcase
    else if (stash_depth == 30)
      case (name)
        "fill_random_s1": begin line = 1880; entries = 1879; end
        "fill_rid_ff80": begin line = 2079; entries = 2078; end
        "fill_refill_pasid": begin line = 2079; entries = 2078; after_delete = 1078; end
        "fill_r256p8_1200_00401": begin line = 2079; entries = 2078; end
        "fill_r128p16_0000_00001": begin line = 2079; entries = 2078; end
        "fill_d64p32_0000_00000": begin line = 2079; entries = 2078; end
        default: ;
      endcase
  endfunction

  // Every delete runs a drain pass while anything is parked, at two update operations for
  // each parked entry. We first delete one key from a candidate bucket of every parked entry,
  // so the stash drains within the first few dozen deletes. The deleted keys are still exactly
  // the case file's, each taken from a way, and keys parked at the start go last.
  function automatic void order_deletes(input int slice, inout logic [35:0] deletes [$]);
    int position [logic [35:0]];
    bit taken [$];
    logic [35:0] first [$];
    logic [35:0] rest [$];
    foreach (deletes[index]) begin
      position[deletes[index]] = index;
      taken.push_back(0);
    end
    for (int index = 0; index < stash_depth; index++) begin
      int candidate [4];
      if (!stash_word[slice][index][36])
        continue;
      probe_slots(stash_word[slice][index][35:0], candidate);
      foreach (candidate[number]) begin
        logic [63:0] entry;
        entry = table_word[slice][candidate[number]];
        if (entry[36] && position.exists(entry[35:0]) && !taken[position[entry[35:0]]] &&
            location(slice, entry[35:0]) == 1) begin
          taken[position[entry[35:0]]] = 1;
          first.push_back(entry[35:0]);
          break;
        end
      end
    end
    foreach (deletes[index])
      if (!taken[index] && location(slice, deletes[index]) == 1)
        rest.push_back(deletes[index]);
    foreach (deletes[index])
      if (!taken[index] && location(slice, deletes[index]) != 1)
        rest.push_back(deletes[index]);
    deletes = {first, rest};
  endfunction

  task automatic run_fill(input int slice, input string name);
    int expected_line;
    int expected_entries;
    int expected_after_delete;
    int line;
    int phase;
    int refused;
    int model_line;
    int model_entries;
    int model_after_delete;
    int deletes_outside;
    bit skipping;

    for (int index = 0; index < FILL_WORDS; index++)
      fill_data[index] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, fill_data);
    if (fill_data[0] == '1) begin
      fail($sformatf("tests/cases/%s.hex holds no commands", name));
      return;
    end

    case_record(name, expected_line, expected_entries, expected_after_delete);
    fill_phase[slice] = 0;
    refusal_count[slice] = 0;
    refusal_entries[slice][0] = -1;
    refusal_entries[slice][1] = -1;
    model_line = -1;
    model_entries = -1;
    model_after_delete = -1;
    deletes_outside = 0;
    phase = 0;
    refused = 0;
    skipping = 0;
    port_load[slice] = 30;
    hit_percent[slice] = 80;
    poll_enable = 1;
    write_remap_words(slice);

    for (line = 0; 3 * line + 2 < FILL_WORDS; line++) begin
      logic [35:0] operation;
      logic [35:0] key;
      logic [25:0] translation;
      operation = fill_data[3 * line];
      key = fill_data[3 * line + 1];
      translation = fill_data[3 * line + 2][25:0];
      if (operation == '1)
        break;

      // Deletes, each of a key that sits in a way
      if (operation == 36'd2) begin
        logic [35:0] deletes [$];
        phase = 1;
        skipping = 0;
        $display("%s: deletes start at line %0d, cycle %0d", name, line + 1, core_edge);
        while (3 * line + 2 < FILL_WORDS && fill_data[3 * line] == 36'd2) begin
          deletes.push_back(fill_data[3 * line + 1]);
          line++;
        end
        line--;
        order_deletes(slice, deletes);
        foreach (deletes[index]) begin
          while (outstanding.size() >= 12)
            @(negedge clk_ring);
          if (location(slice, deletes[index]) != 1)
            deletes_outside++;
          delete_key_command(slice, deletes[index]);
        end
        continue;
      end
      if (skipping)
        continue;

      if (phase == 1) begin
        model_after_delete = live_count(slice);
        wait_results(40000);
        $display("%s: inserts start again at line %0d, cycle %0d, %0d entries", name, line + 1, core_edge,
                 live_keys[slice].size());
        fill_phase[slice] = 1;
        refusal_count[slice] = 0;
        phase = 2;
      end
      while (outstanding.size() >= 12)
        @(negedge clk_ring);
      insert_key(slice, key, translation);
      if (phase == 0 && last_code == REFUSED) begin
        if (refused == 0) begin
          model_line = line + 1;
          model_entries = live_count(slice);
        end
        refused++;
        if (refused > 4)
          skipping = 1;
      end
      if (phase == 2 && live_count(slice) >= FILL_TARGET)
        break;
    end
    wait_results(40000);

    // The bench model against the model's own record of this file
    if (expected_line < 0)
      $display("%s: no record of this file at a stash depth of %0d", name, stash_depth);
    else if (model_line != expected_line || model_entries != expected_entries)
      fail($sformatf("%s: bench model refused first at line %0d with %0d entries, the case file records line %0d with %0d",
                     name, model_line, model_entries, expected_line, expected_entries));
    if (expected_after_delete > 0 && model_after_delete != expected_after_delete)
      fail($sformatf("%s: bench model holds %0d entries after the deletes, the case file records %0d",
                     name, model_after_delete, expected_after_delete));
    if (deletes_outside > 0)
      fail($sformatf("%s: %0d deleted keys were not in a way", name, deletes_outside));

    $display("%s on slice %0d: first refusal at %0d entries (%0.1f%%)", name, slice,
             refusal_entries[slice][0], 100.0 * refusal_entries[slice][0] / 2048);
    if (refusal_entries[slice][0] < FILL_TARGET)
      fail($sformatf("%s: insert refused at %0d entries, below %0d", name, refusal_entries[slice][0], FILL_TARGET));
    if (model_after_delete >= 0) begin
      $display("%s: %0d entries again after the deletes, %0d refusals", name, live_keys[slice].size(),
               refusal_count[slice]);
      if (refusal_count[slice] > 0 || live_keys[slice].size() < FILL_TARGET)
        fail($sformatf("%s: after the deletes the slice reached %0d entries with %0d refusals, not %0d",
                       name, live_keys[slice].size(), refusal_count[slice], FILL_TARGET));
    end
    expect_every_remap(slice);
    sweep_slice(slice);
    port_load[slice] = 0;
  endtask

  // Random keys and sequential requester IDs; sequential PASIDs from 0x00400 start the refill run
  task automatic test_fill();
    int lowest;
    set_traffic(0, 0);
    run_fill(0, "fill_random_s1");
    run_fill(2, "fill_rid_ff80");
    lowest = refusal_entries[0][0] < refusal_entries[2][0] ? refusal_entries[0][0] : refusal_entries[2][0];
    $display("FIGURE fill_pct %.2f", 100.0 * lowest / 2048);
  endtask

  task automatic test_refill();
    set_traffic(0, 0);
    run_fill(1, "fill_refill_pasid");
  endtask

  // Requester-ID runs with a few PASIDs each, and function 0 of 64 devices, on slices 3 to 5
  task automatic test_fill_sets();
    string names [3] = '{"fill_r256p8_1200_00401", "fill_r128p16_0000_00001", "fill_d64p32_0000_00000"};
    int line;
    int entries;
    int after_delete;
    set_traffic(0, 0);
    foreach (names[index]) begin
      case_record(names[index], line, entries, after_delete);
      if (line < 0)
        fail($sformatf("%s: no record at a stash depth of %0d", names[index], stash_depth));
      else
        run_fill(3 + index, names[index]);
    end
  endtask

  // Relocation: the keys a kick moves are looked up on every cycle while it runs

  task automatic build_chain(input int slice, output logic [35:0] newcomer);
    logic [8:0] bucket [6];
    for (int index = 0; index < 6; index++)
      bucket[index] = 9'($urandom);

    // p0 = bucket 0, p1 = bucket 1, q0 = bucket 2, q1 = bucket 3, r1 = bucket 4
    insert_key(slice, pair_key(bucket[0], bucket[3]), 26'($urandom));
    insert_key(slice, pair_key(bucket[0], bucket[3]), 26'($urandom));
    insert_key(slice, pair_key(bucket[0], bucket[3]), 26'($urandom));
    insert_key(slice, pair_key(bucket[2], bucket[4]), 26'($urandom));
    insert_key(slice, pair_key(bucket[2], bucket[4]), 26'($urandom));
    insert_key(slice, pair_key(bucket[2], bucket[1]), 26'($urandom));
    insert_key(slice, pair_key(bucket[2], bucket[1]), 26'($urandom));
    newcomer = pair_key(bucket[0], bucket[1]);
  endtask

  task automatic test_relocation();
    logic [8:0] bucket0;
    logic [8:0] bucket1;
    logic [35:0] key;
    int slice;
    slice = 4;

    set_traffic(20, 60);
    port_load[slice] = 100;
    hit_percent[slice] = 50;
    focus_percent[slice] = 100;
    poll_enable = 1;

    // Ping-pong inside one bucket pair until the kick limit parks an entry
    bucket0 = 9'($urandom);
    bucket1 = 9'($urandom);
    for (int count = 0; count < 4; count++) begin
      key = pair_key(bucket0, bucket1);
      focus_add(slice, key);
      insert_key(slice, key, 26'($urandom));
    end
    wait_results(20000);
    track_moves[slice] = 1;
    for (int count = 0; count < 2; count++) begin
      key = pair_key(bucket0, bucket1);
      insert_key(slice, key, 26'($urandom));
      wait_results(40000);
    end
    delete_key_command(slice, focus_keys[slice][1]);
    insert_key(slice, pair_key(bucket0, bucket1), 26'($urandom));
    wait_results(40000);

    // Short chains through other bucket pairs
    for (int count = 0; count < 8; count++) begin
      track_moves[slice] = 0;
      focus_keys[slice].delete();
      build_chain(slice, key);
      wait_results(20000);
      for (int index = 0; index < live_keys[slice].size(); index++)
        focus_add(slice, live_keys[slice][index]);
      track_moves[slice] = 1;
      insert_key(slice, key, 26'($urandom));
      if (outstanding[outstanding.size() - 1].kicks == 0)
        $display("chain %0d placed its key with no kick", count);
      wait_results(20000);
    end
    track_moves[slice] = 0;
    sweep_slice(slice);
    $display("relocation: %0d lookups checked on moving keys and others", lookups_checked);
  endtask

  // Stash: parked entries, a kick with no slot for its victim, the kick limit

  task automatic test_stash();
    logic [8:0] bucket0;
    logic [8:0] bucket1;
    logic [35:0] key;
    logic [35:0] coset [$];
    int slice;
    int parked;
    slice = 5;

    set_traffic(30, 60);
    port_load[slice] = 60;
    focus_percent[slice] = 70;
    poll_enable = 1;

    // Both buckets full, then parked entries up to one free stash slot
    bucket0 = 9'($urandom);
    bucket1 = 9'($urandom);
    set_kick_limit(0);
    for (int count = 0; count < 4 + stash_depth - 1; count++) begin
      key = pair_key(bucket0, bucket1);
      coset.push_back(key);
      focus_add(slice, key);
      insert_key(slice, key, 26'($urandom));
    end
    wait_results(40000);
    parked = stash_count[slice];
    $display("stash: %0d entries parked behind one full bucket pair", parked);

    // Last stash slot taken, and the kick has nowhere to put its victim
    set_kick_limit(KICK_LIMIT_DEFAULT);
    key = pair_key(bucket0, bucket1);
    coset.push_back(key);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom));
    wait_results(40000);

    // Full stash refuses
    key = pair_key(bucket0, bucket1);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom));
    wait_results(40000);

    // Delete of a parked key, then of a table key, which lets the drain move one
    delete_key_command(slice, coset[10]);
    insert_key(slice, key, 26'($urandom));
    delete_key_command(slice, coset[0]);
    delete_key_command(slice, coset[12]);
    wait_results(40000);
    sweep_slice(slice);

    // Kick limit
    slice = 6;
    port_load[slice] = 100;
    focus_percent[slice] = 100;
    bucket0 = 9'($urandom);
    bucket1 = 9'($urandom);
    for (int count = 0; count < 4; count++) begin
      key = pair_key(bucket0, bucket1);
      focus_add(slice, key);
      insert_key(slice, key, 26'($urandom));
    end
    set_kick_limit(3);
    key = pair_key(bucket0, bucket1);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom));
    set_kick_limit(1);
    key = pair_key(bucket0, bucket1);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom));
    set_kick_limit(KICK_LIMIT_DEFAULT);
    delete_key_command(slice, focus_keys[slice][0]);
    wait_results(40000);
    sweep_slice(slice);

    fill_every_slot();
    fill_every_slot_inverted();
  endtask

  // Every stash slot of every slice, and every remap word of slices 3 to 7, read back on the
  // egress ports. The fill runs read the remap words of slices 0 to 2.

  // The pair's four keys must all find room, or the last parked key is refused with its remap index
  function automatic logic [8:0] empty_bucket(int slice, int way);
    logic [8:0] bucket;
    do
      bucket = 9'($urandom);
    while (table_word[slice][table_index(way, bucket, 0)][36] || table_word[slice][table_index(way, bucket, 1)][36]);
    return bucket;
  endfunction

  task automatic fill_every_slot();
    command_t list [$];
    int unused [8][$];
    int parked [8];
    bit used [64];
    logic [8:0] bucket0;
    logic [8:0] bucket1;
    int index;

    set_traffic(10, 60);
    for (int slice = 0; slice < 8; slice++)
      focus_keys[slice].delete();

    // Remap words of slices 3 to 7
    for (int count = 0; count < 5 * 64; count++)
      list.push_back(make_remap(3 + count % 5, 6'(count / 5), remap_value()));
    stream_commands(list);
    list.delete();

    // Remap indices that no live key uses yet. Keys parked below take the first of them,
    // and random keys take the rest now, because an insert needs a free stash slot.
    for (int slice = 0; slice < 8; slice++) begin
      parked[slice] = stash_count[slice] < stash_depth ? 4 + stash_depth - stash_count[slice] : 0;
      if (slice < 3)
        continue;
      for (index = 0; index < 64; index++)
        used[index] = 0;
      for (int position = 0; position < live_keys[slice].size(); position++)
        used[state_of(slice, live_keys[slice][position]).remap] = 1;
      for (index = 0; index < 64; index++)
        if (!used[index])
          unused[slice].push_back(index);
      while (unused[slice].size() > parked[slice])
        list.push_back(make_command(slice, CMD_INSERT, random_key(), {6'(unused[slice].pop_back()), 20'($urandom)}, 0));
    end
    stream_commands(list);
    list.delete();
    wait_results(40000);

    // One full bucket pair per slice, then parked entries until the stash is full
    set_kick_limit(0);
    for (int slice = 0; slice < 8; slice++) begin
      bucket0 = empty_bucket(slice, 0);
      bucket1 = empty_bucket(slice, 1);
      for (int count = 0; count < parked[slice]; count++) begin
        index = unused[slice].size() > 0 ? unused[slice].pop_front() : $urandom % 64;
        list.push_back(make_command(slice, CMD_INSERT, pair_key(bucket0, bucket1), {6'(index), 20'($urandom)}, 0));
      end
    end
    stream_commands(list);
    list.delete();
    wait_results(40000);
    set_kick_limit(KICK_LIMIT_DEFAULT);

    for (int slice = 0; slice < 8; slice++) begin
      if (slice >= 3)
        expect_every_remap(slice);
      if (stash_count[slice] != stash_depth)
        fail($sformatf("bench: slice %0d holds %0d parked entries, not %0d", slice, stash_count[slice], stash_depth));
    end

    fork
      sweep_slice(0);
      sweep_slice(1);
      sweep_slice(2);
      sweep_slice(3);
      sweep_slice(4);
      sweep_slice(5);
      sweep_slice(6);
      sweep_slice(7);
    join
    $display("stash: every slice swept with %0d parked entries, slices 3 to 7 with 64 remap words in use", stash_depth);
  endtask

  // Every stash slot of every slice again, with the key and translation it held inverted, so
  // that every stored bit but valid is seen at both levels. The top remap index bit is kept, so
  // that the parity bit is inverted too. It is not seen here anyway, because every remap word
  // reads zero after the core reset. The reset empties the stashes, where a delete of each
  // parked key would run a drain pass over all the others.
  localparam logic [63:0] INVERTED_BITS = {2'b00, 25'h1FF_FFFF, 1'b0, 36'hF_FFFF_FFFF};

  task automatic fill_every_slot_inverted();
    logic [63:0] wanted [8][$];
    logic [8:0] pair [8][$];
    logic [35:0] key;
    logic [63:0] entry;
    command_t list [$];
    bit known;

    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < stash_depth; index++)
        wanted[slice].push_back(stash_word[slice][index] ^ INVERTED_BITS);
    quiesce_polling();
    pulse_core_reset(4, 0.37);
    wait_core_ready(2000);
    wait_status_core_out();
    reg_write(REG_STATUS, 32'h2);
    poll_enable = 1;

    // Bucket pairs of the new keys, full before any of them is inserted
    set_kick_limit(0);
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < stash_depth; index++) begin
        key = wanted[slice][index][35:0];
        known = 0;
        for (int position = 0; position < pair[slice].size(); position += 2)
          if (pair[slice][position] == hash(0, key) && pair[slice][position + 1] == hash(1, key))
            known = 1;
        if (known)
          continue;
        pair[slice].push_back(hash(0, key));
        pair[slice].push_back(hash(1, key));
        for (int count = 0; count < 4; count++)
          list.push_back(make_command(slice, CMD_INSERT, pair_key(hash(0, key), hash(1, key)), 26'($urandom), 0));
      end
    end
    stream_commands(list);
    list.delete();
    wait_results(40000);

    // New entries in slot order, each parked in the lowest free slot. A stream holds one command
    // for each slice, because a busy answer sends a command to the back of the stream.
    for (int index = 0; index < stash_depth; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        entry = wanted[slice][index];
        list.push_back(make_command(slice, CMD_INSERT, entry[35:0], entry[62:37], 0));
      end
      stream_commands(list);
      list.delete();
    end
    wait_results(40000);
    set_kick_limit(KICK_LIMIT_DEFAULT);

    for (int slice = 0; slice < 8; slice++)
      for (int index = 0; index < stash_depth; index++)
        if (stash_word[slice][index][62:0] != wanted[slice][index][62:0])
          fail($sformatf("bench: stash slot %0d of slice %0d does not hold its inverted entry", index, slice));
    fork
      sweep_slice(0);
      sweep_slice(1);
      sweep_slice(2);
      sweep_slice(3);
      sweep_slice(4);
      sweep_slice(5);
      sweep_slice(6);
      sweep_slice(7);
    join
    $display("stash: every slice swept again with every parked entry inverted");
  endtask

  // Parity: injected bad entries, delete and re-insert, a victim that fails parity

  task automatic test_parity();
    logic [8:0] bucket [4];
    logic [35:0] key;
    logic [35:0] other;
    logic [35:0] spoiled [2];
    logic [25:0] translation;
    command_t list [$];
    int perr_before;
    int slice;
    slice = 7;

    set_traffic(30, 60);
    port_load[slice] = 100;
    focus_percent[slice] = 60;
    poll_enable = 1;

    // Bad entry: miss with perr, delete clears it, a good insert hits
    key = random_key();
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom), 1);
    expect_register(REG_INJECT, 32'h1, 32'h1, "INJECT after write");
    wait_results(20000);
    wait_core_cycles(200);
    delete_key_command(slice, key);
    wait_results(20000);
    wait_core_cycles(200);
    insert_key(slice, key, 26'($urandom), 0);
    wait_results(20000);
    wait_core_cycles(200);

    // Good key rewritten bad in place, then good again
    other = random_key();
    focus_add(slice, other);
    insert_key(slice, other, 26'($urandom), 0);
    wait_results(20000);
    insert_key(slice, other, 26'($urandom), 1);
    wait_results(20000);
    wait_core_cycles(200);
    insert_key(slice, other, 26'($urandom), 0);
    wait_results(20000);

    // Bad entry parked in the stash
    for (int index = 0; index < 2; index++)
      bucket[index] = 9'($urandom);
    for (int count = 0; count < 4; count++)
      insert_key(slice, pair_key(bucket[0], bucket[1]), 26'($urandom));
    set_kick_limit(0);
    key = pair_key(bucket[0], bucket[1]);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom), 1);
    wait_results(20000);
    wait_core_cycles(200);

    // The bad parked entry keeps its slot through a drain pass and a rewrite in place, so the
    // next key that parks must take another slot and the rewritten key must keep hitting
    delete_key_command(slice, random_key());
    insert_key(slice, key, 26'($urandom), 0);
    other = pair_key(bucket[0], bucket[1]);
    focus_add(slice, other);
    insert_key(slice, other, 26'($urandom), 0);
    wait_results(20000);
    if (location(slice, key) != 2 || location(slice, other) != 2)
      fail("bench: the rewritten key and the next key are not both parked");
    wait_core_cycles(200);
    delete_key_command(slice, key);
    delete_key_command(slice, other);
    set_kick_limit(KICK_LIMIT_DEFAULT);
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR before any bad victim");

    // Victims whose other bucket holds a bad entry: p0, p1, q0, q1
    for (int index = 0; index < 4; index++)
      bucket[index] = 9'($urandom);
    for (int count = 0; count < 2; count++)
      insert_key(slice, pair_key(bucket[0], bucket[3]), 26'($urandom));
    insert_key(slice, pair_key(bucket[0], bucket[3]), 26'($urandom));
    spoiled[0] = pair_key(bucket[0], bucket[3]);
    insert_key(slice, spoiled[0], 26'($urandom));
    insert_key(slice, pair_key(bucket[2], bucket[1]), 26'($urandom));
    spoiled[1] = pair_key(bucket[2], bucket[1]);
    insert_key(slice, spoiled[1], 26'($urandom));
    for (int count = 0; count < 2; count++)
      insert_key(slice, pair_key(bucket[2], bucket[1]), 26'($urandom));
    for (int index = 0; index < 2; index++) begin
      translation = 26'($urandom);
      focus_add(slice, spoiled[index]);
      insert_key(slice, spoiled[index], translation, 1);
    end
    wait_results(20000);
    wait_core_cycles(200);
    key = pair_key(bucket[0], bucket[1]);
    focus_add(slice, key);
    insert_key(slice, key, 26'($urandom), 0);
    wait_results(20000);
    if (error_word[31] == 0)
      fail("bench: the kick did not reach a parity-bad victim");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, error_word, "ERROR after a bad victim");
    reg_write(REG_ERROR, 32'h8000_0000);
    error_word = '0;
    expect_register(REG_ERROR, 32'h8000_0000, 32'h0, "ERROR after write 1 to clear");
    wait_core_cycles(300);
    sweep_slice(slice);

    // Bad entry in the last stash slot of slice 3, behind parked entries in every lower slot
    slice = 3;
    bucket[0] = empty_bucket(slice, 0);
    bucket[1] = empty_bucket(slice, 1);
    set_kick_limit(0);
    for (int count = 0; count < 4 + stash_depth - 1; count++)
      list.push_back(make_command(slice, CMD_INSERT, pair_key(bucket[0], bucket[1]), 26'($urandom), 0));
    key = pair_key(bucket[0], bucket[1]);
    list.push_back(make_command(slice, CMD_INSERT, key, 26'($urandom), 1));
    stream_commands(list);
    list.delete();
    wait_results(40000);
    set_kick_limit(KICK_LIMIT_DEFAULT);
    if (!entry_matches(stash_word[slice][stash_depth - 1], key))
      fail($sformatf("bench: the bad entry is not in stash slot %0d of slice %0d", stash_depth - 1, slice));
    perr_before = perr_port[slice];
    port_load[slice] = 100;
    focus_add(slice, key);
    focus_percent[slice] = 50;
    wait_core_cycles(200);
    if (perr_port[slice] == perr_before)
      fail($sformatf("bench: no lookup with perr on eg%0d for the bad entry in the last stash slot", slice));
    sweep_slice(slice);
    $display("parity: %0d lookups with perr, %0d misses", perr_seen, misses_seen);
  endtask

  // Ring: registers, passing flits, error answers, busy answers, sequence wrap

  task automatic test_ring();
    logic [35:0] key;
    logic [63:0] answer;
    logic [31:0] data;
    logic [7:0] seq_before;
    command_t list [$];

    set_traffic(100, 60);
    filler_percent = 30;

    // Register file
    expect_register(REG_STATUS, 32'h00FF_1F0F, 32'h0, "STATUS when idle");
    data = $urandom;
    reg_write(REG_CMD_KEY, data);
    expect_register(REG_CMD_KEY, 32'hFFFF_FFFF, data, "CMD_KEY read back");
    data = $urandom;
    reg_write(REG_CMD_ARG, data);
    expect_register(REG_CMD_ARG, 32'h3FFF_FFFF, data, "CMD_ARG read back");
    reg_write(REG_KICK_LIMIT, 32'h5A);
    expect_register(REG_KICK_LIMIT, 32'hFF, 32'h5A, "KICK_LIMIT read back");
    reg_write(REG_KICK_LIMIT, {24'h0, KICK_LIMIT_DEFAULT});
    reg_write(REG_INJECT, 32'h1);
    expect_register(REG_INJECT, 32'h1, 32'h1, "INJECT read back");
    reg_write(REG_INJECT, 32'h0);
    expect_register(REG_INJECT, 32'h1, 32'h0, "INJECT read back");
    check_no_results("idle");

    // Addresses outside the map and opcodes that are not requests
    for (int index = 0; index < 4; index++) begin
      logic [7:0] address;
      address = index == 0 ? 8'h24 : index == 1 ? 8'h02 : index == 2 ? 8'h40 : 8'hFC;
      ring_raw(OP_READ, address, 32'h0, answer);
      if (answer[59:56] != OP_ERROR)
        fail($sformatf("read of unmapped address %02h answered with opcode %0d", address, answer[59:56]));
      ring_raw(OP_WRITE, address, 32'hFFFF_FFFF, answer);
      if (answer[59:56] != OP_ERROR)
        fail($sformatf("write of unmapped address %02h answered with opcode %0d", address, answer[59:56]));
    end
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode inside {1, 2, 9, 10, 11, 12})
        continue;
      ring_raw(4'(opcode), REG_KICK_LIMIT, 32'h0000_0003, answer);
    end
    expect_register(REG_KICK_LIMIT, 32'hFF, {24'h0, KICK_LIMIT_DEFAULT}, "KICK_LIMIT after bad requests");

    // Command code 0 is refused and uses no sequence number
    reg_read(REG_STATUS, data);
    seq_before = data[23:16];
    ring_raw(OP_WRITE, REG_CMD_GO, 32'h0000_0030, answer);
    if (answer[59:56] != OP_ERROR)
      fail($sformatf("CMD_GO with command 0 answered with opcode %0d", answer[59:56]));
    expect_register(REG_STATUS, 32'h00FF_0000, {8'h0, seq_before, 16'h0}, "STATUS next sequence after command 0");

    // A few keys in every slice so that remap words show in the headers
    poll_enable = 1;
    for (int slice = 0; slice < 8; slice++)
      for (int count = 0; count < 4; count++)
        insert_key(slice, random_key(), {6'(count), 20'($urandom)});
    wait_results(20000);

    // Streamed faster than the engine serves them: busy answers and retries
    prepare_pingpong(0, key);
    list.push_back(make_command(0, CMD_INSERT, key, 26'($urandom), 0));
    for (int count = 0; count < 40; count++)
      list.push_back(make_command(1 + count % 7, CMD_INSERT, random_key(), 26'($urandom), 0));
    stream_commands(list);
    list.delete();
    if (busy_count == 0)
      fail("40 inserts streamed behind a long kick walk never met a full command FIFO");
    wait_results(40000);

    // Remap writes past a sequence wrap
    for (int count = 0; count < 230; count++)
      list.push_back(make_remap(count % 8, 6'(count / 8), 16'($urandom)));
    stream_commands(list);
    list.delete();
    wait_results(40000);
    reg_read(REG_STATUS, data);
    if (data[23:16] != next_seq)
      fail($sformatf("STATUS next sequence %0d, bench expects %0d", data[23:16], next_seq));

    // Results waiting in the node
    quiesce_polling();
    for (int count = 0; count < 5; count++)
      run_command(make_remap(count, 6'(count), 16'($urandom)));
    wait_core_cycles(1000);
    expect_register(REG_STATUS, 32'h0000_1F08, 32'h0000_0508, "STATUS with five results waiting");
    reg_write(REG_RESULT, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    expect_register(REG_STATUS, 32'h0000_1F08, 32'h0000_0508, "STATUS after a write to RESULT");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_CMD_GO, 32'hFFFF_FFFF, 32'h0, "CMD_GO read");
    wait_results(20000);
    check_no_results("after the results were read");
    wait_core_cycles(200);
    $display("ring: %0d answers, %0d passing flits, %0d busy answers, %0d commands",
             answers_checked, flits_passed, busy_count, commands_queued);
  endtask

  // Resets

  // Full bucket pair with ten entries parked behind it
  task automatic prepare_parked(input int slice);
    logic [8:0] bucket0;
    logic [8:0] bucket1;
    bucket0 = 9'($urandom);
    bucket1 = 9'($urandom);
    for (int count = 0; count < 4; count++)
      insert_key(slice, pair_key(bucket0, bucket1), 26'($urandom));
    set_kick_limit(0);
    for (int count = 0; count < 10; count++)
      insert_key(slice, pair_key(bucket0, bucket1), 26'($urandom));
    set_kick_limit(KICK_LIMIT_DEFAULT);
    blocker_key = pair_key(bucket0, bucket1);
  endtask

  // Bucket pair filled so that the next key ping-pongs to the kick limit
  task automatic prepare_pingpong(input int slice, output logic [35:0] newcomer);
    logic [8:0] bucket0;
    logic [8:0] bucket1;
    logic [35:0] key;
    bucket0 = 9'($urandom);
    bucket1 = 9'($urandom);
    for (int count = 0; count < 4; count++) begin
      key = pair_key(bucket0, bucket1);
      focus_add(slice, key);
      insert_key(slice, key, 26'($urandom));
    end
    newcomer = pair_key(bucket0, bucket1);
    focus_add(slice, newcomer);
    wait_results(20000);
  endtask

  task automatic test_reset_core();
    logic [35:0] key;
    logic [31:0] data;
    command_t list [$];
    logic [3:0] answer_op;
    int errors_before;
    int queued_before;
    int failed_before;
    real first_fall;
    real go_delay;
    int second_offset [] = '{-20, -16, -8, -3, 1, 5};
    bit seen;

    set_traffic(100, 70);
    filler_percent = 10;
    poll_enable = 1;
    for (int slice = 0; slice < 8; slice++)
      for (int count = 0; count < 3; count++)
        insert_key(slice, random_key(), 26'($urandom));
    wait_results(20000);

    // Core reset at its minimum length with the command FIFO full and a kick walk running
    prepare_pingpong(2, key);
    list.push_back(make_command(2, CMD_INSERT, key, 26'($urandom), 0));
    for (int count = 0; count < 14; count++)
      list.push_back(make_command(count % 8, CMD_INSERT, random_key(), 26'($urandom), 0));
    poll_enable = 0;
    stream_commands(list);
    list.delete();
    if (outstanding.size() < 11)
      fail($sformatf("bench: only %0d commands outstanding before the core reset", outstanding.size()));
    wait_core_cycles(300);
    pulse_core_reset(4, 0.37);
    $display("reset_core: igN_ready low %0d cycles after rst_core_n fell", ready_drop_delay);
    poll_enable = 1;

    // The ring keeps working while the core is in reset
    seen = 0;
    for (int count = 0; count < 20 && !seen; count++) begin
      reg_read(REG_STATUS, data);
      seen = data[0];
    end
    if (!seen)
      fail("STATUS[0] never showed the core in reset");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during a core reset");
    issue(make_command(3, CMD_INSERT, random_key(), 26'($urandom), 0), answer_op, 1);
    if (answer_op != OP_ERROR)
      fail($sformatf("CMD_GO during a core reset answered with opcode %0d, not error", answer_op));

    // Insert written in the first ring cycle after the core reset ends
    key = random_key();
    focus_add(3, key);
    focus_percent[3] = 50;
    insert_when_ready(3, key, 26'($urandom), errors_before);
    $display("reset_core: CMD_GO answered error %0d times before the core came out of reset", errors_before);
    wait_core_ready(100);
    wait_results(20000);
    $display("reset_core: %0d of the commands outstanding at the reset came back FAILED", failed_results);
    if (failed_results < 10)
      fail($sformatf("only %0d FAILED results after a core reset with more than ten commands queued", failed_results));
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS after a core reset");
    reg_write(REG_STATUS, 32'h2);
    check_no_results("after the core reset");
    wait_core_cycles(600);

    // Longer core reset in the middle of remap writes and inserts
    for (int count = 0; count < 10; count++) begin
      list.push_back(make_remap(count % 8, 6'(count), 16'($urandom)));
      list.push_back(make_command(count % 8, CMD_INSERT, random_key(), 26'($urandom), 0));
    end
    poll_enable = 1;
    stream_commands(list);
    list.delete();
    wait_core_cycles(150);
    failed_results = 0;
    pulse_core_reset(37, 0.61);
    wait_core_ready(2000);
    wait_status_core_out();
    wait_results(20000);
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS after a long core reset");
    reg_write(REG_STATUS, 32'h2);

    // A second core reset during the clearing walk of the first
    pulse_core_reset(5, 0.13);
    wait_core_cycles(120);
    pulse_core_reset(9, 0.77);
    wait_core_ready(2000);
    for (int slice = 0; slice < 8; slice++)
      insert_key(slice, random_key(), 26'($urandom));
    wait_results(20000);
    wait_core_cycles(300);
    check_no_results("after two core resets");

    // Core resets one, two and three cycles apart, then a command on the reopened ports
    for (int gap = 1; gap <= 3; gap++) begin
      pulse_core_reset(4, 0.37);
      pulse_core_reset(4, gap * core_period);
      wait_core_ready(2000);
      wait_status_core_out();
      key = random_key();
      focus_add(gap, key);
      insert_key(gap, key, 26'($urandom));
      wait_results(20000);
      if (last_result != INSERTED)
        fail($sformatf("insert after core resets %0d cycles apart gave %s", gap, code_name(last_result)));
    end
    reg_write(REG_STATUS, 32'h2);

    // A second core reset as the first ends, with an insert queued between them. The first
    // round finds when the node takes the first CMD_GO after a core reset. The later rounds
    // replay the same reset and start the second one from a few cycles before that moment to a
    // few after. The core still sees the ring's acknowledgement of the first reset high only up
    // to about 12 cycles before the node takes CMD_GO, so the first two points reach it there.
    poll_enable = 0;
    go_error_allowed = 1;
    for (int round = 0; round < $size(second_offset) + 1; round++) begin
      @(posedge clk_ring);
      first_fall = $realtime + 0.37;
      pulse_core_reset(4, 0.37);
      key = random_key();
      queued_before = commands_queued;
      failed_before = failed_results;
      go_watch = 1;
      fork
        insert_when_ready(4, key, 26'($urandom), errors_before);
        begin
          if (round == 0) begin
            while (commands_queued == queued_before)
              @(negedge clk_core);
            go_delay = go_taken_ns - first_fall;
            wait_core_cycles(2);
          end else
            #(first_fall + go_delay + second_offset[round - 1] * core_period + 0.2 - $realtime);
          pulse_core_reset(4, 0.0);
        end
      join
      if (go_watch || go_taken_ns > core_fall_edge_ns + 2 * ring_period)
        fail($sformatf("bench: the node took no CMD_GO before it could see the second core reset in round %0d", round));

      // Every copy of the insert that the node took reached the core before it could see the
      // second reset, so all of them are owed FAILED, including those answered after the fall
      for (int index = 0; index < outstanding.size(); index++)
        outstanding[index].stale = 1;
      clear_scoreboard();
      reset_all();
      wait_core_ready(2000);
      wait_status_core_out();
      poll_enable = 1;
      wait_results(20000);
      poll_enable = 0;
      if (failed_results - failed_before != commands_queued - queued_before)
        fail($sformatf("%0d of %0d commands queued between two core resets answered FAILED (round %0d)",
                       failed_results - failed_before, commands_queued - queued_before, round));
      $display("reset_core: second core reset %0.1f ns from the node taking CMD_GO, %0d commands FAILED",
               core_fall_edge_ns - go_taken_ns, failed_results - failed_before);
      port_load[4] = 100;
      focus_add(4, key);
      focus_percent[4] = 50;
      wait_core_cycles(120);
    end
    go_error_allowed = 0;
    poll_enable = 1;
    reg_write(REG_STATUS, 32'h2);
    check_no_results("after core resets with a command between them");
  endtask

  // Ring reset swept over a command's write and crossing. With the engine busy on a drain pass
  // the insert can only be queued when the reset comes, so it must never run. With the engine idle
  // it may have run, and the next command, a delete, says whether it did.
  logic [35:0] blocker_key;

  task automatic sweep_step(input int step, input bit blocked);
    logic [35:0] key;
    logic [25:0] translation;
    logic [63:0] first_flit;
    logic [63:0] go_flit;
    bit go_queued;
    logic [3:0] code;
    int kicks;
    real offset;
    real arrival;
    command_t command;
    logic [3:0] answer_op;
    int slice;
    slice = 7;

    key = random_key();
    translation = 26'($urandom);
    focus_keys[slice].delete();
    focus_add(slice, key);
    wait_results(20000);
    quiesce_polling();

    // Delete of an absent key on a slice with parked entries: a long drain that changes nothing
    if (blocked) begin
      delete_key(5, blocker_key, code);
      void'(push_flit(OP_WRITE, REG_CMD_KEY, blocker_key[31:0]));
      void'(push_flit(OP_WRITE, REG_CMD_ARG, {28'h0, blocker_key[35:32]}));
      void'(push_flit(OP_WRITE, REG_CMD_GO, {25'b0, 3'd5, 4'(CMD_DELETE)}));
    end else begin
      insert(slice, key, translation[19:0], translation[25:20], 0, code, kicks);
      set_pending(slice, key, '{live: 1, bad: 0, remap: translation[25:20], pasid: translation[19:0]});
    end
    first_flit = push_flit(OP_READ, REG_ID, 32'h0);
    for (int count = 0; count < 5; count++)
      void'(push_flit(OP_READ, REG_ID, 32'h0));
    void'(push_flit(OP_WRITE, REG_CMD_KEY, key[31:0]));
    void'(push_flit(OP_WRITE, REG_CMD_ARG, {2'b0, translation[25:20], translation[19:0], key[35:32]}));
    go_flit = push_flit(OP_WRITE, REG_CMD_GO, {25'b0, 3'(slice), 4'(CMD_INSERT)});
    while (!(sent_valid[0] && sent_flit[0] == first_flit))
      @(negedge clk_ring);

    // CMD_GO reaches the node 8.5 ring cycles after this point, and the node stops taking flits
    // a few cycles after its pin falls
    arrival = 8.5 * ring_period;
    offset = blocked ? arrival - 75.0 + step * 6.1 : arrival - 56.0 + step * 2.7;
    pulse_ring_reset(4 + (step % 3) * 3, offset);
    wait_ring_up();
    go_queued = last_go_answer[55:48] == go_flit[55:48] && last_go_answer[59:56] == OP_WRITE_DONE;
    limbo.delete();
    expect_register(REG_STATUS, 32'h00FF_0000, 32'h0, "STATUS next sequence after a ring reset");

    command = make_command(slice, CMD_DELETE, key, '0, 0);
    if (!blocked) begin
      // The insert may still be running, so hit and miss may alternate until the delete is done
      commit_state(slice, key, '{live: 1, bad: 0, remap: translation[25:20], pasid: translation[19:0]});
      set_pending(slice, key, '0);
      unordered[key_id(slice, key)] = 1;
      command.exact = 0;
      command.code = DELETED;
      command.alt_code = NOT_FOUND;
    end
    issue(command, answer_op);
    wait_results(20000);
    $display("ring reset %0.1f ns %s CMD_GO reached the node, %0d cycles, engine %s: CMD_GO %s, the insert %s",
             offset > arrival ? offset - arrival : arrival - offset, offset > arrival ? "after" : "before",
             4 + (step % 3) * 3, blocked ? "busy" : "idle",
             go_queued ? "queued" : "not queued",
             last_result == DELETED ? "ran" : "never ran");
    wait_core_cycles(300);
    check_no_results("after a ring reset in a command's crossing");
  endtask

  task automatic test_reset_ring();
    logic [35:0] key;
    command_t list [$];

    set_traffic(100, 70);
    filler_percent = 20;
    poll_enable = 1;
    for (int slice = 0; slice < 8; slice++)
      for (int count = 0; count < 3; count++)
        insert_key(slice, random_key(), 26'($urandom));
    wait_results(20000);

    // Ring reset alone in mid traffic, at its minimum length: lookups never pause
    reg_write(REG_KICK_LIMIT, 32'h7);
    reg_write(REG_INJECT, 32'h1);
    inject_shadow = 1;
    quiesce_polling();
    wait_core_cycles(100);
    forbid_stall = 1;
    pulse_ring_reset(4, 3.3);
    wait_ring_up();
    $display("ring node stopped forwarding at the flit checked %0d cycles after rst_ring_n fell", ring_stop_delay);
    expect_register(REG_KICK_LIMIT, 32'hFF, {24'h0, KICK_LIMIT_DEFAULT}, "KICK_LIMIT after a ring reset");
    expect_register(REG_INJECT, 32'h1, 32'h0, "INJECT after a ring reset");
    expect_register(REG_STATUS, 32'h00FF_1F0F, 32'h0, "STATUS after a ring reset");
    expect_register(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a ring reset");
    pulse_ring_reset(23, 7.1);
    wait_ring_up();
    wait_core_cycles(100);
    forbid_stall = 0;
    poll_enable = 1;

    // Ring reset swept across a command's crossing, behind a long drain and with the engine idle
    prepare_parked(5);
    port_load[5] = 100;
    port_load[7] = 100;
    focus_percent[7] = 60;
    for (int step = 0; step < 10; step++)
      sweep_step(step, 1);
    for (int step = 0; step < 8; step++)
      sweep_step(step, 0);

    // Ring reset while an insert walks its kicks, with more commands queued behind it
    prepare_pingpong(6, key);
    list.push_back(make_command(6, CMD_INSERT, key, 26'($urandom), 0));
    for (int count = 0; count < 5; count++)
      list.push_back(make_command(count, CMD_INSERT, random_key(), 26'($urandom), 0));
    poll_enable = 0;
    stream_commands(list);
    list.delete();
    wait_core_cycles(600);
    pulse_ring_reset(4, 1.9);
    wait_ring_up();

    // The walk finishes, so its key is live; the queued inserts never run
    for (int index = 1; index < limbo.size(); index++) begin
      logic [3:0] code;
      pending.delete(key_id(int'(limbo[index].slice), limbo[index].key));
      delete_key(int'(limbo[index].slice), limbo[index].key, code);
      focus_add(int'(limbo[index].slice), limbo[index].key);
      focus_percent[int'(limbo[index].slice)] = 20;
    end
    run_command(make_remap(6, 6'd9, 16'hBEEF));
    wait_results(40000);
    commit(limbo[0], limbo[0].code);
    limbo.delete();
    wait_core_cycles(300);
    check_no_results("after a ring reset during a kick walk");
    sweep_slice(6);
  endtask

  task automatic test_reset_both();
    command_t list [$];

    set_traffic(100, 70);
    filler_percent = 20;
    poll_enable = 1;
    for (int slice = 0; slice < 8; slice++)
      for (int count = 0; count < 3; count++)
        insert_key(slice, random_key(), 26'($urandom));
    wait_results(20000);

    // Both at once, core first by a few nanoseconds, at their minimum lengths
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 8; count++)
        list.push_back(make_command(count, CMD_INSERT, random_key(), 26'($urandom), 0));
      poll_enable = 0;
      stream_commands(list);
      list.delete();
      wait_core_cycles(50 + 40 * round);
      fork
        pulse_core_reset(4 + 30 * round, 0.23);
        pulse_ring_reset(4 + round, 2.9 + 11.0 * round);
      join
      limbo.delete();
      wait_ring_up();
      wait_core_ready(2000);
      wait_status_core_out();
      expect_register(REG_STATUS, 32'h00FF_1F0F, 32'h0000_0002, "STATUS after both resets");
      reg_write(REG_STATUS, 32'h2);
      expect_register(REG_KICK_LIMIT, 32'hFF, {24'h0, KICK_LIMIT_DEFAULT}, "KICK_LIMIT after both resets");
      poll_enable = 1;
      for (int slice = 0; slice < 8; slice++)
        insert_key(slice, random_key(), 26'($urandom));
      wait_results(20000);
      check_no_results("after both resets");
    end

    // Ring reset during the clearing walk of a core reset
    pulse_core_reset(6, 0.5);
    wait_core_cycles(90);
    quiesce_polling();
    pulse_ring_reset(4, 0.0);
    wait_ring_up();
    wait_core_ready(2000);
    wait_status_core_out();
    expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS after a ring reset in the walk");
    poll_enable = 1;
    for (int slice = 0; slice < 8; slice++)
      insert_key(slice, random_key(), 26'($urandom));
    wait_results(20000);
    sweep_slice(0);
  endtask

  // Owed results: rounds of remap writes up to a busy answer, each ended by a core reset, with
  // RESULT left unread until the end

  task automatic go_once(input command_t command, output logic [63:0] answer);
    request_command = command;
    manager_call(REQUEST_GO_ONCE);
    answer = reply_flit;
  endtask

  function automatic command_t any_remap();
    return make_remap($urandom % 8, 6'($urandom), remap_value());
  endfunction

  task automatic read_results(inout int results, inout int failed);
    logic [31:0] word;
    do begin
      reg_read(REG_RESULT, word);
      if (word[31]) begin
        if (outstanding.size() > 0 && outstanding[0].stale && word[11:8] != FAILED)
          fail($sformatf("sequence %0d, queued before a core reset with RESULT unread, gave %s, not FAILED",
                         word[7:0], code_name(word[11:8])));
        failed += int'(word[11:8] == FAILED);
        handle_result(word);
        results++;
      end
    end while (word[31] && results < 2 * OWED_MAX + 8);
    if (outstanding.size() > 0) begin
      fail($sformatf("RESULT empty with %0d queued commands still owed a result, first sequence %0d",
                     outstanding.size(), outstanding[0].seq));
      outstanding.delete();
    end
  endtask

  task automatic test_owed_results();
    logic [63:0] answer;
    logic [31:0] data;
    int round_count;
    int owed_before;
    int accepted;
    int results;
    int failed;
    bit busy;

    set_traffic(100, 0);
    filler_percent = 10;
    poll_enable = 0;
    accepted = 0;

    // The FIFOs hold 16 commands and 16 results, so a busy answer for a full command FIFO
    // needs at least 32 commands since the last core reset
    for (int round = 0; round < 8; round++) begin
      round_count = 0;
      busy = 0;
      while (!busy && round_count <= 40) begin
        owed_before = owed_count;
        go_once(any_remap(), answer);
        busy = answer[59:56] == OP_BUSY;
        if (answer[59:56] == OP_WRITE_DONE)
          round_count++;
        else if (!busy) begin
          fail($sformatf("CMD_GO of a remap write answered with opcode %0d", answer[59:56]));
          break;
        end
        if (busy && owed_before < OWED_MAX && round_count < 32)
          fail($sformatf("CMD_GO answered busy with %0d results owed, %0d commands after a core reset",
                         owed_before, round_count));
        if (busy && round_count < 32)
          expect_register(REG_STATUS, 32'h0000_0004, 32'h0, "STATUS[2] at a busy answer for owed results");
      end
      if (!busy)
        fail($sformatf("%0d commands queued in round %0d with no busy answer", round_count, round));
      accepted += round_count;
      expect_register(REG_STATUS, 32'h00FF_0000, {8'h0, next_seq, 16'h0}, "STATUS next sequence after a busy answer");
      $display("owed_results: round %0d queued %0d commands, %0d results owed", round, round_count, owed_count);

      pulse_core_reset(4, 0.37);
      wait_core_ready(2000);
      wait_status_core_out();
    end
    expect_register(REG_STATUS, 32'h00FF_1F08, {8'h0, next_seq, 3'h0, 5'(owed_count > 31 ? 31 : owed_count), 8'h08},
                    "STATUS with every queued command owed a result");

    // One result read frees one sequence number
    reg_read(REG_RESULT, data);
    results = 0;
    failed = 0;
    if (data[31]) begin
      failed += int'(data[11:8] == FAILED);
      handle_result(data);
      results++;
    end else
      fail("RESULT empty after the core resets");
    go_once(any_remap(), answer);
    if (answer[59:56] != OP_WRITE_DONE)
      fail($sformatf("CMD_GO answered with opcode %0d after a result was read, %0d results owed",
                     answer[59:56], owed_count));
    go_once(any_remap(), answer);
    if (owed_count >= OWED_MAX && answer[59:56] != OP_BUSY)
      fail($sformatf("CMD_GO answered with opcode %0d with %0d results owed", answer[59:56], owed_count));

    read_results(results, failed);
    $display("owed_results: %0d commands queued in 8 rounds, %0d results read after them, %0d FAILED",
             accepted, results, failed);
    go_once(any_remap(), answer);
    if (answer[59:56] != OP_WRITE_DONE)
      fail($sformatf("CMD_GO answered with opcode %0d with every result read", answer[59:56]));
    poll_enable = 1;
    wait_results(20000);
    check_no_results("after the owed results were read");
  endtask

  // STATUS through the reset handshake, with both FIFO pointers at 16 before it

  task automatic test_status_reset();
    int counts [4] = '{16, 48, 16, 48};
    command_t list [$];

    set_traffic(100, 0);
    filler_percent = 0;
    for (int run = 0; run < 4; run++) begin
      for (int count = 0; count < counts[run]; count++)
        list.push_back(make_remap(count % 8, 6'(count / 8), remap_value()));
      poll_enable = 1;
      stream_commands(list);
      list.delete();
      wait_results(20000);
      quiesce_polling();
      expect_register(REG_STATUS, 32'h00FF_1F0D, {8'h0, next_seq, 16'h0}, "STATUS with every result read");

      // The reset falls at another point of the ring cycle in every run
      fork
        manager_call(REQUEST_STATUS_WATCH);
        pulse_core_reset(4, 5.0 * ring_period + 0.37 + run * 0.29 * ring_period);
      join
      wait_core_ready(2000);
      $display("status_reset: %0d commands, STATUS read %0d times, %0d of them with the core in reset",
               counts[run], status_reads, status_reads_in_reset);
      reg_write(REG_STATUS, 32'h2);
    end
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_period = 1.0;
    ring_period = 10.0;
    timeout_us = 200.0;
    seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    if (test_name == "fill" || test_name == "refill")
      timeout_us = 1500.0;
    if (test_name == "fill_sets")
      timeout_us = 2500.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stash_depth=%d", stash_depth));
    void'($urandom(seed));

    clk_core = 0;
    clk_ring = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    scan_en = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    next_requester = 16'h0100;
    kick_limit = KICK_LIMIT_DEFAULT;
    error_word = '0;
    sent_valid[0] = 0;
    sent_valid[1] = 0;
    sent_flit[0] = '0;
    sent_flit[1] = '0;
    for (int tag = 0; tag < 256; tag++) begin
      answer_seen[tag] = 0;
      answer_wait[tag] = 0;
      answer_flit[tag] = '0;
    end
    for (int port = 0; port < 8; port++) begin
      ig_valid[port] = 0;
      ig_hdr[port] = '0;
      port_load[port] = 0;
      hit_percent[port] = 0;
      focus_percent[port] = 0;
      focus_next[port] = 0;
      track_moves[port] = 0;
      port_state[port] = PORT_ENTER;
      accept_history[port] = '0;
      valid_history[port] = '0;
      quiet_cycles[port] = 0;
      quiet_accepts[port] = 0;
      updating_best[port] = 32;
      stall_count[port] = 0;
      accept_count[port] = 0;
      perr_port[port] = 0;
      header_known[port] = 0;
      last_header[port] = '0;
      refusal_count[port] = 0;
      fill_phase[port] = 0;
      refusal_entries[port][0] = -1;
      refusal_entries[port][1] = -1;
    end
    clear_scoreboard();
    reset_all();
    load_hashes();
    $display("test %s, clk_core %0.3f ns, clk_ring %0.3f ns, seed %0d, stash depth %0d", test_name, core_period,
             ring_period, seed, stash_depth);

    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #(0.37);
        forever #(ring_period / 2) clk_ring = ~clk_ring;
      end
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
        $display("BENCH FAIL");
        $finish;
      end
      manager();
    join_none

    if (test_name == "reset_both")
      start_up(4, 4);
    else
      start_up(12, 5);

    case (test_name)
      "workload": test_workload();
      "fill": test_fill();
      "refill": test_refill();
      "fill_sets": test_fill_sets();
      "relocation": test_relocation();
      "stash": test_stash();
      "parity": test_parity();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "owed_results": test_owed_results();
      "status_reset": test_status_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_results(40000);
    wait_core_cycles(50);
    finish_run();
  end

endmodule
