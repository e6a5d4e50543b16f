`timescale 1ns/1ps

// Reference engine for the top bench: tables, stash and kick walk of every slice

package idt_top_model;

  localparam int SLICES = 8;
  localparam int ENTRIES = 2048;
  localparam int STASH_MAX = 32;
  localparam logic [15:0] LFSR_SEED = 16'h6B3D;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [7:0] KICK_LIMIT_DEFAULT = 8'd128;

  // Sequence numbers run modulo 256, so the ring node owes at most 255 results and answers
  // CMD_GO busy at that count
  localparam int OWED_MAX = 255;

  // Result codes
  localparam logic [3:0] INSERTED = 4'd1;
  localparam logic [3:0] UPDATED = 4'd2;
  localparam logic [3:0] PARKED = 4'd3;
  localparam logic [3:0] REFUSED = 4'd4;
  localparam logic [3:0] DELETED = 4'd5;
  localparam logic [3:0] NOT_FOUND = 4'd6;
  localparam logic [3:0] REMAPPED = 4'd7;
  localparam logic [3:0] FAILED = 4'd8;

  // Hash columns, loaded by the bench from the model's vectors
  logic [8:0] column [2][36];

  logic [63:0] table_word [SLICES][ENTRIES];
  logic [63:0] stash_word [SLICES][STASH_MAX];

  // The slice's stash depth; a run can name another with +stash_depth
  int stash_depth = 30;
  // One victim LFSR, shared by every slice
  logic [15:0] lfsr;
  int table_count [SLICES];
  int stash_count [SLICES];
  logic [7:0] kick_limit;
  logic [31:0] error_word;

  // Keys that the last command moved, and parity-bad keys it overwrote
  logic [35:0] moved [$];
  logic [35:0] lost [$];

  function automatic string code_name(logic [3:0] code);
    case (code)
      INSERTED: return "INSERTED";
      UPDATED: return "UPDATED";
      PARKED: return "PARKED";
      REFUSED: return "REFUSED";
      DELETED: return "DELETED";
      NOT_FOUND: return "NOT_FOUND";
      REMAPPED: return "REMAPPED";
      FAILED: return "FAILED";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic logic [8:0] hash(int way, logic [35:0] key);
    logic [8:0] bucket;
    bucket = '0;
    for (int bit_index = 0; bit_index < 36; bit_index++)
      if (key[bit_index])
        bucket ^= column[way][bit_index];
    return bucket;
  endfunction

  function automatic logic [63:0] make_entry(logic [35:0] key, logic [19:0] pasid, logic [5:0] remap);
    logic [62:0] body;
    body = {remap, pasid, 1'b1, key};
    return {^body, body};
  endfunction

  function automatic logic entry_bad(logic [63:0] entry);
    return ^entry;
  endfunction

  function automatic logic entry_matches(logic [63:0] entry, logic [35:0] key);
    return entry[36] && entry[35:0] == key;
  endfunction

  function automatic int table_index(int way, logic [8:0] bucket, int slot);
    return way * 1024 + int'(bucket) * 2 + slot;
  endfunction

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    if (state[0])
      return (state >> 1) ^ LFSR_TAPS;
    return state >> 1;
  endfunction

  function automatic void reset_all();
    lfsr = LFSR_SEED;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++)
        table_word[slice][index] = '0;
      for (int index = 0; index < STASH_MAX; index++)
        stash_word[slice][index] = '0;
      table_count[slice] = 0;
      stash_count[slice] = 0;
    end
  endfunction

  function automatic int live_count(int slice);
    return table_count[slice] + stash_count[slice];
  endfunction

  function automatic void write_table(int slice, int index, logic [63:0] entry);
    table_count[slice] += int'(entry[36]) - int'(table_word[slice][index][36]);
    table_word[slice][index] = entry;
  endfunction

  function automatic void write_stash(int slice, int index, logic [63:0] entry);
    stash_count[slice] += int'(entry[36]) - int'(stash_word[slice][index][36]);
    stash_word[slice][index] = entry;
  endfunction

  function automatic int free_stash(int slice);
    for (int index = 0; index < stash_depth; index++)
      if (!stash_word[slice][index][36])
        return index;
    return -1;
  endfunction

  function automatic void log_error(int slice, int index);
    if (!error_word[31])
      error_word = {1'b1, 8'b0, 3'(slice), 11'(index), 9'b0};
  endfunction

  // First of four candidate slots that is empty or fails parity, else -1
  function automatic int first_free(int slice, int candidate [4]);
    for (int number = 0; number < 4; number++) begin
      logic [63:0] entry;
      if (candidate[number] < 0)
        continue;
      entry = table_word[slice][candidate[number]];
      if (!entry[36] || entry_bad(entry))
        return candidate[number];
    end
    return -1;
  endfunction

  function automatic void place(int slice, int index, logic [63:0] entry);
    if (table_word[slice][index][36]) begin
      log_error(slice, index);
      lost.push_back(table_word[slice][index][35:0]);
    end
    write_table(slice, index, entry);
  endfunction

  function automatic void probe_slots(logic [35:0] key, output int candidate [4]);
    for (int way = 0; way < 2; way++)
      for (int slot = 0; slot < 2; slot++)
        candidate[way * 2 + slot] = table_index(way, hash(way, key), slot);
  endfunction

  // Each parked entry tried once against both buckets, never kicking
  function automatic void drain(int slice);
    for (int index = 0; index < stash_depth; index++) begin
      logic [63:0] entry;
      int candidate [4];
      int target;
      entry = stash_word[slice][index];
      if (!entry[36] || entry_bad(entry))
        continue;
      probe_slots(entry[35:0], candidate);
      target = first_free(slice, candidate);
      if (target >= 0) begin
        moved.push_back(entry[35:0]);
        place(slice, target, entry);
        write_stash(slice, index, '0);
      end
    end
  endfunction

  function automatic void insert(input int slice, input logic [35:0] key, input logic [19:0] pasid,
                                 input logic [5:0] remap, input logic bad,
                                 output logic [3:0] code, output int kicks);
    logic [63:0] entry;
    logic [63:0] victim;
    logic [63:0] bucket_entry [2];
    int candidate [4];
    int matched;
    int home;
    int spare;
    int from_way;
    int way;
    int slot;
    int target;
    logic [8:0] bucket;

    moved.delete();
    lost.delete();
    kicks = 0;
    entry = make_entry(key, pasid, remap);
    entry[63] ^= bad;

    // Present key: first copy rewritten, any other cleared
    probe_slots(key, candidate);
    matched = 0;
    for (int number = 0; number < 4; number++)
      if (entry_matches(table_word[slice][candidate[number]], key)) begin
        write_table(slice, candidate[number], matched == 0 ? entry : 64'b0);
        matched++;
      end
    for (int index = 0; index < stash_depth; index++)
      if (entry_matches(stash_word[slice][index], key)) begin
        write_stash(slice, index, matched == 0 ? entry : 64'b0);
        matched++;
      end
    if (matched > 0) begin
      code = UPDATED;
      return;
    end

    // Stash slot for the new entry
    home = free_stash(slice);
    if (home < 0) begin
      drain(slice);
      home = free_stash(slice);
      if (home < 0) begin
        code = REFUSED;
        return;
      end
    end
    write_stash(slice, home, entry);

    // The candidates stay those of the first probe, as in the reference model
    from_way = -1;
    forever begin
      target = first_free(slice, candidate);
      if (target >= 0) begin
        place(slice, target, entry);
        write_stash(slice, home, '0);
        code = INSERTED;
        return;
      end
      if (kicks == int'(kick_limit)) begin
        code = PARKED;
        return;
      end
      spare = free_stash(slice);
      if (spare < 0) begin
        code = PARKED;
        return;
      end

      // Victim choice
      way = kicks == 0 ? int'(lfsr[0]) : 1 - from_way;
      slot = int'(lfsr[1]);
      lfsr = lfsr_next(lfsr);
      bucket = hash(way, entry[35:0]);
      if (kicks == 0) begin
        bucket_entry[0] = table_word[slice][table_index(way, bucket, 0)];
        bucket_entry[1] = table_word[slice][table_index(way, bucket, 1)];
      end
      victim = bucket_entry[slot];

      // Victim to the stash, entry over the victim
      moved.push_back(victim[35:0]);
      write_stash(slice, spare, victim);
      write_table(slice, table_index(way, bucket, slot), entry);
      write_stash(slice, home, '0);
      entry = victim;
      home = spare;
      from_way = way;
      kicks++;

      // Victim's bucket in the other way
      way = 1 - from_way;
      bucket = hash(way, entry[35:0]);
      bucket_entry[0] = table_word[slice][table_index(way, bucket, 0)];
      bucket_entry[1] = table_word[slice][table_index(way, bucket, 1)];
      candidate[0] = table_index(way, bucket, 0);
      candidate[1] = table_index(way, bucket, 1);
      candidate[2] = -1;
      candidate[3] = -1;
    end
  endfunction

  function automatic void delete_key(input int slice, input logic [35:0] key, output logic [3:0] code);
    int candidate [4];
    int matched;

    moved.delete();
    lost.delete();
    probe_slots(key, candidate);
    matched = 0;
    for (int number = 0; number < 4; number++)
      if (entry_matches(table_word[slice][candidate[number]], key)) begin
        write_table(slice, candidate[number], '0);
        matched++;
      end
    for (int index = 0; index < stash_depth; index++)
      if (entry_matches(stash_word[slice][index], key)) begin
        write_stash(slice, index, '0);
        matched++;
      end
    code = matched > 0 ? DELETED : NOT_FOUND;
    if (stash_count[slice] > 0)
      drain(slice);
  endfunction

  // Where a key sits: 0 nowhere, 1 in a way, 2 in the stash
  function automatic int location(int slice, logic [35:0] key);
    for (int way = 0; way < 2; way++)
      for (int slot = 0; slot < 2; slot++)
        if (entry_matches(table_word[slice][table_index(way, hash(way, key), slot)], key))
          return 1;
    for (int index = 0; index < stash_depth; index++)
      if (entry_matches(stash_word[slice][index], key))
        return 2;
    return 0;
  endfunction

endpackage
