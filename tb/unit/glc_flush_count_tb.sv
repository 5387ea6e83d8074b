module glc_flush_count_tb;
  import glc_tb_pkg::*;

  localparam logic [6:0] NODE = 7'd21;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         req_valid;
  logic [31:0]  req_addr;
  logic [15:0]  req_mask;
  logic [7:0]   req_tag;
  logic         req_ready;
  logic         tri_valid;
  logic [95:0]  tri_vertex0;
  logic [95:0]  tri_vertex1;
  logic [95:0]  tri_vertex2;
  logic [31:0]  tri_prim_id;
  logic [7:0]   tri_tag;
  logic         tri_last;
  logic         tri_none;
  logic         tri_ready;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic [1:0]   miss_id;
  logic         miss_ready;
  logic         fill_valid;
  logic [1:0]   fill_id;
  logic [255:0] fill_data;
  logic         fill_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [16:0]  scan_out;

  glc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .tri_valid      (tri_valid),
    .tri_vertex0    (tri_vertex0),
    .tri_vertex1    (tri_vertex1),
    .tri_vertex2    (tri_vertex2),
    .tri_prim_id    (tri_prim_id),
    .tri_tag        (tri_tag),
    .tri_last       (tri_last),
    .tri_none       (tri_none),
    .tri_ready      (tri_ready),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    ring_offset_ns;
  bit     clocks_on;
  bit     keep_going;
  bit     finishing;
  longint watchdog_cycles;

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  // every content that l1 has held for a block, newest last, chained per address
  logic [1023:0] stored_block [$];
  logic [1535:0] stored_vertices [$];
  logic [191:0]  stored_indices [$];
  int            stored_number [$];
  int            stored_previous [$];
  int            latest_of [int unsigned];

  // Contents older than the floor were replaced before a FLUSH write that has since
  // read 0, so no request accepted from then on may return them.
  int            floor_of [int unsigned];
  int            pending_floor_of [int unsigned];

  function automatic void store(input int unsigned address, input logic [1023:0] block);
    int previous;
    previous = latest_of.exists(address) ? latest_of[address] : -1;
    stored_block.push_back(block);
    stored_vertices.push_back(vertices_of(block));
    stored_indices.push_back(indices_of(block));
    stored_number.push_back(previous < 0 ? 0 : stored_number[previous] + 1);
    stored_previous.push_back(previous);
    latest_of[address] = stored_block.size() - 1;
    if (!floor_of.exists(address))
      floor_of[address] = 0;
  endfunction

  function automatic int unsigned new_block(input int set);
    int unsigned address;
    address = fresh_address(set);
    store(address, typical_block(16));
    return address;
  endfunction

  // new geometry for a block, with a primitive base of its own
  function automatic void rewrite(input int unsigned address);
    logic [1023:0] block;
    logic [31:0] old_base;
    old_base = base_of(stored_block[latest_of[address]]);
    block = typical_block(16);
    if (base_of(block) - old_base < 32'd16 || old_base - base_of(block) < 32'd16)
      block[BASE_LOW +: 32] = old_base + 32'h0010_0000;
    store(address, block);
  endfunction

  function automatic logic [95:0] corner_of(input int version, input int triangle, input int corner);
    int vertex;
    vertex = int'(stored_indices[version][12 * triangle + 4 * corner +: 4]);
    return stored_vertices[version][96 * vertex +: 96];
  endfunction

  // ring master, one packet per ring cycle, with FLUSH polled in idle cycles when asked
  logic [47:0] ring_queue [$];
  int          ring_queue_ticket [$];
  int          next_ticket;
  bit          slot_valid;
  bit          slot_open;
  logic [47:0] slot_packet;
  int          slot_ticket;
  realtime     ring_edge_ns;
  logic [31:0] answer_data [int];
  bit          polling;
  bit          flush_status;
  realtime     flush_status_ns;
  realtime     flush_one_ns;
  realtime     flush_end_ns;
  longint      write_ring;
  longint      write_core;
  realtime     write_ns;
  longint      zero_ring;
  bit          floor_waiting;

  function automatic void take_answer();
    logic [1:0]  op;
    logic [6:0]  node;
    logic [6:0]  register;
    logic [31:0] data;
    {op, node, register, data} = slot_packet;
    if (!ring_out_valid || ring_out_data[47:32] != {op | 2'b10, node, register}) begin
      fail($sformatf("ring request %h answered with valid %b header %h", slot_packet, ring_out_valid, ring_out_data[47:32]));
      return;
    end
    if (op == OP_WRITE && ring_out_data[31:0] != data)
      fail($sformatf("write to ring register %h echoed %h", register, ring_out_data[31:0]));
    if (register == REG_FLUSH && op == OP_WRITE && data[0]) begin
      write_ring = ring_cycle;
      write_core = core_cycle;
      write_ns = ring_edge_ns;
      foreach (latest_of[address])
        pending_floor_of[address] = stored_number[latest_of[address]];
      floor_waiting = 1;
      arm_ready_watch();
    end
    if (register == REG_FLUSH && op == OP_READ) begin
      flush_status = ring_out_data[0];
      flush_status_ns = ring_edge_ns;
      if (ring_out_data[0])
        flush_one_ns = ring_edge_ns;
      if (!ring_out_data[0] && floor_waiting) begin
        flush_end_ns = flush_one_ns;
        foreach (pending_floor_of[address])
          if (pending_floor_of[address] > floor_of[address])
            floor_of[address] = pending_floor_of[address];
        pending_floor_of.delete();
        floor_waiting = 0;
        zero_ring = ring_cycle;
      end
    end
    if (slot_ticket >= 0) begin
      answer_data[slot_ticket] = ring_out_data[31:0];
    end
  endfunction

  function automatic void drive_ring();
    slot_valid = 1'b0;
    slot_ticket = -1;
    slot_packet = 48'({random32(), random32()});
    if (ring_rst_n && ring_queue.size() > 0) begin
      slot_valid = 1'b1;
      slot_packet = ring_queue.pop_front();
      slot_ticket = ring_queue_ticket.pop_front();
    end else if (ring_rst_n && polling) begin
      slot_valid = 1'b1;
      slot_packet = {OP_READ, NODE, REG_FLUSH, random32()};
    end
    ring_in_valid = slot_valid;
    ring_in_data = slot_packet;
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    slot_valid = 1'b0;
    slot_open = 1'b0;
    wait (clocks_on);
    forever begin
      @(posedge ring_clk);
      slot_open = 1'b0;
      ring_cycle++;
      ring_edge_ns = $realtime;
      #0.1;
      if (slot_valid)
        take_answer();
      else if (ring_out_valid && ring_rst_n)
        fail("ring_out_valid high after an idle ring cycle");
      drive_ring();
      slot_open = 1'b1;
    end
  end

  function automatic int send(input logic [47:0] packet);
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    ring_queue.push_back(packet);
    ring_queue_ticket.push_back(ticket);
    return ticket;
  endfunction

  // A packet raised within the ring input budget of 2.0 ns after an edge still meets
  // the next edge, so an urgent packet takes the slot of an idle cycle or a poll.
  function automatic int send_soon(input logic [47:0] packet);
    int ticket;
    if (!(slot_open && ring_rst_n && ring_queue.size() == 0 && slot_ticket < 0 && $realtime - ring_edge_ns < 1.9))
      return send(packet);
    ticket = next_ticket;
    next_ticket++;
    slot_valid = 1'b1;
    slot_packet = packet;
    slot_ticket = ticket;
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    return ticket;
  endfunction

  task automatic wait_answer(input int ticket, output logic [31:0] value);
    int waited;
    waited = 0;
    while (!answer_data.exists(ticket) && waited < 100) begin
      @(posedge ring_clk);
      #0.2;
      waited++;
    end
    if (!answer_data.exists(ticket)) begin
      fail($sformatf("ring packet %0d not answered", ticket));
      value = '0;
      return;
    end
    value = answer_data[ticket];
  endtask

  task automatic read_register(input logic [6:0] register, output logic [31:0] value);
    wait_answer(send({OP_READ, NODE, register, random32()}), value);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
    #0.2;
  endtask

  // requests of the traversal unit
  typedef struct packed {
    logic [31:0] address;
    logic [15:0] mask;
    longint      issue_at;
    int          serial;
    bit          expect_miss;
  } request_t;

  request_t request_queue [$];
  int       next_serial;
  bit       request_taken;
  int       next_tag;
  longint   serial_accept [int];
  realtime  serial_accept_ns [int];
  longint   serial_done [int];
  int       serial_version [int];
  bit       serial_missed [int];

  // requests in flight, by tag, with the contents that their beats may still match
  bit          tag_busy [256];
  logic [31:0] tag_address [256];
  logic [15:0] tag_mask [256];
  int          tag_serial [256];
  int          tag_floor [256];
  int          tag_misses [256];
  bit          tag_expect_miss [256];
  bit          tag_started [256];
  bit          tag_broken [256];
  int          tag_candidates [256][$];
  int          tag_next [256][$];
  int          active_tag;
  int          outstanding;
  int          triangles_seen;
  int          outstanding_of [int unsigned];

  // misses and fills
  int          misses_of [int unsigned];
  int          miss_total;
  int          fill_delay_of [int unsigned];
  bit          fill_pending [4];
  logic [31:0] fill_address [4];
  longint      fill_due [4];
  int          filling;
  int          beat;
  bit          beat_taken;
  logic [1023:0] fill_block;
  int unsigned rewrite_on_fill;
  bit          rewrite_armed;
  int          rewrite_ticket;

  // req_ready around a FLUSH write: 1 waits for the fall, 2 for the rise, 3 done
  int          ready_watch;
  longint      ready_rise_cycle;
  realtime     ready_rise_ns;
  real         ready_rise_phase;

  function automatic void arm_ready_watch();
    ready_watch = 1;
    ready_rise_cycle = -1;
  endfunction

  function automatic int free_tag();
    for (int attempt = 0; attempt < 256; attempt++) begin
      next_tag = (next_tag + 1) % 256;
      if (!tag_busy[next_tag])
        return next_tag;
    end
    return -1;
  endfunction

  function automatic void drive_requests();
    int tag;
    if (req_valid && !request_taken)
      return;
    request_taken = 1'b0;
    req_valid = 1'b0;
    req_addr = random32();
    req_mask = 16'(random32());
    req_tag = 8'(random32());
    if (!core_rst_n || request_queue.size() == 0 || request_queue[0].issue_at > core_cycle)
      return;
    tag = free_tag();
    if (tag < 0)
      return;
    req_valid = 1'b1;
    req_addr = request_queue[0].address;
    req_mask = request_queue[0].mask;
    req_tag = 8'(tag);
  endfunction

  function automatic void drive_l1();
    int pick;
    miss_ready = 1'b1;
    if (fill_valid && !beat_taken)
      return;
    fill_valid = 1'b0;
    beat_taken = 1'b0;
    fill_data = {8{random32()}};
    if (!core_rst_n)
      return;
    if (filling < 0) begin
      pick = -1;
      for (int id = 0; id < 4; id++)
        if (fill_pending[id] && fill_due[id] <= core_cycle && (pick < 0 || fill_due[id] < fill_due[pick]))
          pick = id;
      if (pick < 0)
        return;
      filling = pick;
      beat = 0;
      fill_block = stored_block[latest_of[fill_address[pick]]];
    end
    fill_valid = 1'b1;
    fill_id = 2'(filling);
    fill_data = fill_block[256 * beat +: 256];
  endfunction

  function automatic void accept_request();
    request_t request;
    int tag;
    int unsigned address;
    request = request_queue.pop_front();
    request_taken = 1'b1;
    tag = int'(req_tag);
    address = request.address;
    tag_busy[tag] = 1;
    tag_address[tag] = address;
    tag_mask[tag] = request.mask;
    tag_serial[tag] = request.serial;
    tag_floor[tag] = floor_of[address];
    tag_misses[tag] = misses_of.exists(address) ? misses_of[address] : 0;
    tag_expect_miss[tag] = request.expect_miss;
    tag_started[tag] = 0;
    tag_broken[tag] = 0;
    tag_candidates[tag].delete();
    tag_next[tag].delete();
    serial_accept[request.serial] = core_cycle;
    serial_accept_ns[request.serial] = $realtime + 0.1;
    outstanding++;
    outstanding_of[address] = outstanding_of.exists(address) ? outstanding_of[address] + 1 : 1;
  endfunction

  function automatic void complete_request(input int tag);
    int unsigned address;
    int serial;
    address = tag_address[tag];
    serial = tag_serial[tag];
    serial_done[serial] = core_cycle;
    serial_version[serial] = tag_candidates[tag].size() > 0 ? stored_number[tag_candidates[tag][0]] : -1;
    serial_missed[serial] = (misses_of.exists(address) ? misses_of[address] : 0) > tag_misses[tag];
    if (tag_expect_miss[tag] && !serial_missed[serial])
      fail($sformatf("request %0d to block %h after FLUSH read 0 sent no miss", serial, address));
    tag_busy[tag] = 0;
    outstanding--;
    outstanding_of[address]--;
    if (outstanding_of[address] == 0)
      outstanding_of.delete(address);
  endfunction

  // the next beat of one content, or the empty beat of a request that selects nothing
  function automatic bit beat_matches(input int version, input logic [15:0] mask, input int next, output int triangle);
    logic [1023:0] block;
    int count;
    int later;
    block = stored_block[version];
    count = triangle_count_of(block);
    triangle = -1;
    for (int t = next; t < 16; t++)
      if (mask[t] && t < count) begin
        triangle = t;
        break;
      end
    if (triangle < 0)
      return next == 0 && tri_none && tri_last && tri_prim_id == 0 && tri_vertex0 == 0 && tri_vertex1 == 0 && tri_vertex2 == 0;
    later = 0;
    for (int t = triangle + 1; t < 16; t++)
      if (mask[t] && t < count)
        later++;
    return !tri_none && tri_last == (later == 0) && tri_prim_id == base_of(block) + 32'(triangle)
      && tri_vertex0 == corner_of(version, triangle, 0) && tri_vertex1 == corner_of(version, triangle, 1)
      && tri_vertex2 == corner_of(version, triangle, 2);
  endfunction

  function automatic void check_beat();
    int tag;
    int version;
    int triangle;
    int kept [$];
    int kept_next [$];
    int older;
    tag = int'(tri_tag);
    if (!tag_busy[tag]) begin
      fail($sformatf("beat for tag %0d, which has no request outstanding", tag));
      return;
    end
    if (active_tag >= 0 && active_tag != tag)
      fail($sformatf("beat for tag %0d inside the response to tag %0d", tag, active_tag));
    active_tag = tri_last ? -1 : tag;

    // the contents since the floor that the request saw when it was accepted
    if (!tag_started[tag]) begin
      tag_started[tag] = 1;
      version = latest_of[tag_address[tag]];
      while (version >= 0 && stored_number[version] >= tag_floor[tag]) begin
        tag_candidates[tag].push_back(version);
        tag_next[tag].push_back(0);
        version = stored_previous[version];
      end
    end

    if (!tag_broken[tag]) begin
      foreach (tag_candidates[tag][entry])
        if (beat_matches(tag_candidates[tag][entry], tag_mask[tag], tag_next[tag][entry], triangle)) begin
          kept.push_back(tag_candidates[tag][entry]);
          kept_next.push_back(triangle + 1);
        end
      if (kept.size() == 0) begin
        tag_broken[tag] = 1;
        older = -1;
        version = tag_candidates[tag].size() > 0 ? stored_previous[tag_candidates[tag][$]] : -1;
        while (version >= 0) begin
          if (beat_matches(version, tag_mask[tag], tag_next[tag].size() > 0 ? tag_next[tag][0] : 0, triangle))
            older = version;
          version = stored_previous[version];
        end
        version = latest_of[tag_address[tag]];
        if (older >= 0)
          fail($sformatf("request %0d to block %h returned prim id %h, from the block as l1 held it before a FLUSH write that has read 0; l1 now holds primitive base %h",
                         tag_serial[tag], tag_address[tag], tri_prim_id, base_of(stored_block[version])));
        else
          fail($sformatf("request %0d to block %h mask %h: wrong beat, prim id %h last %b none %b; l1 holds primitive base %h",
                         tag_serial[tag], tag_address[tag], tag_mask[tag], tri_prim_id, tri_last, tri_none, base_of(stored_block[version])));
      end else begin
        tag_candidates[tag] = kept;
        tag_next[tag] = kept_next;
      end
    end
    if (!tri_none)
      triangles_seen++;
    if (tri_last)
      complete_request(tag);
  endfunction

  function automatic void take_miss();
    int unsigned address;
    address = miss_addr;
    if (!outstanding_of.exists(address))
      fail($sformatf("miss for block %h, which no outstanding request names", address));
    if (fill_pending[miss_id])
      fail($sformatf("miss id %0d reused while its fill is outstanding", miss_id));
    for (int id = 0; id < 4; id++)
      if (fill_pending[id] && fill_address[id] == miss_addr)
        fail($sformatf("second miss for block %h while id %0d fetches it", address, id));
    fill_pending[miss_id] = 1;
    fill_address[miss_id] = miss_addr;
    fill_due[miss_id] = core_cycle + 1 + longint'(fill_delay_of.exists(address) ? fill_delay_of[address] : 0);
    misses_of[address] = misses_of.exists(address) ? misses_of[address] + 1 : 1;
    miss_total++;
  endfunction

  function automatic void take_fill_beat();
    int unsigned address;
    beat_taken = 1'b1;
    beat++;
    if (beat < 4)
      return;
    address = fill_address[filling];
    fill_pending[filling] = 0;
    filling = -1;

    // new geometry for the block just fetched, and a FLUSH write at the next ring edge
    if (rewrite_armed && address == rewrite_on_fill) begin
      rewrite_armed = 0;
      rewrite(address);
      rewrite_ticket = send_soon({OP_WRITE, NODE, REG_FLUSH, 32'h1});
    end
  endfunction

  function automatic void sample_core();
    if (!core_rst_n) begin
      if (req_ready || fill_ready)
        fail("req_ready or fill_ready high in core reset");
      return;
    end
    if (req_valid && req_ready)
      accept_request();
    if (tri_valid && tri_ready)
      check_beat();
    if (miss_valid && miss_ready)
      take_miss();
    if (fill_valid && fill_ready)
      take_fill_beat();
    if (ready_watch == 1 && !req_ready) begin
      ready_watch = 2;
    end else if (ready_watch == 2 && req_ready) begin
      ready_watch = 3;
      ready_rise_cycle = core_cycle;
      ready_rise_ns = $realtime - (period_ns - 0.1);
      ready_rise_phase = ready_rise_ns - ring_offset_ns;
      ready_rise_phase = ready_rise_phase - 5.0 * $floor(ready_rise_phase / 5.0);
    end
  endfunction

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_mask = '0;
    req_tag = '0;
    tri_ready = 1'b1;
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    wait (clocks_on);
    forever begin
      @(posedge core_clk);
      core_cycle++;
      #0.05;
      drive_requests();
      drive_l1();
      #(period_ns - 0.15);
      sample_core();
      if (core_cycle > watchdog_cycles && !finishing) begin
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_now();
      end
    end
  end

  // test helpers
  task automatic cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic int issue_at(input int unsigned address, input logic [15:0] mask, input longint cycle, input bit expect_miss);
    request_t request;
    request.address = address;
    request.mask = mask;
    request.issue_at = cycle;
    request.serial = next_serial;
    request.expect_miss = expect_miss;
    request_queue.push_back(request);
    next_serial++;
    return request.serial;
  endfunction

  function automatic int issue(input int unsigned address, input logic [15:0] mask, input bit expect_miss);
    return issue_at(address, mask, 0, expect_miss);
  endfunction

  task automatic wait_accepted(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!serial_accept.exists(serial) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!serial_accept.exists(serial))
      fail($sformatf("request %0d not accepted within %0d cycles", serial, limit));
  endtask

  task automatic wait_done(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!serial_done.exists(serial) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!serial_done.exists(serial))
      fail($sformatf("request %0d has no tri_last after %0d cycles", serial, limit));
  endtask

  function automatic bit fills_outstanding();
    for (int id = 0; id < 4; id++)
      if (fill_pending[id])
        return 1;
    return 0;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || outstanding > 0 || fills_outstanding() || req_valid) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("block not idle after 4000 cycles: %0d requests waiting, %0d outstanding", request_queue.size(), outstanding));
    cycles(4);
  endtask

  function automatic bit stopping();
    return error_count > 0 && !keep_going;
  endfunction

  task automatic read_counters(output logic [31:0] decoded, output logic [31:0] encoded, output logic [31:0] misses);
    read_register(REG_DECODED_HITS, decoded);
    read_register(REG_ENCODED_HITS, encoded);
    read_register(REG_L1_MISSES, misses);
  endtask

  // power-on: both resets from the start, the ring released first
  task automatic start();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30;
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
    cycles(10);
    if (!req_ready || !fill_ready)
      fail("req_ready or fill_ready low 10 cycles after core reset");
  endtask

  // Interface, Enables and flush: req_ready is high within 4 core cycles of the last ring
  // edge at which FLUSH reads 1
  task automatic check_ready_after_flush(input string where, output real after_cycles);
    after_cycles = (ready_rise_ns - flush_end_ns) / period_ns;
    if (ready_rise_ns > flush_end_ns + 4.0 * period_ns + 0.001)
      fail($sformatf("%s: req_ready rose %0.2f core cycles after the last ring edge at which FLUSH read 1, not within 4", where,
                     after_cycles));
  endtask

  // FLUSH written with the block idle, polled until it reads 0
  task automatic idle_flush(output int ready_cycles, output int flush_ring_cycles, output real after_cycles);
    int ticket;
    int waited;
    logic [31:0] echo;
    wait_idle();
    polling = 1;
    ring_cycles(random_range(1, 2));
    cycles(random_range(0, 5));
    ticket = send({OP_WRITE, NODE, REG_FLUSH, 32'h1});
    wait_answer(ticket, echo);
    waited = 0;
    while ((floor_waiting || ready_watch != 3) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 400)
      fail("FLUSH written with the block idle did not complete within 400 core cycles");
    ready_cycles = int'(ready_rise_cycle - write_core);
    flush_ring_cycles = int'(zero_ring - write_ring);
    check_ready_after_flush("idle flush", after_cycles);
  endtask

  // Interface, Enables and flush: a request in flight drains, a cold block is asked for as
  // soon as req_ready falls, and once its fill is in, l1 takes new geometry for it and
  // FLUSH is written again. A write while FLUSH reads 1 joins the flush under way. Once
  // FLUSH reads 0, the next request to either block must miss and return the new geometry.
  task automatic join_step(input int step, input int idle_ring_cycles, inout int joined, inout int accepted_busy,
                           inout int ready_low, inout int ready_high);
    int unsigned drained;
    int unsigned cold;
    int serial_drained;
    int serial_cold;
    int serial_cold_again;
    int serial_drained_again;
    int ticket;
    int waited;
    int ready_cycles;
    real ready_phase;
    int second_ring_cycles;
    longint first_write_core;
    longint second_write_ring;
    realtime cold_accept_ns;
    real after_cycles;
    bit busy_at_accept;
    bit second_joined;
    string joined_text;
    string after_text;
    string again_text;
    logic [31:0] echo;

    drained = new_block(random_range(0, 63));
    cold = new_block(random_range(0, 63));
    // each step delays the drained block's fill by one more core cycle, which moves the drop across the ring period
    fill_delay_of[drained] = 4 + step;
    fill_delay_of[cold] = 0;
    wait_idle();

    // the request in flight, then the first write
    ring_cycles(1);
    serial_drained = issue(drained, 16'hFFFF, 0);
    wait_accepted(serial_drained, 40);
    rewrite(drained);
    ticket = send({OP_WRITE, NODE, REG_FLUSH, 32'h1});
    wait_answer(ticket, echo);
    first_write_core = write_core;
    while (ready_watch == 1 && $realtime < write_ns + 8.0 * period_ns + 15.0)
      @(posedge core_clk);
    if (ready_watch == 1) begin
      fail($sformatf("step %0d: req_ready still high 8 core cycles and 3 ring cycles after the FLUSH write", step));
      return;
    end

    // the cold block from the cycle after req_ready fell, held until accepted
    serial_cold = issue(cold, 16'hFFFF, 0);
    rewrite_on_fill = cold;
    rewrite_armed = 1;
    rewrite_ticket = -1;
    wait_accepted(serial_cold, 600);
    if (!serial_accept.exists(serial_cold))
      return;
    ready_cycles = int'(ready_rise_cycle - first_write_core);
    ready_phase = ready_rise_phase;
    cold_accept_ns = serial_accept_ns[serial_cold];
    waited = 0;
    while (flush_status_ns <= cold_accept_ns && waited < 20) begin
      @(posedge core_clk);
      waited++;
    end
    busy_at_accept = flush_status;

    // nothing is accepted between the drop and the last edge at which FLUSH reads 1
    after_cycles = -1.0;
    if (busy_at_accept)
      fail($sformatf("step %0d: block %h accepted after req_ready fell for the FLUSH write, while FLUSH still read 1", step, cold));
    else
      check_ready_after_flush($sformatf("step %0d", step), after_cycles);

    // second write at the first ring edge after the fill
    waited = 0;
    while (rewrite_ticket < 0 && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    if (rewrite_ticket < 0) begin
      fail($sformatf("step %0d: no fill for block %h", step, cold));
      return;
    end
    wait_answer(rewrite_ticket, echo);
    second_write_ring = write_ring;
    waited = 0;
    while (floor_waiting && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (floor_waiting) begin
      fail($sformatf("step %0d: FLUSH still reads 1 400 core cycles after the second write", step));
      return;
    end
    second_ring_cycles = int'(zero_ring - second_write_ring);
    second_joined = second_ring_cycles < idle_ring_cycles;
    wait_done(serial_drained, 600);
    wait_done(serial_cold, 600);

    // both blocks were fetched before a write that has read 0
    serial_cold_again = issue(cold, 16'hFFFF, 1);
    serial_drained_again = issue(drained, 16'hFFFF, 1);
    wait_done(serial_cold_again, 600);
    wait_done(serial_drained_again, 600);

    if (busy_at_accept)
      accepted_busy++;
    if (second_joined)
      joined++;
    if (ready_cycles < ready_low)
      ready_low = ready_cycles;
    if (ready_cycles > ready_high)
      ready_high = ready_cycles;
    joined_text = second_joined ? ", joined" : "";
    after_text = busy_at_accept ? "" : $sformatf(" and %0.2f cycles after FLUSH last read 1", after_cycles);
    again_text = serial_missed.exists(serial_cold_again) && serial_missed[serial_cold_again] ? "a miss" : "no miss";
    $display("note: step %0d: req_ready rose %0d cycles after the first write, %0.3f ns after a ring edge%s, the cold block was accepted with FLUSH at %0d, the second write read 0 after %0d ring cycles%s, the cold block again gave %s and content %0d",
             step, ready_cycles, ready_phase, after_text, busy_at_accept, second_ring_cycles, joined_text, again_text,
             serial_version.exists(serial_cold_again) ? serial_version[serial_cold_again] : -1);
  endtask

  task automatic test_flush_join();
    int ready_cycles;
    int flush_ring_cycles;
    real after_cycles;
    real idle_after;
    int idle_ring_cycles;
    int idle_ready;
    int joined;
    int accepted_busy;
    int ready_low;
    int ready_high;
    watchdog_cycles = 8000;

    // an idle flush, for the time that a write which is not joined takes
    idle_ring_cycles = 1000;
    idle_ready = 0;
    idle_after = -100.0;
    for (int round = 0; round < 3; round++) begin
      idle_flush(ready_cycles, flush_ring_cycles, after_cycles);
      if (flush_ring_cycles < idle_ring_cycles)
        idle_ring_cycles = flush_ring_cycles;
      if (ready_cycles > idle_ready)
        idle_ready = ready_cycles;
      if (after_cycles > idle_after)
        idle_after = after_cycles;
    end
    $display("note: idle flush: req_ready rose up to %0d core cycles after the write and %0.2f after FLUSH last read 1, FLUSH read 0 after %0d ring cycles or more",
             idle_ready, idle_after, idle_ring_cycles);
    $display("FIGURE flush_idle_ready_cycles %0d", idle_ready);

    joined = 0;
    accepted_busy = 0;
    ready_low = 1000;
    ready_high = 0;
    for (int step = 0; step < 12; step++)
      join_step(step, idle_ring_cycles, joined, accepted_busy, ready_low, ready_high);
    polling = 0;
    $display("note: %0d steps with the cold block accepted while FLUSH read 1, %0d second writes joined; req_ready rose %0d to %0d cycles after the first write",
             accepted_busy, joined, ready_low, ready_high);
  endtask

  // Block X valid in the encoded store and in no slot: requested once, then 32 blocks of
  // other sets one at a time, which replace its slot and leave its set alone.
  int unsigned target;
  int unsigned others [64];
  int          others_next;

  task automatic prepare_target();
    int set;
    int serial;
    set = random_range(0, 63);
    target = new_block(set);
    for (int block = 0; block < 64; block++)
      others[block] = new_block((set + 1 + block % 63) % 64);
    others_next = 0;
    serial = issue(target, 16'hFFFF, 0);
    wait_done(serial, 600);
  endtask

  task automatic evict_target();
    int serial;
    for (int block = 0; block < 32; block++) begin
      serial = issue(others[others_next], 16'(random32()) | 16'h1, 0);
      others_next = (others_next + 1) % 64;
      wait_done(serial, 600);
    end
    wait_idle();
    ring_cycles(20);
  endtask

  task automatic counter_case(input string where, input int unsigned cold, input longint cold_at, input longint allocating_at,
                              input longint waiting_at, input int decoded_step, input int encoded_step, input int miss_step);
    int serial_missing;
    int serial_allocating;
    int serial_waiting;
    longint zero;
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    logic [31:0] decoded_after;
    logic [31:0] encoded_after;
    logic [31:0] misses_after;
    logic [31:0] triangles;

    evict_target();
    read_counters(decoded, encoded, misses);
    cycles(2);
    zero = core_cycle + 2;
    serial_missing = -1;
    if (cold_at >= 0)
      serial_missing = issue_at(cold, 16'h0001, zero + cold_at, 0);
    serial_allocating = issue_at(target, 16'hFFFF, zero + allocating_at, 0);
    serial_waiting = issue_at(target, 16'h0001, zero + waiting_at, 0);
    if (serial_missing >= 0)
      wait_done(serial_missing, 600);
    wait_done(serial_allocating, 600);
    wait_done(serial_waiting, 600);
    if (stopping())
      return;
    if ((serial_missing >= 0 && serial_accept[serial_missing] != zero + cold_at) || serial_accept[serial_allocating] != zero + allocating_at
        || serial_accept[serial_waiting] != zero + waiting_at)
      fail($sformatf("%s: requests not accepted in their cycles (A %0d, B %0d)", where, serial_accept[serial_allocating] - zero,
                     serial_accept[serial_waiting] - zero));
    ring_cycles(20);
    read_counters(decoded_after, encoded_after, misses_after);
    read_register(REG_TRIANGLES_SENT, triangles);
    if (triangles != 32'(triangles_seen))
      fail($sformatf("%s: TRIANGLES_SENT reads %0d, the port sent %0d", where, triangles, triangles_seen));
    $display("note: %s: DECODED_HITS +%0d, ENCODED_HITS +%0d, L1_MISSES +%0d", where, decoded_after - decoded,
             encoded_after - encoded, misses_after - misses);
    if (decoded_after - decoded != 32'(decoded_step) || encoded_after - encoded != 32'(encoded_step)
        || misses_after - misses != 32'(miss_step))
      fail($sformatf("%s: DECODED_HITS +%0d, ENCODED_HITS +%0d, L1_MISSES +%0d; expected +%0d, +%0d, +%0d", where,
                     decoded_after - decoded, encoded_after - encoded, misses_after - misses, decoded_step, encoded_step, miss_step));
  endtask

  // Interface, Registers: B finds X in a slot, decoding, so it is a decoded hit
  task automatic test_count_adjacent();
    int spacing [5] = '{1, 2, 3, 4, 8};
    watchdog_cycles = 16000;
    prepare_target();
    foreach (spacing[entry]) begin
      if (stopping())
        break;
      counter_case($sformatf("A to X at cycle 0, B at cycle %0d", spacing[entry]), 0, -1, 0, spacing[entry], 1, 1, 0);
    end
  endtask

  // a cold block M first, so that A's tag read meets M's tag write and is retried
  task automatic test_count_retry();
    int allocating_cycle [12] = '{3, 3, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5};
    int waiting_cycle [12] = '{6, 7, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7};
    int unsigned cold;
    watchdog_cycles = 30000;
    prepare_target();
    foreach (allocating_cycle[entry]) begin
      if (stopping())
        break;
      cold = new_block((int'(target[5:0]) + 1 + random_range(0, 62)) % 64);
      counter_case($sformatf("M at cycle 0, A to X at cycle %0d, B at cycle %0d", allocating_cycle[entry], waiting_cycle[entry]),
                   cold, 0, allocating_cycle[entry], waiting_cycle[entry], 1, 1, 1);
    end
  endtask

  task automatic finish_now();
    finishing = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic finish_run();
    logic [31:0] triangles;
    logic [31:0] misses;
    wait_idle();
    if (outstanding > 0 || request_queue.size() > 0)
      fail($sformatf("test ended with %0d requests unanswered and %0d not offered", outstanding, request_queue.size()));

    // counters are never cleared by a flush
    ring_cycles(20);
    read_register(REG_TRIANGLES_SENT, triangles);
    read_register(REG_L1_MISSES, misses);
    if (triangles != 32'(triangles_seen) || misses != 32'(miss_total))
      fail($sformatf("TRIANGLES_SENT reads %0d and L1_MISSES %0d, the ports showed %0d and %0d", triangles, misses,
                     triangles_seen, miss_total));
    $display("note: %0d requests, %0d misses, %0d core cycles, %0d ring cycles", next_serial, miss_total, core_cycle, ring_cycle);
    finish_now();
  endtask

  initial begin
    clocks_on = 0;
    reset_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flush_join";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    keep_going = $test$plusargs("keep_going");
    seed_random(seed);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    ring_offset_ns = real'(1000 + (seed * 613 + 257) % 3700) / 1000.0;

    finishing = 0;
    watchdog_cycles = 20000;
    next_ticket = 0;
    polling = 0;
    flush_status = 0;
    flush_status_ns = 0.0;
    flush_one_ns = 0.0;
    flush_end_ns = 0.0;
    write_ring = 0;
    write_core = 0;
    zero_ring = 0;
    floor_waiting = 0;
    next_serial = 0;
    request_taken = 0;
    next_tag = 0;
    active_tag = -1;
    outstanding = 0;
    triangles_seen = 0;
    miss_total = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    for (int id = 0; id < 4; id++)
      fill_pending[id] = 0;
    filling = -1;
    beat = 0;
    beat_taken = 0;
    rewrite_armed = 0;
    rewrite_ticket = -1;
    ready_watch = 0;
    $display("note: test %s seed %0d, core period %0d ps, ring offset %0.3f ns", test_name, seed, period_ps, ring_offset_ns);
    clocks_on = 1;

    start();
    case (test_name)
      "flush_join":     test_flush_join();
      "count_adjacent": test_count_adjacent();
      "count_retry":    test_count_retry();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
