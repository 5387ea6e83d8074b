`timescale 1ns / 1ps

module glc_control_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #0.5 clock = !clock;

  logic         req_valid = 1'b0;
  logic [31:0]  req_addr = '0;
  logic [15:0]  req_mask = '0;
  logic [7:0]   req_tag = '0;
  logic         req_ready;
  logic         hit_valid;
  logic         hit_ready;
  logic [4:0]   hit_slot;
  logic [15:0]  hit_mask;
  logic [7:0]   hit_tag;
  logic [4:0]   hit_triangle_count;
  logic [31:0]  hit_primitive_base;
  logic         assembly_busy;
  logic [4:0]   assembly_slot;
  logic         decode_valid;
  logic         decode_ready;
  logic [4:0]   decode_slot;
  logic [5:0]   decode_set;
  logic         decode_way;
  logic         done_valid = 1'b0;
  logic [4:0]   done_slot = '0;
  logic [4:0]   done_triangle_count = '0;
  logic [31:0]  done_primitive_base = '0;
  logic         lookup_read_valid;
  logic [5:0]   lookup_read_set;
  logic         lookup_read_grant;
  logic         lookup_valid;
  logic [31:0]  lookup_address;
  logic [1:0]   lookup_locked;
  logic         lookup_hit;
  logic         lookup_allocate;
  logic         lookup_way;
  logic         fill_done_valid;
  logic [5:0]   fill_done_set;
  logic         fill_done_way;
  logic         miss_sent;
  logic         flush_clear;
  logic         block_enable = 1'b1;
  logic         flush_request = 1'b0;
  logic         flush_acknowledge;
  logic         event_decoded_hit;
  logic [2:0]   event_waiting_hits;
  logic         event_encoded_hit;
  logic         event_miss;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic [1:0]   miss_id;
  logic         miss_ready;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_id = '0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         encoded_read_valid;
  logic [7:0]   encoded_read_row;
  logic         encoded_read_grant;
  logic [511:0] encoded_read_data;

  glc_lookup lookup (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (1'b0),
    .req_valid           (req_valid),
    .req_addr            (req_addr),
    .req_mask            (req_mask),
    .req_tag             (req_tag),
    .req_ready           (req_ready),
    .hit_valid           (hit_valid),
    .hit_ready           (hit_ready),
    .hit_slot            (hit_slot),
    .hit_mask            (hit_mask),
    .hit_tag             (hit_tag),
    .hit_triangle_count  (hit_triangle_count),
    .hit_primitive_base  (hit_primitive_base),
    .assembly_busy       (assembly_busy),
    .assembly_slot       (assembly_slot),
    .decode_valid        (decode_valid),
    .decode_ready        (decode_ready),
    .decode_slot         (decode_slot),
    .decode_set          (decode_set),
    .decode_way          (decode_way),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_triangle_count (done_triangle_count),
    .done_primitive_base (done_primitive_base),
    .lookup_read_valid   (lookup_read_valid),
    .lookup_read_set     (lookup_read_set),
    .lookup_read_grant   (lookup_read_grant),
    .lookup_valid        (lookup_valid),
    .lookup_address      (lookup_address),
    .lookup_locked       (lookup_locked),
    .lookup_hit          (lookup_hit),
    .lookup_allocate     (lookup_allocate),
    .lookup_way          (lookup_way),
    .fill_done_valid     (fill_done_valid),
    .fill_done_set       (fill_done_set),
    .fill_done_way       (fill_done_way),
    .miss_sent           (miss_sent),
    .flush_clear         (flush_clear),
    .block_enable        (block_enable),
    .flush_request       (flush_request),
    .flush_acknowledge   (flush_acknowledge),
    .event_decoded_hit   (event_decoded_hit),
    .event_waiting_hits  (event_waiting_hits),
    .event_encoded_hit   (event_encoded_hit),
    .event_miss          (event_miss)
  );

  glc_encoded_store store (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (1'b0),
    .miss_valid         (miss_valid),
    .miss_addr          (miss_addr),
    .miss_id            (miss_id),
    .miss_ready         (miss_ready),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .encoded_read_valid (encoded_read_valid),
    .encoded_read_row   (encoded_read_row),
    .encoded_read_grant (encoded_read_grant),
    .encoded_read_data  (encoded_read_data),
    .lookup_read_valid  (lookup_read_valid),
    .lookup_read_set    (lookup_read_set),
    .lookup_read_grant  (lookup_read_grant),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .lookup_locked      (lookup_locked),
    .lookup_hit         (lookup_hit),
    .lookup_allocate    (lookup_allocate),
    .lookup_way         (lookup_way),
    .fill_done_valid    (fill_done_valid),
    .fill_done_set      (fill_done_set),
    .fill_done_way      (fill_done_way),
    .miss_sent          (miss_sent),
    .flush_clear        (flush_clear)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // block contents, with the block address in the reserved top word
  function automatic logic [31:0] mix(input logic [31:0] address, input int word);
    logic [31:0] value;
    value = (address ^ (32'(word) * 32'h85EBCA77)) * 32'h9E3779B1;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [1023:0] block(input logic [31:0] address);
    logic [1023:0] data;
    for (int word = 0; word < 32; word++) begin
      data[32 * word +: 32] = mix(address, word);
    end
    data[1023:992] = address;
    return data;
  endfunction

  function automatic logic [4:0] triangle_count(input logic [31:0] address);
    logic [1023:0] data;
    data = block(address);
    return data[113:109] > 5'd16 ? 5'd16 : data[113:109];
  endfunction

  function automatic logic [31:0] primitive_base(input logic [31:0] address);
    logic [1023:0] data;
    data = block(address);
    return data[159:128];
  endfunction

  // traffic knobs
  int  request_rate = 100;
  int  assembly_rate = 100;
  int  decoder_rate = 100;
  int  miss_rate = 100;
  int  fill_rate = 100;
  int  fill_delay = 10;
  bit  decoder_hold = 1'b0;
  bit  l1_hold = 1'b0;

  // request driver and outstanding requests
  logic [31:0] queue [$];
  logic [15:0] queue_mask [$];
  bit          outstanding [256];
  logic [31:0] outstanding_address [256];
  logic [15:0] outstanding_mask [256];
  int          outstanding_count = 0;
  int          accepted = 0;
  int          completed = 0;
  int          accept_cycle = 0;
  logic [7:0]  next_tag = '0;

  always @(posedge clock) begin
    if (reset) begin
      req_valid <= 1'b0;
      for (int tag = 0; tag < 256; tag++) begin
        outstanding[tag] = 1'b0;
      end
      outstanding_count = 0;
    end else begin
      logic presenting;
      presenting = req_valid;
      if (req_valid && req_ready) begin
        outstanding[req_tag] = 1'b1;
        outstanding_address[req_tag] = req_addr;
        outstanding_mask[req_tag] = req_mask;
        outstanding_count++;
        accepted++;
        accept_cycle = cycle;
        presenting = 1'b0;
      end
      if (!presenting) begin
        req_valid <= 1'b0;
        if (queue.size() != 0 && !outstanding[next_tag] && $urandom_range(0, 99) < request_rate) begin
          req_valid <= 1'b1;
          req_addr <= queue.pop_front();
          req_mask <= queue_mask.pop_front();
          req_tag <= next_tag;
          next_tag = next_tag + 8'd1;
        end
      end
    end
  end

  // assembly holds each hit for one cycle per selected triangle
  int   assembly_remaining = 0;
  logic [4:0] assembly_held_slot = '0;
  bit   assembly_willing = 1'b1;
  logic [31:0] slot_owner [32];
  int   hit_cycle = 0;
  int   first_hit_cycle = 0;
  int   hit_count = 0;

  assign hit_ready = assembly_remaining <= 1 && assembly_willing;
  assign assembly_busy = assembly_remaining > 0;
  assign assembly_slot = assembly_held_slot;

  always @(posedge clock) begin
    if (reset) begin
      assembly_remaining <= 0;
      assembly_willing <= 1'b1;
    end else begin
      assembly_willing <= $urandom_range(0, 99) < assembly_rate;
      if (hit_valid && hit_ready) begin
        logic [31:0] address;
        int selected;
        address = outstanding_address[hit_tag];
        selected = 0;
        for (int t = 0; t < 16; t++) begin
          if (hit_mask[t] && t < int'(hit_triangle_count)) begin
            selected++;
          end
        end
        if (!outstanding[hit_tag]) begin
          $display("ERROR cycle %0d: hit for tag %0d that is not outstanding", cycle, hit_tag);
          errors++;
        end else if (hit_mask !== outstanding_mask[hit_tag]
                     || hit_triangle_count !== triangle_count(address)
                     || hit_primitive_base !== primitive_base(address)
                     || slot_owner[hit_slot] !== address) begin
          $display("ERROR cycle %0d: hit tag %0d slot %0d holds %h, request was for %h (count %0d/%0d base %h/%h)",
                   cycle, hit_tag, hit_slot, slot_owner[hit_slot], address, hit_triangle_count,
                   triangle_count(address), hit_primitive_base, primitive_base(address));
          errors++;
        end
        if (hit_count == 0) begin
          first_hit_cycle = cycle;
        end
        hit_count++;
        hit_cycle = cycle;
        outstanding[hit_tag] = 1'b0;
        outstanding_count--;
        completed++;
        assembly_remaining <= selected > 1 ? selected : 1;
        assembly_held_slot <= hit_slot;
      end else if (assembly_remaining > 0) begin
        assembly_remaining <= assembly_remaining - 1;
      end
    end
  end

  // the decoder reads both halves, checks them and reports done after a while
  localparam int DECODER_IDLE = 0;
  localparam int DECODER_READ = 1;
  localparam int DECODER_WAIT = 2;

  int           decoder_state = DECODER_IDLE;
  int           decoder_countdown = 0;
  bit           decoder_willing = 1'b1;
  bit           decoder_read_willing = 1'b1;
  logic [4:0]   decoder_slot;
  logic [5:0]   decoder_set;
  logic         decoder_way;
  logic         decoder_half = 1'b0;
  bit           read_pending = 1'b0;
  logic         read_pending_half = 1'b0;
  logic [1023:0] decoder_buffer;
  int           decodes = 0;

  assign decode_ready = decoder_state == DECODER_IDLE && decoder_willing;
  assign encoded_read_valid = decoder_state == DECODER_READ && decoder_read_willing;
  assign encoded_read_row = {decoder_set, decoder_way, decoder_half};

  always @(posedge clock) begin
    done_valid <= 1'b0;
    if (reset) begin
      decoder_state <= DECODER_IDLE;
      read_pending <= 1'b0;
      decoder_willing <= 1'b1;
    end else begin
      decoder_willing <= !decoder_hold && $urandom_range(0, 99) < decoder_rate;
      decoder_read_willing <= $urandom_range(0, 3) != 0;
      if (read_pending) begin
        decoder_buffer[512 * read_pending_half +: 512] = encoded_read_data;
        read_pending <= 1'b0;
        if (read_pending_half) begin
          logic [31:0] address;
          address = decoder_buffer[1023:992];
          if (decoder_buffer !== block(address) || address[5:0] !== decoder_set) begin
            $display("ERROR cycle %0d: decode of slot %0d set %0d way %0d read a wrong block (address word %h)",
                     cycle, decoder_slot, decoder_set, decoder_way, address);
            errors++;
          end
          decoder_countdown = $urandom_range(6, 14);
        end
      end
      case (decoder_state)
        DECODER_IDLE: begin
          if (decode_valid && decode_ready) begin
            decoder_slot <= decode_slot;
            decoder_set <= decode_set;
            decoder_way <= decode_way;
            decoder_half <= 1'b0;
            decoder_state <= DECODER_READ;
          end
        end
        DECODER_READ: begin
          if (encoded_read_valid && encoded_read_grant) begin
            read_pending <= 1'b1;
            read_pending_half <= decoder_half;
            if (decoder_half) begin
              decoder_state <= DECODER_WAIT;
              decoder_countdown = 1000000;
            end
            decoder_half <= 1'b1;
          end
        end
        DECODER_WAIT: begin
          if (decoder_countdown == 0) begin
            logic [31:0] address;
            address = decoder_buffer[1023:992];
            done_valid <= 1'b1;
            done_slot <= decoder_slot;
            done_triangle_count <= triangle_count(address);
            done_primitive_base <= decoder_buffer[159:128];
            slot_owner[decoder_slot] = address;
            decoder_state <= DECODER_IDLE;
            decodes++;
          end else begin
            decoder_countdown--;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // L1 answers each miss after a delay, four beats in order, one fill at a time
  bit          l1_busy [4];
  logic [31:0] l1_address [4];
  int          l1_due [4];
  bit          sending = 1'b0;
  logic [1:0]  sending_id;
  int          sending_beat;
  bit          miss_willing = 1'b1;
  int          misses = 0;
  int          misses_since_reset = 0;
  int          fills = 0;

  assign miss_ready = miss_willing;

  always @(posedge clock) begin
    if (reset) begin
      for (int id = 0; id < 4; id++) begin
        l1_busy[id] = 1'b0;
      end
      sending = 1'b0;
      fill_valid <= 1'b0;
      miss_willing <= 1'b1;
    end else begin
      miss_willing <= $urandom_range(0, 99) < miss_rate;
      if (miss_valid && miss_ready) begin
        for (int id = 0; id < 4; id++) begin
          if (l1_busy[id] && l1_address[id] == miss_addr) begin
            $display("ERROR cycle %0d: second miss for block %h", cycle, miss_addr);
            errors++;
          end
        end
        if (l1_busy[miss_id]) begin
          $display("ERROR cycle %0d: miss id %0d reused while its fill is outstanding", cycle, miss_id);
          errors++;
        end
        l1_busy[miss_id] = 1'b1;
        l1_address[miss_id] = miss_addr;
        l1_due[miss_id] = cycle + $urandom_range(0, fill_delay);
        misses++;
        misses_since_reset++;
      end
      if (fill_valid && fill_ready) begin
        sending_beat++;
        if (sending_beat == 4) begin
          l1_busy[sending_id] = 1'b0;
          sending = 1'b0;
          fills++;
        end
      end
      if (!(fill_valid && !fill_ready)) begin
        fill_valid <= 1'b0;
        if (!sending && !l1_hold) begin
          int first;
          first = $urandom_range(0, 3);
          for (int offset = 0; offset < 4; offset++) begin
            int id;
            id = (first + offset) % 4;
            if (!sending && l1_busy[id] && l1_due[id] <= cycle) begin
              sending = 1'b1;
              sending_id = 2'(id);
              sending_beat = 0;
            end
          end
        end
        if (sending && $urandom_range(0, 99) < fill_rate) begin
          logic [1023:0] data;
          data = block(l1_address[sending_id]);
          fill_valid <= 1'b1;
          fill_id <= sending_id;
          fill_data <= data[256 * sending_beat +: 256];
        end
      end
    end
  end

  // each accepted request counts once
  int decoded_events = 0;
  int encoded_events = 0;
  int miss_events = 0;

  always @(posedge clock) begin
    if (!reset) begin
      decoded_events += int'(event_decoded_hit) + int'(event_waiting_hits);
      encoded_events += int'(event_encoded_hit);
      miss_events += int'(event_miss);
    end
  end

  // no progress means a deadlock
  int last_progress = 0;

  always @(posedge clock) begin
    if (reset || outstanding_count == 0 || (hit_valid && hit_ready)) begin
      last_progress <= cycle;
    end else if (cycle - last_progress > 20000) begin
      $display("ERROR cycle %0d: no hit for 20000 cycles with %0d requests outstanding", cycle, outstanding_count);
      $fatal(1, "FAIL glc_control_tb: deadlock");
    end
  end

  // protocol coverage
  int retries = 0;
  int forwards = 0;
  int late_forwards = 0;
  int stand_in_victims = 0;
  int allocation_forwards = 0;
  int evicted_next = 0;
  int locked_victims = 0;

  always @(posedge clock) begin
    if (!reset && lookup_valid) begin
      forwards += int'(store.tag_write_valid && store.tag_write_set == lookup_address[5:0]);
    end
    if (!reset && lookup.request_valid && |lookup.allocation_target) begin
      allocation_forwards += int'(lookup.allocation_equal);
      evicted_next += int'(|(lookup.slot_equal & lookup.allocation_target & lookup.slot_live));
    end
    if (!reset && lookup.allocate) begin
      stand_in_victims += int'(lookup.victim_slot != (lookup.free_valid ? lookup.first_free_slot : lookup.oldest_slot));
    end
    if (!reset && store.decision_valid) begin
      retries += int'(!lookup_hit && !lookup_allocate);
      late_forwards += int'(store.tag_write_valid && store.ahead_same_set);
      locked_victims += int'(|store.decision_locked);
    end
  end

  // sequences
  task automatic send(input logic [31:0] address, input logic [15:0] mask);
    queue.push_back(address);
    queue_mask.push_back(mask);
  endtask

  task automatic wait_idle(input string step);
    int waited;
    waited = 0;
    while (queue.size() != 0 || req_valid || outstanding_count != 0 || assembly_busy || decoder_state != DECODER_IDLE) begin
      @(posedge clock);
      waited++;
      if (waited == 20000) begin
        $display("ERROR cycle %0d: %s did not drain, %0d requests outstanding", cycle, step, outstanding_count);
        errors++;
        return;
      end
    end
    repeat (4) @(posedge clock);
  endtask

  // a request that finds its block waiting for a way or a fill counts in no counter
  task automatic check_events(input string step);
    if (decoded_events + encoded_events + miss_events > accepted || miss_events != misses_since_reset) begin
      $display("ERROR %s: %0d decoded, %0d encoded and %0d miss events for %0d requests",
               step, decoded_events, encoded_events, miss_events, accepted);
      errors++;
    end
  endtask

  task automatic core_reset();
    reset <= 1'b1;
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    accepted = 0;
    decoded_events = 0;
    encoded_events = 0;
    miss_events = 0;
    misses_since_reset = 0;
  endtask

  task automatic flush();
    flush_request <= 1'b1;
    while (!flush_acknowledge) begin
      @(posedge clock);
    end
    if (outstanding_count != 0 || assembly_busy) begin
      $display("ERROR cycle %0d: flush completed with %0d requests outstanding", cycle, outstanding_count);
      errors++;
    end
    flush_request <= 1'b0;
    while (flush_acknowledge) begin
      @(posedge clock);
    end
  endtask

  function automatic logic [31:0] address_in(input int set, input int block_tag);
    return {26'(block_tag), 6'(set)};
  endfunction

  // random traffic over a pool of sets and blocks
  task automatic random_traffic(input int requests, input int sets, input int blocks_per_set,
                                input bit with_flush, input bit with_reset);
    for (int count = 0; count < requests; count++) begin
      while (queue.size() > 2) begin
        @(posedge clock);
      end
      send(address_in(7 * $urandom_range(0, sets - 1) + 3, $urandom_range(1, blocks_per_set)), 16'($urandom));
      if (with_flush && $urandom_range(0, 299) == 0) begin
        flush();
      end
      if (with_reset && $urandom_range(0, 399) == 0) begin
        repeat ($urandom_range(0, 5)) @(posedge clock);
        queue.delete();
        queue_mask.delete();
        core_reset();
      end
    end
  endtask

  int latency;
  int start_misses;
  int start_encoded;
  int start_decoded;

  initial begin
    for (int slot = 0; slot < 32; slot++) begin
      slot_owner[slot] = 'x;
    end
    repeat (4) @(posedge clock);
    reset <= 1'b0;
    repeat (4) @(posedge clock);

    // hit latency with an empty pipeline
    send(address_in(1, 1), 16'hFFFF);
    wait_idle("first miss");
    send(address_in(1, 1), 16'h0001);
    while (!(req_valid && req_ready)) begin
      @(posedge clock);
    end
    latency = cycle;
    while (!(hit_valid && hit_ready)) begin
      @(posedge clock);
    end
    latency = cycle - latency;
    $display("hit latency from request handshake to hit handshake: %0d cycles", latency);
    if (latency != 2) begin
      $display("ERROR: hit handshake %0d cycles after the request, expected 2", latency);
      errors++;
    end
    wait_idle("latency");

    // one-triangle hits sustain one request a cycle
    for (int block_tag = 1; block_tag <= 8; block_tag++) begin
      send(address_in(block_tag, block_tag), 16'h0001);
    end
    wait_idle("warm");
    hit_count = 0;
    start_decoded = decoded_events;
    for (int count = 0; count < 400; count++) begin
      send(address_in(count % 8 + 1, count % 8 + 1), 16'h0001);
    end
    wait_idle("hit stream");
    $display("hit stream: %0d hits in %0d cycles", hit_count, hit_cycle - first_hit_cycle + 1);
    if (hit_count != 400 || hit_cycle - first_hit_cycle + 1 != 400) begin
      $display("ERROR: hits did not sustain one a cycle");
      errors++;
    end
    if (decoded_events - start_decoded != 400) begin
      $display("ERROR: %0d decoded hit events for 400 hits", decoded_events - start_decoded);
      errors++;
    end
    check_events("hit stream");

    // three blocks in one set with the decoder busy among them
    send(address_in(5, 100), 16'hFFFF);
    wait_idle("block W");
    for (int block_tag = 1; block_tag <= 40; block_tag++) begin
      send(address_in(40 + block_tag % 20, 200 + block_tag), 16'hFFFF);
    end
    wait_idle("slot eviction");
    start_misses = miss_events;
    start_encoded = encoded_events;
    start_decoded = decoded_events;
    decoder_hold = 1'b1;
    send(address_in(5, 100), 16'hFFFF);
    send(address_in(5, 101), 16'hFFFF);
    send(address_in(5, 102), 16'hFFFF);
    repeat (300) @(posedge clock);

    // W and Y have their decodes queued and count as decoded hits, Z waits for a way and counts nothing
    send(address_in(5, 100), 16'h00FF);
    send(address_in(5, 101), 16'h00FF);
    send(address_in(5, 102), 16'h00FF);
    repeat (50) @(posedge clock);
    if (miss_events - start_misses != 1) begin
      $display("ERROR: %0d misses sent while the decoder held set 5 way of block W, expected 1",
               miss_events - start_misses);
      errors++;
    end
    decoder_hold = 1'b0;
    wait_idle("one set");
    if (miss_events - start_misses != 2) begin
      $display("ERROR: %0d misses for blocks Y and Z, expected 2", miss_events - start_misses);
      errors++;
    end
    if (encoded_events - start_encoded != 1 || decoded_events - start_decoded != 2) begin
      $display("ERROR: %0d encoded and %0d decoded hit events in one set, expected 1 and 2",
               encoded_events - start_encoded, decoded_events - start_decoded);
      errors++;
    end

    // a second request while the fill is under way counts nothing
    l1_hold = 1'b1;
    start_decoded = decoded_events;
    start_encoded = encoded_events;
    send(address_in(11, 400), 16'hFFFF);
    repeat (20) @(posedge clock);
    send(address_in(11, 400), 16'hFFFF);
    repeat (20) @(posedge clock);
    l1_hold = 1'b0;
    wait_idle("fill under way");
    if (decoded_events != start_decoded || encoded_events != start_encoded) begin
      $display("ERROR: a request during the fill counted as a hit");
      errors++;
    end
    check_events("one set");

    // A miss right behind an encoded hit in the same set, with the other way
    // fill-pending. The hit's way is locked only from the cycle after its
    // decision, which is the miss's decision cycle.
    send(address_in(30, 600), 16'hFFFF);
    wait_idle("block in set 30");
    for (int block_tag = 1; block_tag <= 40; block_tag++) begin
      send(address_in(60 + block_tag % 4, 700 + block_tag), 16'h0001);
    end
    wait_idle("slot of set 30 block evicted");
    l1_hold = 1'b1;
    send(address_in(30, 601), 16'hFFFF);
    repeat (20) @(posedge clock);
    decoder_hold = 1'b1;
    start_misses = miss_events;
    send(address_in(30, 600), 16'hFFFF);
    send(address_in(30, 602), 16'hFFFF);
    repeat (50) @(posedge clock);
    if (miss_events != start_misses) begin
      $display("ERROR: a miss took a way of set 30 while both were held");
      errors++;
    end
    l1_hold = 1'b0;
    decoder_hold = 1'b0;
    wait_idle("miss behind a hit");
    check_events("miss behind a hit");

    // flush, then a request misses
    flush();
    start_misses = miss_events;
    send(address_in(5, 100), 16'hFFFF);
    wait_idle("after flush");
    if (miss_events - start_misses != 1) begin
      $display("ERROR: a request after the flush did not miss");
      errors++;
    end

    // core reset with a miss outstanding, and the same block in the first cycle after it
    l1_hold = 1'b1;
    send(address_in(9, 300), 16'hFFFF);
    while (misses == 0 || l1_busy[0] + l1_busy[1] + l1_busy[2] + l1_busy[3] == 0) begin
      @(posedge clock);
    end
    repeat (5) @(posedge clock);
    core_reset();
    l1_hold = 1'b0;
    send(address_in(9, 300), 16'hFFFF);
    wait_idle("reset with a miss outstanding");
    check_events("reset");

    // random traffic with backpressure on every side
    request_rate = 70;
    assembly_rate = 60;
    decoder_rate = 30;
    miss_rate = 50;
    fill_rate = 70;
    fill_delay = 40;
    random_traffic(4000, 4, 12, 1'b0, 1'b0);
    wait_idle("collisions");
    check_events("collisions");
    random_traffic(4000, 64, 3, 1'b0, 1'b0);
    wait_idle("wide");
    check_events("wide");
    random_traffic(4000, 2, 5, 1'b1, 1'b0);
    wait_idle("flush in traffic");
    check_events("flush in traffic");
    random_traffic(4000, 8, 8, 1'b1, 1'b1);
    wait_idle("reset in traffic");

    request_rate = 100;
    assembly_rate = 100;
    decoder_rate = 100;
    random_traffic(4000, 3, 20, 1'b0, 1'b0);
    wait_idle("fast");
    check_events("fast");

    $display("coverage: %0d decodes, %0d fills, %0d failed lookups, %0d and %0d tags forwarded to the compare and decision stages, %0d lookups with a locked way, %0d stand-in slot victims",
             decodes, fills, retries, forwards, late_forwards, locked_victims, stand_in_victims);
    $display("coverage: %0d requests matched a block being allocated, %0d the block being replaced",
             allocation_forwards, evicted_next);
    if (retries == 0 || forwards == 0 || late_forwards == 0 || locked_victims == 0 || stand_in_victims == 0
        || allocation_forwards == 0 || evicted_next == 0) begin
      $display("ERROR: a protocol case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS glc_control_tb");
    end else begin
      $fatal(1, "FAIL glc_control_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
