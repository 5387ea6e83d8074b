module glc_lookup (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // request port
  input  logic        req_valid,
  input  logic [31:0] req_addr,
  input  logic [15:0] req_mask,
  input  logic [7:0]  req_tag,
  output logic        req_ready,

  // hit to assembly
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [4:0]  hit_slot,
  output logic [15:0] hit_mask,
  output logic [7:0]  hit_tag,
  output logic [4:0]  hit_triangle_count,
  output logic [31:0] hit_primitive_base,
  input  logic        assembly_busy,
  input  logic [4:0]  assembly_slot,

  // decode command and done
  output logic        decode_valid,
  input  logic        decode_ready,
  output logic [4:0]  decode_slot,
  output logic [5:0]  decode_set,
  output logic        decode_way,
  input  logic        done_valid,
  input  logic [4:0]  done_slot,
  input  logic [4:0]  done_triangle_count,
  input  logic [31:0] done_primitive_base,

  // encoded store
  output logic        lookup_read_valid,
  output logic [5:0]  lookup_read_set,
  input  logic        lookup_read_grant,
  output logic        lookup_valid,
  output logic [31:0] lookup_address,
  output logic [1:0]  lookup_locked,
  input  logic        lookup_hit,
  input  logic        lookup_allocate,
  input  logic        lookup_way,
  input  logic        fill_done_valid,
  input  logic [5:0]  fill_done_set,
  input  logic        fill_done_way,
  input  logic        miss_sent,
  output logic        flush_clear,

  // ring control and counter events
  input  logic        block_enable,
  input  logic        flush_request,
  output logic        flush_acknowledge,
  output logic        event_decoded_hit,
  output logic [2:0]  event_waiting_hits,
  output logic        event_encoded_hit,
  output logic        event_miss
);

  localparam int SLOTS = 32;
  localparam int ENTRIES = 8;
  localparam int AGE_BITS = SLOTS * (SLOTS - 1) / 2;
  localparam int ENTRY_AGE_BITS = ENTRIES * (ENTRIES - 1) / 2;

  localparam logic [SLOTS-1:0] ODD_SLOTS = {(SLOTS / 2){2'b10}};

  localparam logic [1:0] SLOT_INVALID = 2'd0;
  localparam logic [1:0] SLOT_DECODING = 2'd1;
  localparam logic [1:0] SLOT_DECODED = 2'd2;

  // entry states, all but WAIT_SLOT held by the request that allocated the slot
  // the two states that wait only for the slot's decode share bits 2:1
  localparam logic [2:0] LOOKUP = 3'd0;
  localparam logic [2:0] LOOKING = 3'd1;
  localparam logic [2:0] PARKED = 3'd2;
  localparam logic [2:0] WAIT_FILL = 3'd3;
  localparam logic [2:0] DECODE_READY = 3'd4;
  localparam logic [2:0] DECODE_ISSUED = 3'd6;
  localparam logic [2:0] WAIT_SLOT = 3'd7;

  function automatic logic [2:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | entry[2:0];
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] encode_slot(input logic [SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        index = index | slot[4:0];
      end
    end
    return index;
  endfunction

  // request register
  logic        request_valid;
  logic [31:0] request_address;
  logic [15:0] request_mask;
  logic [7:0]  request_tag;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clock) begin
    request_address <= req_addr;
    request_mask <= req_mask;
    request_tag <= req_tag;
  end

  // Every four slots compare against their own copy of the address, so the
  // request register drives only the slot and entry payloads. The copies load
  // under four different conditions, each true in a handshake cycle, and half of
  // them are also cleared by reset, so that synthesis cannot merge them.
  logic [31:0] compare_address [8];
  logic [3:0]  compare_load;

  assign compare_load = {req_valid || req_ready, req_valid && req_ready, req_valid, req_ready};

  for (genvar copy = 0; copy < 8; copy++) begin : compare_copy
    logic [31:0] address;

    if (copy < 4) begin : plain
      always_ff @(posedge clock) begin
        if (compare_load[copy]) begin
          address <= req_addr;
        end
      end
    end else begin : cleared
      always_ff @(posedge clock) begin
        if (reset) begin
          address <= '0;
        end else if (compare_load[copy - 4]) begin
          address <= req_addr;
        end
      end
    end

    assign compare_address[copy] = address;
  end

  // decoded slot tags
  // A miss writes its slot in the cycle after the compare, from the allocation
  // register. A request compared in that cycle matches the new block through the
  // allocation register and no longer sees the slot's old block. The compare reads
  // its own registered copies of the slot state, which follow the state exactly.
  logic [1:0]  slot_state [SLOTS];
  logic [31:0] slot_address [SLOTS];
  logic [4:0]  slot_triangle_count [SLOTS];
  logic [31:0] slot_primitive_base [SLOTS];
  logic [SLOTS-1:0] slot_decoding;
  logic [SLOTS-1:0] slot_decoded;
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_direct;
  logic [SLOTS-1:0] slot_equal;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_countable;
  logic [SLOTS-1:0] queued_slots;
  logic [SLOTS-1:0] direct_ready;
  logic [SLOTS-1:0] direct_match;
  logic [SLOTS-1:0] base_match;
  logic [SLOTS-1:0] victim;
  logic [4:0]  victim_slot;
  logic [SLOTS-1:0] touched;
  logic        allocate;
  logic        candidate_valid;
  logic        candidate_valid_next;
  logic        direct_enable;

  // allocation register
  logic [SLOTS-1:0] allocation_target;
  logic [31:0] allocation_address;
  logic        allocation_equal;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocation_target <= '0;
    end else begin
      allocation_target <= allocate ? victim : '0;
    end
  end

  always_ff @(posedge clock) begin
    allocation_address <= request_address;
  end

  assign allocation_equal = allocation_address == compare_address[0];

  logic any_match;
  logic [SLOTS-1:0] done_slots;

  always_comb begin
    done_slots = '0;
    if (done_valid) begin
      done_slots[done_slot] = 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_decoding[slot] = slot_state[slot] == SLOT_DECODING;
      slot_decoded[slot] = slot_state[slot] == SLOT_DECODED;
      slot_equal[slot] = slot_address[slot] == compare_address[slot / 4];
      slot_match[slot] = slot_equal[slot] && slot_live[slot] && !allocation_target[slot]
        || allocation_equal && allocation_target[slot];
      direct_ready[slot] = slot_direct[slot] && !allocation_target[slot] && direct_enable;
      direct_match[slot] = slot_equal[slot] && direct_ready[slot];
      base_match[slot] = slot_equal[slot] && slot_direct[slot] && !allocation_target[slot];
      slot_countable[slot] = (slot_decoded[slot] || queued_slots[slot]) && !allocation_target[slot];
    end
  end

  assign any_match = |slot_match;
  assign allocate = request_valid && !any_match;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_entry
    logic address_clock;
    logic result_clock;
    logic result_load;
    logic [1:0] state_next;

    assign result_load = done_valid && done_slot == slot;

    always_comb begin
      if (reset || flush_clear) begin
        state_next = SLOT_INVALID;
      end else if (allocation_target[slot]) begin
        state_next = SLOT_DECODING;
      end else if (result_load) begin
        state_next = SLOT_DECODED;
      end else begin
        state_next = slot_state[slot];
      end
    end

    always_ff @(posedge clock) begin
      slot_state[slot] <= state_next;
      slot_live[slot] <= state_next != SLOT_INVALID;
      slot_direct[slot] <= state_next == SLOT_DECODED;
    end

    glc_clock_gate address_gate (
      .clock(clock),
      .enable(allocation_target[slot]),
      .test_enable(scan_enable),
      .gated_clock(address_clock)
    );

    glc_clock_gate result_gate (
      .clock(clock),
      .enable(result_load),
      .test_enable(scan_enable),
      .gated_clock(result_clock)
    );

    logic [31:0] address;
    logic [4:0]  triangle_count;
    logic [31:0] primitive_base;

    always_ff @(posedge address_clock) begin
      address <= allocation_address;
    end

    always_ff @(posedge result_clock) begin
      triangle_count <= done_triangle_count;
      primitive_base <= done_primitive_base;
    end

    assign slot_address[slot] = address;
    assign slot_triangle_count[slot] = triangle_count;
    assign slot_primitive_base[slot] = primitive_base;
  end

  // pending request buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_loaded;
  logic [ENTRIES-1:0] entry_cancelled;
  logic [2:0]  entry_state [ENTRIES];
  logic [2:0]  entry_step [ENTRIES];
  logic [ENTRIES-1:0] entry_waits;
  logic [ENTRIES-1:0] entry_way;
  logic [31:0] entry_address [ENTRIES];
  logic [15:0] entry_mask [ENTRIES];
  logic [7:0]  entry_tag [ENTRIES];
  logic [4:0]  entry_slot [ENTRIES];

  logic [ENTRIES-1:0] entry_slot_decoded;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_retry;
  logic [ENTRIES-1:0] entry_decode;
  logic [ENTRIES-1:0] entry_locks;
  logic [ENTRIES-1:0] entry_queues;
  logic [ENTRIES-1:0] entry_queued;
  logic [ENTRIES-1:0] entry_free;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_ready[entry] = entry_valid[entry] && entry_state[entry][2:1] == 2'b11 && entry_slot_decoded[entry];
      entry_retry[entry] = entry_valid[entry] && entry_state[entry] == LOOKUP;
      entry_decode[entry] = entry_valid[entry] && entry_state[entry] == DECODE_READY;
      entry_locks[entry] = entry_valid[entry]
        && (entry_state[entry] == WAIT_FILL
          || entry_state[entry] == DECODE_READY
          || entry_state[entry] == DECODE_ISSUED);
    end
  end

  always_comb begin
    entry_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        entry_free = '0;
        entry_free[entry] = 1'b1;
      end
    end
  end

  // entry age, so that dispatch, retry and decode each take the oldest entry that asks
  // entry_older[i][j] is set when entry i was loaded before entry j
  // The free entry is loaded with every request, also one that goes straight to the
  // hit register and leaves the entry free, so the age does not wait for the compare.
  logic [ENTRY_AGE_BITS-1:0] entry_age;
  logic [ENTRIES-1:0] entry_older [ENTRIES];
  logic [ENTRIES-1:0] entry_load;

  for (genvar row = 0; row < ENTRIES; row++) begin : entry_age_row
    for (genvar column = 0; column < ENTRIES; column++) begin : entry_age_column
      localparam int PAIR = row < column
        ? row * ENTRIES - row * (row + 1) / 2 + column - row - 1
        : column * ENTRIES - column * (column + 1) / 2 + row - column - 1;
      if (row < column) begin : stored
        always_ff @(posedge clock) begin
          if (reset) begin
            entry_age[PAIR] <= 1'b1;
          end else if (entry_load[row]) begin
            entry_age[PAIR] <= 1'b0;
          end else if (entry_load[column]) begin
            entry_age[PAIR] <= 1'b1;
          end
        end
        assign entry_older[row][column] = entry_age[PAIR];
      end else if (row > column) begin : mirrored
        assign entry_older[row][column] = !entry_age[PAIR];
      end else begin : diagonal
        assign entry_older[row][column] = 1'b1;
      end
    end
  end

  function automatic logic [ENTRIES-1:0] pick_oldest(input logic [ENTRIES-1:0] requests);
    logic [ENTRIES-1:0] grant;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant[entry] = requests[entry] && &(entry_older[entry] | ~requests);
    end
    return grant;
  endfunction

  // dispatch to the hit register
  // The candidate is chosen a cycle ahead, which holds because a ready entry stays
  // ready until it is dispatched. Both next candidates are formed before hit_ready
  // arrives, and hit_ready only selects between them.
  logic hit_load;
  logic dispatch;
  logic direct;
  logic insert;
  logic [ENTRIES-1:0] candidate;
  logic [4:0]  candidate_slot;
  logic [ENTRIES-1:0] dispatch_grant;
  logic hit_stall;
  logic [ENTRIES-1:0] pick_after_dispatch;
  logic [ENTRIES-1:0] pick_idle;
  logic [ENTRIES-1:0] pick_on_load;
  logic [4:0]  slot_after_dispatch;
  logic [4:0]  slot_idle;
  logic [4:0]  slot_on_load;
  logic [15:0] dispatch_mask;
  logic [7:0]  dispatch_tag;

  assign hit_stall = hit_valid && !hit_ready;
  assign hit_load = !hit_stall;
  assign dispatch = hit_load && candidate_valid;
  assign dispatch_grant = dispatch ? candidate : '0;

  // a waiting candidate goes ahead of a new hit, so pending entries cannot starve
  assign direct = request_valid && |direct_match && hit_load;
  assign insert = request_valid && !direct;

  always_comb begin
    dispatch_mask = '0;
    dispatch_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (candidate[entry]) begin
        dispatch_mask = dispatch_mask | entry_mask[entry];
        dispatch_tag = dispatch_tag | entry_tag[entry];
      end
    end
  end

  assign pick_after_dispatch = pick_oldest(entry_ready & ~candidate);
  assign pick_idle = candidate_valid ? candidate : pick_oldest(entry_ready);
  assign pick_on_load = candidate_valid ? pick_after_dispatch : pick_idle;

  always_comb begin
    slot_after_dispatch = '0;
    slot_idle = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick_after_dispatch[entry]) begin
        slot_after_dispatch = slot_after_dispatch | entry_slot[entry];
      end
      if (pick_idle[entry]) begin
        slot_idle = slot_idle | entry_slot[entry];
      end
    end
  end

  always_comb begin
    if (reset) begin
      candidate_valid_next = 1'b0;
    end else if (hit_stall) begin
      candidate_valid_next = |pick_idle;
    end else begin
      candidate_valid_next = |pick_on_load;
    end
  end

  // the request may go straight to the hit register only while no candidate waits
  always_ff @(posedge clock) begin
    candidate_valid <= candidate_valid_next;
    direct_enable <= !candidate_valid_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate <= '0;
    end else if (hit_stall) begin
      candidate <= pick_idle;
    end else begin
      candidate <= pick_on_load;
    end
  end

  assign slot_on_load = candidate_valid ? slot_after_dispatch : slot_idle;

  always_ff @(posedge clock) begin
    if (hit_stall) begin
      candidate_slot <= slot_idle;
    end else begin
      candidate_slot <= slot_on_load;
    end
  end

  // hit register
  always_ff @(posedge clock) begin
    if (reset) begin
      hit_valid <= 1'b0;
    end else if (hit_load) begin
      hit_valid <= dispatch || direct;
    end
  end

  // The fields take the candidate's, or the request's while no candidate waits.
  // direct_match is low while a candidate waits, so the slot fields of the request
  // join the candidate's in the last OR of the slot multiplexer. The primitive base
  // has its own match without that gate and is selected after its multiplexer, so
  // that the compare drives the wide field apart from the narrow ones.
  logic [4:0]  hit_next_slot;
  logic [15:0] hit_next_mask;
  logic [7:0]  hit_next_tag;
  logic [4:0]  hit_next_triangle_count;
  logic [31:0] hit_next_primitive_base;
  logic [31:0] match_primitive_base;
  logic        hit_clock;

  always_comb begin
    hit_next_mask = candidate_valid ? dispatch_mask : request_mask;
    hit_next_tag = candidate_valid ? dispatch_tag : request_tag;
    hit_next_slot = candidate_valid ? candidate_slot : '0;
    hit_next_triangle_count = candidate_valid ? slot_triangle_count[candidate_slot] : '0;
    match_primitive_base = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (direct_match[slot]) begin
        hit_next_slot = hit_next_slot | slot[4:0];
        hit_next_triangle_count = hit_next_triangle_count | slot_triangle_count[slot];
      end
      if (base_match[slot]) begin
        match_primitive_base = match_primitive_base | slot_primitive_base[slot];
      end
    end
    hit_next_primitive_base = candidate_valid ? slot_primitive_base[candidate_slot] : match_primitive_base;
  end

  glc_clock_gate hit_gate (
    .clock(clock),
    .enable(hit_load),
    .test_enable(scan_enable),
    .gated_clock(hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    hit_slot <= hit_next_slot;
    hit_mask <= hit_next_mask;
    hit_tag <= hit_next_tag;
    hit_triangle_count <= hit_next_triangle_count;
    hit_primitive_base <= hit_next_primitive_base;
  end

  // the age matrix takes the slot of each loaded hit a cycle later
  logic touch_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= dispatch || direct;
    end
  end

  always_comb begin
    touched = '0;
    if (touch_valid) begin
      touched[hit_slot] = 1'b1;
    end
  end

  // slot replacement
  // The victim candidates are registered. They leave out the slots named in the
  // cycle before and the slot of the request of that cycle. The request of the
  // current cycle can still name one of them (the slot it matched or allocated),
  // so each candidate has a stand-in from the other end of the free slots or from
  // the other half of the slots.
  logic       last_request_valid;
  logic [4:0] last_request_slot;
  logic [SLOTS-1:0] named;
  logic [SLOTS-1:0] named_before;
  logic [SLOTS-1:0] last_named;
  logic [SLOTS-1:0] last_match;
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] free_available;
  logic [SLOTS-1:0] used_available;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] last_free;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] oldest_even;
  logic [SLOTS-1:0] oldest_odd;
  logic [AGE_BITS-1:0] age;
  logic [SLOTS-1:0] older [SLOTS];

  always_comb begin
    named = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        named[entry_slot[entry]] = 1'b1;
      end
    end
    if (hit_valid) begin
      named[hit_slot] = 1'b1;
    end
    if (assembly_busy) begin
      named[assembly_slot] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      named_before <= '0;
    end else begin
      named_before <= named;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || !request_valid) begin
      last_match <= '0;
    end else begin
      last_match <= slot_match;
    end
  end

  assign last_named = last_match | allocation_target;

  assign available = ~slot_decoding & ~named_before & ~last_named;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_available[slot] = available[slot] && slot_state[slot] == SLOT_INVALID;
      used_available[slot] = available[slot] && slot_state[slot] != SLOT_INVALID;
    end
  end

  always_comb begin
    first_free = '0;
    last_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_available[slot]) begin
        first_free = '0;
        first_free[slot] = 1'b1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (free_available[slot]) begin
        last_free = '0;
        last_free[slot] = 1'b1;
      end
    end
  end

  // older[i][j] is set when slot i was used before slot j
  for (genvar row = 0; row < SLOTS; row++) begin : age_row
    for (genvar column = 0; column < SLOTS; column++) begin : age_column
      localparam int PAIR = row < column
        ? row * SLOTS - row * (row + 1) / 2 + column - row - 1
        : column * SLOTS - column * (column + 1) / 2 + row - column - 1;
      if (row < column) begin : stored
        always_ff @(posedge clock) begin
          if (reset) begin
            age[PAIR] <= 1'b1;
          end else if (touched[row]) begin
            age[PAIR] <= 1'b0;
          end else if (touched[column]) begin
            age[PAIR] <= 1'b1;
          end
        end
        assign older[row][column] = age[PAIR];
      end else if (row > column) begin : mirrored
        assign older[row][column] = !age[PAIR];
      end else begin : diagonal
        assign older[row][column] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest[slot] = used_available[slot] && &(older[slot] | ~used_available);
      oldest_even[slot] = slot % 2 == 0 && used_available[slot] && &(older[slot] | ~used_available | ODD_SLOTS);
      oldest_odd[slot] = slot % 2 == 1 && used_available[slot] && &(older[slot] | ~used_available | ~ODD_SLOTS);
    end
  end

  logic       free_valid;
  logic [4:0] first_free_slot;
  logic [4:0] last_free_slot;
  logic [4:0] oldest_slot;
  logic [4:0] oldest_even_slot;
  logic [4:0] oldest_odd_slot;
  logic [4:0] insert_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_valid <= 1'b0;
      last_request_valid <= 1'b0;
    end else begin
      free_valid <= |free_available;
      last_request_valid <= request_valid;
    end
  end

  always_ff @(posedge clock) begin
    first_free_slot <= encode_slot(first_free);
    last_free_slot <= encode_slot(last_free);
    oldest_slot <= encode_slot(oldest);
    oldest_even_slot <= encode_slot(oldest_even);
    oldest_odd_slot <= encode_slot(oldest_odd);
    last_request_slot <= insert_slot;
  end

  always_comb begin
    if (free_valid && !(last_request_valid && last_request_slot == first_free_slot)) begin
      victim_slot = first_free_slot;
    end else if (free_valid && !(last_request_valid && last_request_slot == last_free_slot)) begin
      victim_slot = last_free_slot;
    end else if (!(last_request_valid && last_request_slot == oldest_slot)) begin
      victim_slot = oldest_slot;
    end else if (oldest_slot[0]) begin
      victim_slot = oldest_even_slot;
    end else begin
      victim_slot = oldest_odd_slot;
    end
  end

  always_comb begin
    victim = '0;
    victim[victim_slot] = 1'b1;
  end

  // encoded lookup, issued behind the decoded compare or from a retry
  // The retry candidate is chosen a cycle ahead like the dispatch candidate, so the
  // tag RAM address is one multiplexer behind registers.
  logic retry;
  logic retry_valid;
  logic [ENTRIES-1:0] retry_candidate;
  logic [2:0]  retry_index;
  logic [5:0]  retry_set;
  logic [ENTRIES-1:0] retry_grant;
  logic [ENTRIES-1:0] retry_after;
  logic [ENTRIES-1:0] retry_idle;
  logic [ENTRIES-1:0] retry_next;
  logic [5:0]  retry_next_set;
  logic read_issued;
  logic speculative_read;
  logic [31:0] retry_address;
  logic [2:0]  lookup_entry;

  assign retry = lookup_read_grant && retry_valid;
  assign retry_grant = retry ? retry_candidate : '0;
  // The tag RAM is read for every request that finds the port free, before the
  // decoded compare is known, and only an allocating request goes on to compare.
  assign read_issued = lookup_read_grant && !retry_valid && request_valid;
  assign speculative_read = read_issued && allocate;

  assign retry_after = pick_oldest(entry_retry & ~retry_candidate);
  assign retry_idle = retry_valid ? retry_candidate : pick_oldest(entry_retry);
  assign retry_next = retry ? retry_after : retry_idle;

  always_comb begin
    retry_address = '0;
    retry_next_set = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (retry_candidate[entry]) begin
        retry_address = retry_address | entry_address[entry];
      end
      if (retry_next[entry]) begin
        retry_next_set = retry_next_set | entry_address[entry][5:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      retry_valid <= 1'b0;
      retry_candidate <= '0;
    end else begin
      retry_valid <= |retry_next;
      retry_candidate <= retry_next;
    end
  end

  always_ff @(posedge clock) begin
    retry_index <= encode_entry(retry_next);
    retry_set <= retry_next_set;
  end

  assign lookup_read_valid = retry || read_issued;
  assign lookup_read_set = retry_valid ? retry_set : request_address[5:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= retry || speculative_read;
    end
  end

  always_ff @(posedge clock) begin
    if (retry_valid) begin
      lookup_entry <= retry_index;
      lookup_address <= retry_address;
    end else begin
      lookup_entry <= encode_entry(entry_free);
      lookup_address <= request_address;
    end
  end

  // the encoded store decides a cycle after its compare, with the locks of the compare cycle
  logic       decision_valid;
  logic [2:0] decision_entry;

  always_ff @(posedge clock) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    decision_entry <= lookup_entry;
  end

  always_comb begin
    lookup_locked = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_locks[entry] && entry_address[entry][5:0] == lookup_address[5:0]) begin
        lookup_locked[entry_way[entry]] = 1'b1;
      end
    end
  end

  // a failed lookup waits until a way or a miss register may have been freed
  // The release is registered, so a lookup that fails in the cycle after one
  // retries at once.
  logic release_ways;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_ways <= 1'b0;
    end else begin
      release_ways <= fill_done_valid || |(dispatch_grant & entry_locks);
    end
  end

  // decode command, from a candidate chosen a cycle ahead
  logic decode_load;
  logic decode_candidate_valid;
  logic [ENTRIES-1:0] decode_candidate;
  logic [ENTRIES-1:0] decode_grant;
  logic [ENTRIES-1:0] decode_after;
  logic [ENTRIES-1:0] decode_idle;
  logic [ENTRIES-1:0] decode_next;
  logic [4:0] decode_candidate_slot;
  logic [5:0] decode_candidate_set;
  logic decode_candidate_way;

  assign decode_load = (!decode_valid || decode_ready) && decode_candidate_valid;
  assign decode_grant = decode_load ? decode_candidate : '0;

  assign decode_after = pick_oldest(entry_decode & ~decode_candidate);
  assign decode_idle = decode_candidate_valid ? decode_candidate : pick_oldest(entry_decode);
  assign decode_next = decode_load ? decode_after : decode_idle;

  always_comb begin
    decode_candidate_slot = '0;
    decode_candidate_set = '0;
    decode_candidate_way = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (decode_candidate[entry]) begin
        decode_candidate_slot = decode_candidate_slot | entry_slot[entry];
        decode_candidate_set = decode_candidate_set | entry_address[entry][5:0];
        decode_candidate_way = decode_candidate_way | entry_way[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_candidate_valid <= 1'b0;
      decode_candidate <= '0;
    end else begin
      decode_candidate_valid <= |decode_next;
      decode_candidate <= decode_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
    end else if (decode_ready) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (decode_load) begin
      decode_slot <= decode_candidate_slot;
      decode_set <= decode_candidate_set;
      decode_way <= decode_candidate_way;
    end
  end

  // pending entry state
  // A new entry is WAIT_SLOT on a match, otherwise LOOKING if the tag read went
  // out, or LOOKUP. The match is kept in a bit of its own, so that the compare
  // reaches one multiplexer per entry.
  assign entry_load = request_valid ? entry_free : '0;
  assign insert_slot = any_match ? encode_slot(slot_match) : victim_slot;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : pending_entry
    logic payload_clock;
    logic lookup_result;
    logic filled;

    assign lookup_result = decision_valid && decision_entry == entry;
    assign filled = fill_done_valid && entry_state[entry] == WAIT_FILL
      && entry_address[entry][5:0] == fill_done_set && entry_way[entry] == fill_done_way;
    assign entry_queues[entry] = entry_valid[entry] && (lookup_result && lookup_hit || filled);

    // the entry's decode is queued or running, kept apart from the state for the counter
    always_ff @(posedge clock) begin
      if (reset || !entry_valid[entry]) begin
        entry_queued[entry] <= 1'b0;
      end else if (entry_queues[entry]) begin
        entry_queued[entry] <= 1'b1;
      end
    end

    // Every request is loaded into the free entry, and one that went straight to
    // the hit register is cancelled in the next cycle, so the load does not wait
    // for the compare.
    always_ff @(posedge clock) begin
      if (reset) begin
        entry_loaded[entry] <= 1'b0;
        entry_cancelled[entry] <= 1'b0;
      end else if (!entry_valid[entry]) begin
        entry_loaded[entry] <= entry_load[entry];
        entry_cancelled[entry] <= entry_load[entry] && direct;
      end else if (dispatch_grant[entry]) begin
        entry_loaded[entry] <= 1'b0;
      end
    end

    assign entry_valid[entry] = entry_loaded[entry] && !entry_cancelled[entry];

    // a free entry follows the request register, so only its valid bit waits for the tag compare
    logic [2:0] held_state;

    always_comb begin
      held_state = entry_state[entry];
      if (retry_grant[entry]) begin
        held_state = LOOKING;
      end else if (lookup_result) begin
        if (lookup_hit) begin
          held_state = DECODE_READY;
        end else if (lookup_allocate) begin
          held_state = WAIT_FILL;
        end else if (release_ways) begin
          held_state = LOOKUP;
        end else begin
          held_state = PARKED;
        end
      end else if (release_ways && entry_state[entry] == PARKED) begin
        held_state = LOOKUP;
      end else if (filled) begin
        held_state = DECODE_READY;
      end else if (decode_grant[entry]) begin
        held_state = DECODE_ISSUED;
      end
    end

    always_ff @(posedge clock) begin
      entry_step[entry] <= entry_valid[entry] ? held_state : {2'b00, read_issued};
      entry_waits[entry] <= entry_valid[entry] ? entry_waits[entry] : any_match;
    end

    assign entry_state[entry] = entry_waits[entry] ? WAIT_SLOT : entry_step[entry];

    // a slot named by an entry is never replaced, so its decoded state is tracked per entry
    always_ff @(posedge clock) begin
      if (entry_load[entry]) begin
        entry_slot_decoded[entry] <= |(slot_match & ((slot_decoded & ~allocation_target) | done_slots));
      end else if (done_valid && done_slot == entry_slot[entry]) begin
        entry_slot_decoded[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (lookup_result && (lookup_hit || lookup_allocate)) begin
        entry_way[entry] <= lookup_way;
      end
    end

    glc_clock_gate payload_gate (
      .clock(clock),
      .enable(entry_load[entry]),
      .test_enable(scan_enable),
      .gated_clock(payload_clock)
    );

    logic [31:0] address;
    logic [15:0] mask;
    logic [7:0]  tag;
    logic [4:0]  slot;

    always_ff @(posedge payload_clock) begin
      address <= request_address;
      mask <= request_mask;
      tag <= request_tag;
      slot <= insert_slot;
    end

    assign entry_address[entry] = address;
    assign entry_mask[entry] = mask;
    assign entry_tag[entry] = tag;
    assign entry_slot[entry] = slot;

    entry_slot_state: assert property (@(posedge clock) disable iff (reset)
      !entry_valid[entry] || entry_slot_decoded[entry] == (slot_decoded[slot] && !allocation_target[slot]));
  end

  // flush drains every request, then clears the valid bits in one cycle
  logic drained;

  // The clear is registered, because it reaches every valid bit. Nothing is
  // accepted while the flush waits, so the block is still drained when it clears.
  assign drained = !req_ready && !request_valid && !(|entry_valid) && !hit_valid && !assembly_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_clear <= 1'b0;
    end else begin
      flush_clear <= flush_request && !flush_acknowledge && !flush_clear && drained;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_acknowledge <= 1'b0;
    end else if (flush_clear) begin
      flush_acknowledge <= 1'b1;
    end else if (!flush_request) begin
      flush_acknowledge <= 1'b0;
    end
  end

  // request intake
  // a new request may need an entry two cycles after it is accepted, so the count
  // assumes that the request register goes to the buffer and that one more request arrives
  logic [3:0] pending_count;
  logic [3:0] pending_bound;
  logic intake;
  logic room;
  logic room_after_dispatch;

  always_comb begin
    pending_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending_count = pending_count + {3'b000, entry_valid[entry]};
    end
  end

  assign pending_bound = pending_count + {3'b000, request_valid} + {3'b000, req_ready};
  assign room = pending_bound < 4'd8;
  assign room_after_dispatch = pending_bound < 4'd9;
  // Intake resumes only when the request falls, not at the clear. The ring node
  // joins FLUSH writes until it has seen the acknowledge, and a block fetched in
  // that time would outlive a joined write.
  assign intake = block_enable && !flush_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= intake && (room || (room_after_dispatch && candidate_valid && !hit_stall));
    end
  end

  // counter events
  // A request that finds its block decoding counts as a decoded hit once the
  // allocating entry's encoded lookup has hit, and in neither counter while the
  // block waits for a fill. One that arrives while that lookup is still open is
  // held against the allocating entry and counted when the lookup returns.
  always_comb begin
    queued_slots = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_queued[entry] && entry_valid[entry]) begin
        queued_slots[entry_slot[entry]] = 1'b1;
      end
    end
  end

  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] entry_was_open;
  logic [ENTRIES-1:0] waiter_arrived;
  logic [ENTRIES-1:0] lookup_returned;
  logic [ENTRIES-1:0] lookup_returned_hit;
  logic [2:0]  entry_waiters [ENTRIES];
  logic [2:0]  waiting_hits;

  // the arrival is taken from last_match a cycle later, so the compare drives no new load
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : waiting_requests
    logic [SLOTS-1:0] own_slot;
    logic returned;

    always_comb begin
      own_slot = '0;
      own_slot[entry_slot[entry]] = 1'b1;
    end

    assign entry_open[entry] = entry_valid[entry]
      && (entry_state[entry] == LOOKUP || entry_state[entry] == LOOKING || entry_state[entry] == PARKED);
    assign returned = entry_open[entry] && decision_valid && decision_entry == entry
      && (lookup_hit || lookup_allocate);
    assign waiter_arrived[entry] = entry_was_open[entry] && |(last_match & own_slot);

    always_ff @(posedge clock) begin
      if (reset) begin
        entry_was_open[entry] <= 1'b0;
        lookup_returned[entry] <= 1'b0;
        lookup_returned_hit[entry] <= 1'b0;
      end else begin
        entry_was_open[entry] <= entry_open[entry];
        lookup_returned[entry] <= returned;
        lookup_returned_hit[entry] <= returned && lookup_hit;
      end
    end

    always_ff @(posedge clock) begin
      if (reset || lookup_returned[entry]) begin
        entry_waiters[entry] <= '0;
      end else begin
        entry_waiters[entry] <= entry_waiters[entry] + {2'b00, waiter_arrived[entry]};
      end
    end

    waiters_bounded: assert property (@(posedge clock) disable iff (reset)
      !waiter_arrived[entry] || entry_waiters[entry] != 3'd7);
  end

  always_comb begin
    waiting_hits = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lookup_returned_hit[entry]) begin
        waiting_hits = waiting_hits | (entry_waiters[entry] + {2'b00, waiter_arrived[entry]});
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      event_decoded_hit <= 1'b0;
      event_waiting_hits <= '0;
      event_encoded_hit <= 1'b0;
    end else begin
      event_decoded_hit <= request_valid && |(slot_match & slot_countable);
      event_waiting_hits <= waiting_hits;
      event_encoded_hit <= decision_valid && lookup_hit;
    end
  end

  assign event_miss = miss_sent;

  // invariants
  logic [ENTRIES-1:0] entry_queue_state;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_queue_state[entry] = entry_valid[entry]
        && (entry_state[entry] == DECODE_READY || entry_state[entry] == DECODE_ISSUED);
    end
  end

  slot_flags_current: assert property (@(posedge clock) disable iff (reset)
    slot_live == (slot_decoding | slot_decoded)
      && slot_direct == slot_decoded && !(direct_enable && candidate_valid)
      && (entry_queued & entry_valid) == entry_queue_state);

  logic [5:0] decision_set;
  logic [1:0] decision_locked;

  always_ff @(posedge clock) begin
    decision_set <= lookup_address[5:0];
  end

  always_comb begin
    decision_locked = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_locks[entry] && entry_address[entry][5:0] == decision_set) begin
        decision_locked[entry_way[entry]] = 1'b1;
      end
    end
  end

  way_victim_unlocked: assert property (@(posedge clock) disable iff (reset)
    !lookup_allocate || !decision_locked[lookup_way]);

  logic [SLOTS-1:0] referenced;
  logic [SLOTS-1:0] victim_lower;
  logic [SLOTS-1:0] match_lower;

  assign referenced = named | slot_decoding;
  assign victim_lower = victim - SLOTS'(1);
  assign match_lower = slot_match - SLOTS'(1);

  victim_single: assert property (@(posedge clock) disable iff (reset)
    !allocate || (victim != '0 && (victim & victim_lower) == '0));

  victim_unreferenced: assert property (@(posedge clock) disable iff (reset)
    !allocate || (victim & referenced) == '0);

  one_slot_per_block: assert property (@(posedge clock) disable iff (reset)
    !request_valid || (slot_match & match_lower) == '0);

  hit_slot_decoded: assert property (@(posedge clock) disable iff (reset)
    !hit_valid || slot_decoded[hit_slot]);

  done_slot_decoding: assert property (@(posedge clock) disable iff (reset)
    !done_valid || slot_decoding[done_slot]);

  candidate_ready: assert property (@(posedge clock) disable iff (reset)
    !candidate_valid || (candidate & entry_ready) == candidate);

  retry_waiting: assert property (@(posedge clock) disable iff (reset)
    !retry_valid || (retry_candidate & entry_retry) == retry_candidate);

  decode_waiting: assert property (@(posedge clock) disable iff (reset)
    !decode_candidate_valid || (decode_candidate & entry_decode) == decode_candidate);

  entry_available: assert property (@(posedge clock) disable iff (reset)
    !insert || entry_free != '0);

endmodule
