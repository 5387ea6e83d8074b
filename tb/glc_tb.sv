module glc_tb;
  import glc_tb_pkg::*;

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
  logic [6:0]   ring_node_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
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
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  glc_l1_model l1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .miss_valid (miss_valid),
    .miss_addr  (miss_addr),
    .miss_id    (miss_id),
    .miss_ready (miss_ready),
    .fill_valid (fill_valid),
    .fill_id    (fill_id),
    .fill_data  (fill_data),
    .fill_ready (fill_ready)
  );

  glc_ring_master ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    ring_offset_ns;
  bit     setup_done;
  bit     verbose;
  longint watchdog_cycles;
  bit     finishing;

  // request queue of the traversal unit
  typedef struct packed {
    logic [31:0] address;
    logic [15:0] mask;
    longint      issue_at;
    int          serial;
  } request_t;

  request_t request_queue [$];
  int       next_serial;
  bit       request_taken;
  int       traffic_gap_percent;
  int       withdraw_percent;
  longint   serial_latency [int];
  longint   serial_accept [int];
  longint   serial_first [int];

  // requests in flight, by tag
  bit            tag_busy [256];
  logic [31:0]   tag_address [256];
  logic [15:0]   tag_mask [256];
  int            tag_next [256];
  int            tag_serial [256];
  longint        tag_accept [256];
  longint        tag_first [256];
  logic [1535:0] tag_vertices [256];
  logic [191:0]  tag_indices [256];
  int            tag_count [256];
  logic [31:0]   tag_base [256];
  int            outstanding;
  int            active_tag;
  longint        request_timeout;

  // beats of one request with tri_ready held high, where only a store window may open a gap
  bit           gap_check_on;
  longint       tag_last_beat [256];
  int           tag_gaps [256];

  // triangle port
  int           tri_ready_percent;
  int           stall_left;
  bit           tri_waiting;
  logic [329:0] tri_held;
  longint       beats_seen;
  longint       none_beats_seen;
  longint       requests_done;

  // hit phase of the workload
  bit     phase_on;
  longint phase_first;
  longint phase_last;
  longint phase_triangles;

  // core reset and the port rules around it
  bit     in_reset;
  real    sample_ns;
  int     falls_moved;
  bit     quiet;
  longint quiet_from;
  bit     release_pending;
  longint release_cycle;
  longint ready_deadline;
  bit     ready_seen;
  bit     expect_no_accept;
  int     resets_applied;

  // figures
  int hit_latency_worst;
  int decode_latency_worst;
  int encoded_latency_worst;
  int decode_cycles_read;

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (setup_done);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (setup_done);
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

  // traversal unit
  function automatic int free_tag();
    int tag;
    for (int attempt = 0; attempt < 8; attempt++) begin
      tag = int'(random32() % 256);
      if (!tag_busy[tag])
        return tag;
    end
    for (tag = 0; tag < 256; tag++)
      if (!tag_busy[tag])
        return tag;
    return -1;
  endfunction

  // the request link places no rule on req_valid outside a transfer, so an offer may be withdrawn
  function automatic void drive_requests();
    int tag;
    if (req_valid && !request_taken && core_rst_n && !chance(withdraw_percent))
      return;
    request_taken = 1'b0;
    req_valid = 1'b0;
    req_addr = random32();
    req_mask = 16'(random32());
    req_tag = 8'(random32());
    if (!core_rst_n || request_queue.size() == 0)
      return;
    if (request_queue[0].issue_at > core_cycle)
      return;
    if (request_queue[0].issue_at == 0 && chance(traffic_gap_percent))
      return;
    tag = free_tag();
    if (tag < 0)
      return;
    req_valid = 1'b1;
    req_addr = request_queue[0].address;
    req_mask = request_queue[0].mask;
    req_tag = 8'(tag);
  endfunction

  function automatic void drive_tri_ready();
    if (stall_left > 0) begin
      stall_left--;
      tri_ready = 1'b0;
      return;
    end
    tri_ready = chance(tri_ready_percent);
    if (tri_ready_percent < 100 && chance(2))
      stall_left = random_range(4, 40);
  endfunction

  function automatic void accept_request();
    request_t request;
    int tag;
    logic [1023:0] block;
    request = request_queue.pop_front();
    tag = int'(req_tag);
    request_taken = 1'b1;
    if (!memory.exists(request.address)) begin
      fail($sformatf("bench error: request for address %h, which l1 does not hold", request.address));
      return;
    end
    block = memory[request.address];
    tag_busy[tag] = 1;
    tag_address[tag] = request.address;
    tag_mask[tag] = request.mask;
    tag_next[tag] = 0;
    tag_serial[tag] = request.serial;
    tag_accept[tag] = core_cycle;
    tag_first[tag] = -1;
    tag_vertices[tag] = memory_vertices[request.address];
    tag_indices[tag] = memory_indices[request.address];
    tag_count[tag] = triangle_count_of(block);
    tag_base[tag] = base_of(block);
    serial_accept[request.serial] = core_cycle;
    outstanding++;
    if (outstanding_by_address.exists(request.address))
      outstanding_by_address[request.address]++;
    else
      outstanding_by_address[request.address] = 1;
    if (counting_enabled())
      seen_accepted++;
    quiet = 0;
  endfunction

  function automatic bit counting_enabled();
    return counters_on;
  endfunction

  function automatic void complete_request(int tag);
    int unsigned address;
    address = tag_address[tag];
    serial_latency[tag_serial[tag]] = tag_first[tag] - tag_accept[tag] + 1;
    serial_first[tag_serial[tag]] = tag_first[tag];
    tag_busy[tag] = 0;
    outstanding--;
    requests_done++;
    outstanding_by_address[address]--;
    if (outstanding_by_address[address] == 0)
      outstanding_by_address.delete(address);
  endfunction

  // scoreboard of the triangle port
  function automatic void check_beat();
    int tag;
    int triangle;
    int later;
    int selected;
    logic [95:0] expected [3];
    logic [31:0] expected_prim;

    tag = int'(tri_tag);
    beats_seen++;
    if (!tag_busy[tag]) begin
      fail($sformatf("triangle beat for tag %0d, which has no request outstanding", tag));
      return;
    end
    if (active_tag >= 0 && active_tag != tag)
      fail($sformatf("beat for tag %0d inside the response to tag %0d", tag, active_tag));
    if (tag_first[tag] < 0) begin
      tag_first[tag] = core_cycle;
      tag_gaps[tag] = 0;
    end else if (core_cycle > tag_last_beat[tag] + 1) begin
      tag_gaps[tag]++;
      if (gap_check_on && tri_ready_percent == 100 && tag_gaps[tag] > 1)
        fail($sformatf("tag %0d address %h: a second gap in its beats, %0d cycles after beat %0d; assembly keeps the store after a window until its request ends",
                       tag, tag_address[tag], core_cycle - tag_last_beat[tag], tag_next[tag]));
    end
    tag_last_beat[tag] = core_cycle;

    selected = 0;
    for (int t = 0; t < 16; t++)
      if (tag_mask[tag][t] && t < tag_count[tag])
        selected++;

    if (selected == 0) begin
      none_beats_seen++;
      if (!tri_none || !tri_last || tri_vertex0 != 0 || tri_vertex1 != 0 || tri_vertex2 != 0 || tri_prim_id != 0)
        fail($sformatf("tag %0d address %h mask %h selects nothing: expected one empty beat with tri_none and tri_last, saw none %b last %b prim %h",
                       tag, tag_address[tag], tag_mask[tag], tri_none, tri_last, tri_prim_id));
      complete_request(tag);
      active_tag = -1;
      return;
    end

    triangle = -1;
    for (int t = tag_next[tag]; t < 16; t++)
      if (tag_mask[tag][t] && t < tag_count[tag]) begin
        triangle = t;
        break;
      end
    if (triangle < 0) begin
      fail($sformatf("tag %0d address %h got a beat after its last triangle", tag, tag_address[tag]));
      return;
    end
    later = 0;
    for (int t = triangle + 1; t < 16; t++)
      if (tag_mask[tag][t] && t < tag_count[tag])
        later++;

    for (int corner = 0; corner < 3; corner++)
      expected[corner] = tag_vertices[tag][96 * int'(tag_indices[tag][12 * triangle + 4 * corner +: 4]) +: 96];
    expected_prim = tag_base[tag] + 32'(triangle);

    if (tri_none)
      fail($sformatf("tag %0d triangle %0d came with tri_none", tag, triangle));
    if (tri_last != (later == 0))
      fail($sformatf("tag %0d address %h triangle %0d: tri_last %b, expected %b", tag, tag_address[tag], triangle, tri_last, later == 0));
    if (tri_prim_id != expected_prim)
      fail($sformatf("tag %0d address %h triangle %0d: prim id %h, expected %h", tag, tag_address[tag], triangle, tri_prim_id, expected_prim));
    if (tri_vertex0 != expected[0])
      fail($sformatf("tag %0d address %h triangle %0d corner 0 (vertex %0d): %h, expected %h", tag, tag_address[tag], triangle,
                     tag_indices[tag][12 * triangle +: 4], tri_vertex0, expected[0]));
    if (tri_vertex1 != expected[1])
      fail($sformatf("tag %0d address %h triangle %0d corner 1 (vertex %0d): %h, expected %h", tag, tag_address[tag], triangle,
                     tag_indices[tag][12 * triangle + 4 +: 4], tri_vertex1, expected[1]));
    if (tri_vertex2 != expected[2])
      fail($sformatf("tag %0d address %h triangle %0d corner 2 (vertex %0d): %h, expected %h", tag, tag_address[tag], triangle,
                     tag_indices[tag][12 * triangle + 8 +: 4], tri_vertex2, expected[2]));

    if (counting_enabled())
      seen_triangles++;
    if (phase_on) begin
      if (phase_first < 0)
        phase_first = core_cycle;
      phase_last = core_cycle;
      phase_triangles++;
    end
    tag_next[tag] = triangle + 1;
    if (later == 0 || tri_last) begin
      complete_request(tag);
      active_tag = -1;
    end else
      active_tag = tag;
  endfunction

  function automatic void enter_reset();
    in_reset = 1;
    resets_applied++;
    quiet = 1;
    quiet_from = core_cycle + 1;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    outstanding = 0;
    active_tag = -1;
    tri_waiting = 0;
    request_taken = 0;
    outstanding_by_address.delete();
    clear_counts();
    ready_seen = 0;
  endfunction

  function automatic void sample_ports();
    if (!core_rst_n) begin
      if (!in_reset)
        enter_reset();
      if (req_ready)
        fail("req_ready high while core_rst_n is low");
      if (fill_ready)
        fail("fill_ready high while core_rst_n is low");
      if (core_cycle >= quiet_from && (tri_valid || miss_valid))
        fail($sformatf("tri_valid %b or miss_valid %b high in core reset", tri_valid, miss_valid));
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = core_cycle;
    end

    // reset fan-out
    if (req_ready)
      ready_seen = 1;
    if (core_cycle >= release_cycle + 6 && !fill_ready)
      fail($sformatf("fill_ready low %0d cycles after core reset ended", core_cycle - release_cycle));
    if (ready_deadline > 0 && core_cycle >= ready_deadline) begin
      if (!ready_seen)
        fail("req_ready did not rise within 6 cycles of the end of core reset");
      ready_deadline = 0;
    end
    if (quiet && core_cycle >= quiet_from && (tri_valid || miss_valid))
      fail($sformatf("tri_valid %b or miss_valid %b high after core reset, before any request", tri_valid, miss_valid));
    if (expect_no_accept && req_ready)
      fail("req_ready high while the block is disabled or flushing");

    // request port
    if (req_valid && req_ready)
      accept_request();

    // triangle port
    if (tri_waiting && (!tri_valid || {tri_vertex0, tri_vertex1, tri_vertex2, tri_prim_id, tri_tag, tri_last, tri_none} != tri_held))
      fail($sformatf("tri_* changed while tri_ready was low: valid %b, tag %0d prim %h last %b none %b, held tag %0d prim %h last %b none %b",
                     tri_valid, tri_tag, tri_prim_id, tri_last, tri_none, tri_held[9:2], tri_held[41:10], tri_held[1], tri_held[0]));
    if (tri_valid && tri_ready)
      check_beat();
    tri_waiting = tri_valid && !tri_ready;
    tri_held = {tri_vertex0, tri_vertex1, tri_vertex2, tri_prim_id, tri_tag, tri_last, tri_none};

    if (core_cycle % 128 == 0)
      for (int tag = 0; tag < 256; tag++)
        if (tag_busy[tag] && core_cycle - tag_accept[tag] > request_timeout)
          fail($sformatf("tag %0d address %h mask %h accepted in cycle %0d has had no tri_last for %0d cycles",
                         tag, tag_address[tag], tag_mask[tag], tag_accept[tag], core_cycle - tag_accept[tag]));
  endfunction

  // A fall at the port sampling instant would race the design's update of the readies
  // against the sample, so it is moved a picosecond later.
  task automatic lower_core_reset();
    if ($realtime > sample_ns - 0.0005 && $realtime < sample_ns + 0.0005) begin
      falls_moved++;
      #0.001;
    end
    core_rst_n = 1'b0;
  endtask

  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n && req_ready)
      fail("req_ready high just after core_rst_n fell");
    if (!core_rst_n && fill_ready)
      fail("fill_ready high just after core_rst_n fell");
  end

  initial begin
    wait (setup_done);
    forever begin
      @(posedge core_clk);
      core_cycle++;
      #0.05;
      if (release_pending) begin
        core_rst_n = 1'b1;
        release_pending = 0;
      end
      drive_requests();
      drive_tri_ready();
      sample_ns = $realtime + period_ns - 0.1;
      #(period_ns - 0.1);
      sample_ports();
      if (core_cycle > watchdog_cycles && !finishing)
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // verdict
  task automatic finish_run();
    finishing = 1;
    repeat (8)
      @(posedge core_clk);
    if (outstanding > 0 || request_queue.size() > 0)
      fail($sformatf("test ended with %0d requests unanswered and %0d not offered", outstanding, request_queue.size()));
    $display("note: %0d requests, %0d beats (%0d empty), %0d misses since the last core reset, %0d core resets (%0d moved off a port sample)",
             requests_done, beats_seen, none_beats_seen, seen_misses, resets_applied, falls_moved);
    $display("note: %0d ring cycles checked, %0d packets answered, %0d forwarded, %0d dropped in ring reset",
             ring_master.packets_checked, ring_master.answered_here, ring_master.forwarded, ring_master.dropped);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    wait (setup_done);
    wait (error_count > 0);
    if (!finishing) begin
      finishing = 1;
      repeat (16)
        @(posedge core_clk);
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  end

  // test helpers
  task automatic cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic issue(input int unsigned address, input logic [15:0] mask, output int serial);
    request_t request;
    serial = next_serial;
    next_serial++;
    request.address = address;
    request.mask = mask;
    request.issue_at = 0;
    request.serial = serial;
    request_queue.push_back(request);
  endtask

  task automatic issue_at(input int unsigned address, input logic [15:0] mask, input longint cycle, output int serial);
    request_t request;
    serial = next_serial;
    next_serial++;
    request.address = address;
    request.mask = mask;
    request.issue_at = cycle;
    request.serial = serial;
    request_queue.push_back(request);
  endtask

  task automatic wait_done(input int serial);
    while (!serial_latency.exists(serial))
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (request_queue.size() > 0 || outstanding > 0 || misses_outstanding > 0 || req_valid)
      @(posedge core_clk);
    cycles(2);
  endtask

  // counter shadows are at most 16 ring cycles old
  task automatic settle();
    wait_idle();
    ring_master.wait_cycles(24);
  endtask

  task automatic read_register(input logic [6:0] register, output logic [31:0] value);
    ring_master.read_register(register, value);
  endtask

  task automatic write_register(input logic [6:0] register, input logic [31:0] value);
    ring_master.write_register(register, value);
  endtask

  task automatic check_counters(input string where);
    logic [31:0] triangles;
    logic [31:0] misses;
    logic [31:0] decoded;
    logic [31:0] encoded;
    settle();
    read_register(REG_TRIANGLES_SENT, triangles);
    read_register(REG_L1_MISSES, misses);
    read_register(REG_DECODED_HITS, decoded);
    read_register(REG_ENCODED_HITS, encoded);
    if (triangles != 32'(seen_triangles))
      fail($sformatf("%s: TRIANGLES_SENT reads %0d, the port sent %0d", where, triangles, seen_triangles));
    if (misses != 32'(seen_misses))
      fail($sformatf("%s: L1_MISSES reads %0d, the miss port showed %0d", where, misses, seen_misses));
    if (longint'(decoded) + longint'(encoded) + longint'(misses) > longint'(seen_accepted))
      fail($sformatf("%s: DECODED_HITS %0d + ENCODED_HITS %0d + L1_MISSES %0d exceed the %0d accepted requests",
                     where, decoded, encoded, misses, seen_accepted));
    $display("note: %s: %0d accepted, decoded hits %0d, encoded hits %0d, misses %0d, triangles %0d",
             where, seen_accepted, decoded, encoded, misses, triangles);
  endtask

  task automatic read_counters(output logic [31:0] decoded, output logic [31:0] encoded, output logic [31:0] misses);
    read_register(REG_DECODED_HITS, decoded);
    read_register(REG_ENCODED_HITS, encoded);
    read_register(REG_L1_MISSES, misses);
  endtask

  task automatic expect_counter_steps(input string where, input logic [31:0] decoded_before, input logic [31:0] encoded_before,
                                      input logic [31:0] misses_before, input int decoded_step, input int encoded_step, input int miss_step);
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    settle();
    read_counters(decoded, encoded, misses);
    if (decoded - decoded_before != 32'(decoded_step) || encoded - encoded_before != 32'(encoded_step) || misses - misses_before != 32'(miss_step))
      fail($sformatf("%s: counters stepped by decoded %0d, encoded %0d, misses %0d; expected %0d, %0d, %0d", where,
                     decoded - decoded_before, encoded - encoded_before, misses - misses_before, decoded_step, encoded_step, miss_step));
  endtask

  // every request a hit of either kind; 32 slots leave at least some requests of 40 blocks to the encoded store
  task automatic count_hits_only(input string where, input logic [31:0] decoded_before, input logic [31:0] encoded_before,
                                 input logic [31:0] misses_before, input int requests, input int least_encoded);
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    settle();
    read_counters(decoded, encoded, misses);
    if (misses != misses_before || (decoded - decoded_before) + (encoded - encoded_before) != 32'(requests)
        || encoded - encoded_before < 32'(least_encoded))
      fail($sformatf("%s: counters stepped by decoded %0d, encoded %0d, misses %0d for %0d requests to blocks held in the encoded store",
                     where, decoded - decoded_before, encoded - encoded_before, misses - misses_before, requests));
  endtask

  task automatic set_l1(input int delay_min, input int delay_max, input int ready_percent, input int gap_percent);
    fill_delay_min = delay_min;
    fill_delay_max = delay_max;
    miss_ready_percent = ready_percent;
    beat_gap_percent = gap_percent;
  endtask

  function automatic int unsigned new_block(input int set, input logic [1023:0] block);
    int unsigned address;
    address = fresh_address(set);
    store_block(address, block);
    return address;
  endfunction

  // power-on: both resets from the start, the ring released first
  task automatic start();
    core_rst_n = 1'b1;
    #0.1 lower_core_reset();
    #30;
    ring_master.wait_cycles(1);
    release_pending = 1;
    wait (core_rst_n);
    ready_deadline = core_cycle + 6;
    cycles(8);
    counter_bounds_on = 1;
  endtask

  // a core reset that falls inside a core cycle and ends at a core drive point
  task automatic core_reset(input real length_ns);
    #(0.37 * period_ns);
    counter_bounds_on = 0;
    lower_core_reset();
    #(length_ns);
    release_pending = 1;
    wait (core_rst_n);
  endtask

  task automatic flush_and_wait(input string where);
    logic [31:0] status;
    int polls;
    write_register(REG_FLUSH, 32'h1);
    read_register(REG_FLUSH, status);
    polls = 0;
    while (status[0]) begin
      ring_master.wait_cycles(4);
      read_register(REG_FLUSH, status);
      polls++;
      if (polls > 1000) begin
        fail($sformatf("%s: FLUSH still reads 1 after %0d polls", where, polls));
        break;
      end
    end
  endtask

  task automatic poll_flush_done(input string where);
    logic [31:0] status;
    int polls;
    status = 32'h1;
    polls = 0;
    while (status[0]) begin
      read_register(REG_FLUSH, status);
      if (status[0])
        ring_master.wait_cycles(4);
      polls++;
      if (polls > 1000) begin
        fail($sformatf("%s: FLUSH still reads 1 after %0d polls", where, polls));
        break;
      end
    end
  endtask

  // a hit to a decoded block issued around the start of a decode window: a missing block's fill is
  // released at a fixed cycle and the hit is placed at each offset from its last beat
  task automatic decode_scan(input int unsigned hot, input int first_offset, input int last_offset, input int mask_kind,
                             input bit check_bound, inout int worst);
    int serial_miss;
    int serial_hit;
    int serial_second;
    int unsigned address;
    longint release_at;
    longint latency;
    logic [15:0] mask;
    int bound;
    bit behind;
    // the hit waits at most for a window and its lead of four cycles
    bound = 10 + (decode_cycles_read > 0 ? decode_cycles_read : 8);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      wait_idle();
      fill_hold_all = 1;
      address = new_block(random_range(0, 63), typical_block(16));
      issue(address, 16'hFFFF, serial_miss);
      while (misses_outstanding == 0)
        @(posedge core_clk);
      cycles(2);
      release_at = core_cycle + 8;
      fill_start_at = release_at;
      fill_hold_all = 0;
      case (mask_kind)
        0: mask = 16'hFFFF;
        1: mask = 16'h1 << random_range(0, 15);
        default: mask = 16'(random32()) | 16'h1;
      endcase
      issue_at(hot, mask, release_at + 3 + offset, serial_hit);
      if (mask_kind == 2)
        issue_at(hot, ~mask | 16'h8000, release_at + 4 + offset, serial_second);
      wait_done(serial_hit);
      wait_done(serial_miss);
      latency = serial_latency[serial_hit];
      if (serial_accept[serial_hit] != release_at + 3 + offset)
        $display("note: hit at offset %0d accepted %0d cycles late", offset, serial_accept[serial_hit] - (release_at + 3 + offset));
      // a hit that queues behind the missing block's own triangles no longer meets only the window
      behind = serial_first[serial_hit] > serial_first[serial_miss];
      if (check_bound && behind && offset <= 0)
        fail($sformatf("hit issued %0d cycles after a fill's last beat waited for the missing block's triangles", offset));
      if (check_bound && !behind) begin
        if (int'(latency) > worst)
          worst = int'(latency);
        if (latency > longint'(bound))
          fail($sformatf("hit issued %0d cycles after a fill's last beat took %0d cycles, above the bound of %0d for a hit that meets a decode window",
                         offset, latency, bound));
      end
      if (verbose && behind)
        $display("note: decode scan mask kind %0d offset %0d latency %0d behind the missing block", mask_kind, offset, latency);
      else if (verbose)
        $display("note: decode scan mask kind %0d offset %0d latency %0d", mask_kind, offset, latency);
      fill_start_at = 0;
    end
  endtask

  task automatic hit_probe(input int unsigned address, inout int worst);
    int serial;
    wait_idle();
    cycles(4);
    issue(address, selecting_mask(address, 50), serial);
    wait_done(serial);
    if (int'(serial_latency[serial]) > worst)
      worst = int'(serial_latency[serial]);
  endtask

  // workload: warm the store with misses, then hits only
  task automatic test_workload();
    int unsigned hot [24];
    int unsigned address;
    int serial;
    int requests;
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    logic [31:0] value;
    watchdog_cycles = 40000;
    ring_traffic_percent = 30;
    traffic_gap_percent = 0;
    tri_ready_percent = 100;
    gap_check_on = 1;
    set_l1(8, 40, 100, 0);

    for (int block = 0; block < 24; block++)
      hot[block] = new_block(2 * block + 1, typical_block(random_range(8, 16)));
    for (int block = 0; block < 24; block++)
      issue(hot[block], selecting_mask(hot[block], 60), serial);
    wait_idle();

    for (int probe = 0; probe < 8; probe++)
      hit_probe(hot[random_range(0, 23)], hit_latency_worst);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
    if (hit_latency_worst > 6)
      fail($sformatf("a hit to a decoded block with the pipeline empty took %0d cycles, above 6", hit_latency_worst));

    settle();
    read_counters(decoded, encoded, misses);
    requests = 300;
    phase_on = 1;
    for (int request = 0; request < requests; request++) begin
      address = hot[random_range(0, 23)];
      issue(address, selecting_mask(address, 75), serial);
    end
    wait_idle();
    phase_on = 0;
    $display("note: hit phase sent %0d triangles in cycles %0d to %0d", phase_triangles, phase_first, phase_last);
    $display("FIGURE hit_triangles_per_kcycle %0d", 1000 * phase_triangles / (phase_last - phase_first + 1));
    if (phase_triangles != phase_last - phase_first + 1)
      fail($sformatf("hits offered back to back sent %0d triangles in %0d cycles, not one a cycle", phase_triangles, phase_last - phase_first + 1));
    expect_counter_steps("hit phase", decoded, encoded, misses, requests, 0, 0);

    read_register(REG_DECODE_CYCLES, value);
    decode_cycles_read = int'(value);
    set_l1(0, 0, 100, 0);
    decode_scan(hot[0], -2, 18, 0, 1, decode_latency_worst);
    $display("FIGURE hit_latency_decode_cycles %0d", decode_latency_worst);
    read_register(REG_DECODE_CYCLES, value);
    $display("FIGURE decode_cycles %0d", value);
    check_counters("workload");
  endtask

  // random traffic with backpressure on every port
  task automatic test_random();
    int unsigned pool [$];
    int unsigned address;
    int set_choice [64];
    int sets;
    int pool_size;
    int serial;
    logic [31:0] value;
    watchdog_cycles = 60000;
    case (seed % 3)
      1: begin
        sets = 16;
        pool_size = 60;
        traffic_gap_percent = 20;
        tri_ready_percent = 70;
        set_l1(0, 80, 60, 30);
      end
      2: begin
        sets = 6;
        pool_size = 30;
        traffic_gap_percent = 5;
        tri_ready_percent = 40;
        set_l1(0, 200, 30, 50);
      end
      default: begin
        sets = 64;
        pool_size = 120;
        traffic_gap_percent = 50;
        tri_ready_percent = 95;
        set_l1(0, 20, 90, 10);
      end
    endcase
    ring_traffic_percent = 60;
    withdraw_percent = 5;
    // sets that differ in one bit each, so that set compares see near misses
    for (int entry = 0; entry < sets; entry++)
      if (sets == 64)
        set_choice[entry] = entry;
      else if (entry % 2 == 0)
        set_choice[entry] = random_range(0, 63);
      else
        set_choice[entry] = set_choice[entry - 1] ^ (1 << random_range(0, 5));
    for (int block = 0; block < pool_size; block++)
      pool.push_back(new_block(set_choice[random_range(0, sets - 1)], mixed_block()));

    for (int request = 0; request < 900; request++) begin
      address = chance(60) ? pool[random_range(0, 9)] : pool[random_range(0, pool_size - 1)];
      issue(address, random_mask(address), serial);
      while (request_queue.size() > 4)
        @(posedge core_clk);
    end
    wait_idle();
    read_register(REG_DECODE_CYCLES, value);
    check_counters("random");
  endtask

  function automatic int other_set(int set);
    int pick;
    pick = random_range(0, 62);
    return pick >= set ? pick + 1 : pick;
  endfunction

  // replacement order of both stores with one request at a time, least recently used first
  int unsigned decoded_order [$];
  int unsigned encoded_order [64][$];
  int          order_decoded_hits;
  int          order_encoded_hits;
  int          order_misses;

  // A request offered alone uses its block in the decoded store, and in its set of the
  // encoded store only when it is no decoded hit.
  task automatic ordered_request(input int unsigned address, input string where);
    int serial;
    int set;
    int misses_before;
    int found [$];
    bit expect_miss;
    bit missed;
    string held;

    set = int'(address[5:0]);
    held = "";
    foreach (encoded_order[set][entry])
      held = {held, $sformatf(" %h", encoded_order[set][entry])};

    expect_miss = 0;
    found = decoded_order.find_first_index(entry) with (entry == address);
    if (found.size() > 0) begin
      decoded_order.delete(found[0]);
      order_decoded_hits++;
    end else begin
      if (decoded_order.size() == 32)
        void'(decoded_order.pop_front());
      found = encoded_order[set].find_first_index(entry) with (entry == address);
      if (found.size() > 0) begin
        encoded_order[set].delete(found[0]);
        order_encoded_hits++;
      end else begin
        if (encoded_order[set].size() == 2)
          void'(encoded_order[set].pop_front());
        expect_miss = 1;
        order_misses++;
      end
      encoded_order[set].push_back(address);
    end
    decoded_order.push_back(address);

    misses_before = miss_count_by_address.exists(address) ? miss_count_by_address[address] : 0;
    issue(address, selecting_mask(address, 20), serial);
    wait_idle();
    missed = miss_count_by_address.exists(address) && miss_count_by_address[address] != misses_before;
    if (missed && !expect_miss)
      fail($sformatf("%s: block %h of set %0d missed, though the encoded set held%s, least recently used first",
                     where, address, set, held));
    if (!missed && expect_miss)
      fail($sformatf("%s: block %h of set %0d did not miss, though the encoded set held%s, least recently used first",
                     where, address, set, held == "" ? " nothing" : held));
  endtask

  task automatic order_start();
    order_decoded_hits = 0;
    order_encoded_hits = 0;
    order_misses = 0;
  endtask

  task automatic order_check(input string where, inout logic [31:0] decoded, inout logic [31:0] encoded, inout logic [31:0] misses);
    logic [31:0] decoded_now;
    logic [31:0] encoded_now;
    logic [31:0] misses_now;
    settle();
    read_counters(decoded_now, encoded_now, misses_now);
    if (decoded_now - decoded != 32'(order_decoded_hits) || encoded_now - encoded != 32'(order_encoded_hits)
        || misses_now - misses != 32'(order_misses))
      fail($sformatf("%s: counters stepped by decoded %0d, encoded %0d, misses %0d; expected %0d, %0d, %0d", where,
                     decoded_now - decoded, encoded_now - encoded, misses_now - misses,
                     order_decoded_hits, order_encoded_hits, order_misses));
    decoded = decoded_now;
    encoded = encoded_now;
    misses = misses_now;
  endtask

  // every set in turn, and with kept_on the block that the request before must have left in the set
  task automatic order_phase(input string where, input int unsigned blocks [64], input int unsigned kept [64], input bit kept_on,
                             inout logic [31:0] decoded, inout logic [31:0] encoded, inout logic [31:0] misses);
    order_start();
    for (int set = 0; set < 64; set++) begin
      ordered_request(blocks[set], where);
      if (kept_on)
        ordered_request(kept[set], where);
    end
    order_check(where, decoded, encoded, misses);
  endtask

  // Each phase walks all 64 sets, so the decoded store holds no block that a later phase
  // asks for and every request reaches the encoded store. Each miss into a full set is
  // followed at once by a request to the block that it must keep, so every set holds the
  // same order whenever a way is chosen, and an order bit taken from another set shows.
  task automatic test_lru();
    int unsigned first [64];
    int unsigned second [64];
    int unsigned third [64];
    int unsigned fourth [64];
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    longint started;
    watchdog_cycles = core_cycle + 40000;
    ring_traffic_percent = 20;
    traffic_gap_percent = 0;
    tri_ready_percent = 100;
    stall_left = 0;
    set_l1(0, 0, 100, 0);
    started = core_cycle;

    decoded_order.delete();
    for (int set = 0; set < 64; set++) begin
      encoded_order[set].delete();
      first[set] = new_block(set, typical_block(random_range(1, 16)));
      second[set] = new_block(set, typical_block(random_range(1, 16)));
      third[set] = new_block(set, typical_block(random_range(1, 16)));
      fourth[set] = new_block(set, typical_block(random_range(1, 16)));
    end
    settle();
    read_counters(decoded, encoded, misses);

    // the first block used again keeps it against the third and then the second
    order_phase("first block", first, first, 0, decoded, encoded, misses);
    order_phase("second block", second, first, 0, decoded, encoded, misses);
    order_phase("first block used again", first, first, 0, decoded, encoded, misses);
    order_phase("third block, then the first", third, first, 1, decoded, encoded, misses);
    order_phase("second block again, then the first", second, first, 1, decoded, encoded, misses);

    // the second block used again keeps it against the fourth and then the first
    order_phase("second block used again", second, second, 0, decoded, encoded, misses);
    order_phase("fourth block, then the second", fourth, second, 1, decoded, encoded, misses);
    order_phase("first block again, then the second", first, second, 1, decoded, encoded, misses);

    // 32 blocks decoded, the oldest used again, so the 33rd replaces the second oldest
    order_start();
    for (int set = 0; set < 32; set++)
      ordered_request(first[set], "decoded store order");
    ordered_request(first[0], "decoded store order");
    ordered_request(first[32], "decoded store order");
    ordered_request(first[0], "decoded store order");
    ordered_request(first[1], "decoded store order");
    order_check("decoded store order", decoded, encoded, misses);
    $display("note: replacement order over 64 sets in %0d cycles", core_cycle - started);
  endtask

  // one block from many requests, three blocks in one set with the decoder busy, slot reuse
  task automatic test_collide();
    int unsigned target;
    int unsigned group [4];
    int unsigned older [$];
    int unsigned newer [$];
    int unsigned lru [40];
    int unsigned pair_old [16];
    int unsigned address;
    int unsigned keep;
    int serial;
    int serial_target;
    int serial_set [3];
    int set;
    int first_set;
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    logic [31:0] value;
    watchdog_cycles = core_cycle + 60000;
    ring_traffic_percent = 40;
    traffic_gap_percent = 0;
    tri_ready_percent = 90;

    set_l1(60, 120, 100, 0);
    for (int round = 0; round < 3; round++) begin
      target = new_block(random_range(0, 63), typical_block(random_range(1, 16)));
      for (int request = 0; request < 12; request++)
        issue(target, random_mask(target), serial);
      wait_idle();
      if (miss_count_by_address[target] != 1)
        fail($sformatf("block %h requested 12 times at once was fetched %0d times", target, miss_count_by_address[target]));
    end
    for (int block = 0; block < 4; block++)
      group[block] = new_block(8 * block + 2, typical_block(16));
    for (int request = 0; request < 24; request++) begin
      address = group[random_range(0, 3)];
      issue(address, random_mask(address), serial);
    end
    wait_idle();
    for (int block = 0; block < 4; block++)
      if (miss_count_by_address[group[block]] != 1)
        fail($sformatf("block %h requested among others was fetched %0d times", group[block], miss_count_by_address[group[block]]));

    // the victim way must not be one that a queued decode still reads
    for (int round = 0; round < 6; round++) begin
      set_l1(0, 10 * round, 100, 0);
      set = (5 + 11 * round) % 64;
      target = new_block(set, typical_block(16));
      issue(target, 16'hFFFF, serial);
      wait_idle();
      newer.delete();
      for (int block = 0; block < 32; block++)
        newer.push_back(new_block(other_set(set), typical_block(random_range(1, 16))));
      foreach (newer[block])
        issue(newer[block], random_mask(newer[block]), serial);
      wait_idle();
      for (int block = 0; block < round && block < older.size(); block++)
        issue(older[block], 16'hFFFF, serial);
      issue(target, 16'hFFFF, serial_target);
      for (int block = 0; block < 3; block++) begin
        address = new_block(set, typical_block(16));
        issue(address, 16'hFFFF, serial_set[block]);
      end
      issue(target, 16'(random32()) | 16'h1, serial);
      wait_idle();
      if (verbose)
        $display("note: set %0d round %0d: block accepted %0d, first beat %0d; same-set blocks accepted %0d %0d %0d, first beats %0d %0d %0d",
                 set, round, serial_accept[serial_target], serial_first[serial_target], serial_accept[serial_set[0]],
                 serial_accept[serial_set[1]], serial_accept[serial_set[2]], serial_first[serial_set[0]], serial_first[serial_set[1]],
                 serial_first[serial_set[2]]);
      older = newer;
    end

    // 40 blocks in 40 sets: all miss once, then stay in the encoded store
    set_l1(4, 20, 100, 0);
    tri_ready_percent = 100;
    stall_left = 0;
    first_set = random_range(0, 63);
    for (int block = 0; block < 40; block++)
      lru[block] = new_block((first_set + block) % 64, typical_block(random_range(1, 16)));
    settle();
    read_counters(decoded, encoded, misses);
    for (int block = 0; block < 40; block++) begin
      issue(lru[block], random_mask(lru[block]), serial);
      wait_done(serial);
    end
    expect_counter_steps("first pass over 40 blocks", decoded, encoded, misses, 0, 0, 40);
    for (int pass = 0; pass < 2; pass++) begin
      read_counters(decoded, encoded, misses);
      for (int block = 8 * pass; block < 40; block++) begin
        issue(lru[block], random_mask(lru[block]), serial);
        wait_done(serial);
        if (verbose)
          $display("note: pass %0d block %0d latency %0d", pass + 2, block, serial_latency[serial]);
        if (pass == 0 && block < 8 && int'(serial_latency[serial]) > encoded_latency_worst)
          encoded_latency_worst = int'(serial_latency[serial]);
      end
      count_hits_only($sformatf("pass %0d over blocks %0d to 39", pass + 2, 8 * pass), decoded, encoded, misses, 40 - 8 * pass, pass == 0 ? 8 : 0);
    end
    tri_ready_percent = 90;

    // the second pass found some blocks only in the encoded store, each with the pipeline empty
    read_register(REG_DECODE_CYCLES, value);
    $display("FIGURE encoded_hit_latency_cycles %0d", encoded_latency_worst);
    if (encoded_latency_worst <= 6)
      fail("no request of the second pass over 40 blocks waited for a decode");
    else if (encoded_latency_worst > 20 + int'(value))
      fail($sformatf("a request to a block held only in the encoded store took %0d cycles with the pipeline empty, above 20 plus the decode window of %0d",
                     encoded_latency_worst, value));

    // a block kept in the encoded store while a new block fills the other way of its set
    set_l1(0, 30, 100, 0);
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < 16; entry++)
        pair_old[entry] = new_block(4 * entry + 1 + 2 * round, typical_block(random_range(1, 16)));
      foreach (pair_old[entry])
        issue(pair_old[entry], random_mask(pair_old[entry]), serial);
      wait_idle();
      for (int block = 0; block < 34; block++) begin
        address = new_block(4 * random_range(0, 15) + 3 - 2 * round, typical_block(random_range(1, 16)));
        issue(address, random_mask(address), serial);
      end
      wait_idle();
      foreach (pair_old[entry]) begin
        address = new_block(4 * entry + 1 + 2 * round, typical_block(random_range(1, 16)));
        issue(address, random_mask(address), serial);
        issue(pair_old[entry], random_mask(pair_old[entry]), serial);
      end
      wait_idle();
      foreach (pair_old[entry])
        issue(pair_old[entry], random_mask(pair_old[entry]), serial);
      wait_idle();
    end

    // slots reused while requests wait on them
    set_l1(0, 40, 80, 20);
    tri_ready_percent = 60;
    keep = lru[0];
    for (int request = 0; request < 400; request++) begin
      address = chance(20) ? keep : lru[random_range(0, 39)];
      if (chance(10))
        address = new_block(random_range(0, 63), mixed_block());
      issue(address, random_mask(address), serial);
      while (request_queue.size() > 6)
        @(posedge core_clk);
    end
    wait_idle();
    check_counters("collide");
  endtask

  // hits placed in every cycle around the start of a decode window
  task automatic test_decode_edge();
    int unsigned hot;
    int unsigned address;
    int serial;
    int unused;
    logic [31:0] value;
    watchdog_cycles = 60000;
    ring_traffic_percent = 30;
    traffic_gap_percent = 0;
    tri_ready_percent = 100;
    gap_check_on = 1;
    set_l1(0, 0, 100, 0);

    hot = new_block(3, typical_block(16));
    issue(hot, 16'hFFFF, serial);
    wait_idle();
    settle();
    read_register(REG_DECODE_CYCLES, value);
    decode_cycles_read = int'(value);
    if (value != 8 && value != 16)
      fail($sformatf("DECODE_CYCLES reads %0d after one decode; a window is 8 cycles with two or three lanes, 16 with one", value));

    decode_scan(hot, -6, 24, 0, 1, decode_latency_worst);
    decode_scan(hot, -6, 24, 1, 1, decode_latency_worst);
    unused = 0;
    decode_scan(hot, -6, 24, 2, 0, unused);
    tri_ready_percent = 50;
    decode_scan(hot, -6, 24, 0, 0, unused);
    tri_ready_percent = 100;
    $display("FIGURE hit_latency_decode_cycles %0d", decode_latency_worst);
    $display("FIGURE decode_cycles %0d", decode_cycles_read);

    // a run of decodes must not starve hits, which meet at most one window each
    set_l1(0, 4, 100, 0);
    wait_idle();
    for (int block = 0; block < 48; block++) begin
      address = new_block(random_range(0, 63), typical_block(16));
      issue(address, 16'hFFFF, serial);
      if (block % 2 == 1)
        issue(hot, block % 4 == 1 ? 16'hFFFF : 16'(random32()) | 16'h1, serial);
    end
    wait_idle();
    check_counters("decode_edge");
  endtask

  // DECODE_CYCLES held by counter_enable (interface, Ring node, Registers): a decode window
  // counts only when the enable is 1 at its end, so after a core reset with the enable
  // cleared a decode leaves the register at 0, and the first decode after the enable is set
  // again brings it to the window's length
  task automatic test_decode_hold();
    int unsigned first;
    int unsigned second;
    int serial;
    logic [31:0] value;
    watchdog_cycles = 60000;
    ring_traffic_percent = 0;
    traffic_gap_percent = 0;
    tri_ready_percent = 100;
    set_l1(0, 4, 100, 0);

    core_reset(12.0);
    cycles(8);
    read_register(REG_DECODE_CYCLES, value);
    if (value != 0)
      fail($sformatf("DECODE_CYCLES reads %0d after a core reset", value));
    // counter_enable 0, block_enable 1, in effect after the interface's bound
    write_register(REG_CONTROL, 32'h1);
    ring_master.wait_cycles(3);
    cycles(8);
    first = new_block(5, typical_block(16));
    issue(first, 16'hFFFF, serial);
    wait_done(serial);
    settle();
    read_register(REG_DECODE_CYCLES, value);
    if (value != 0)
      fail($sformatf("DECODE_CYCLES moved from 0 to %0d on a decode with counter_enable low", value));

    write_register(REG_CONTROL, 32'h3);
    ring_master.wait_cycles(3);
    cycles(8);
    settle();
    read_register(REG_DECODE_CYCLES, value);
    if (value != 0)
      fail($sformatf("DECODE_CYCLES moved from 0 to %0d when counter_enable was set, with no decode since", value));
    second = new_block(9, typical_block(16));
    issue(second, 16'hFFFF, serial);
    wait_done(serial);
    settle();
    read_register(REG_DECODE_CYCLES, value);
    if (value != 8 && value != 16)
      fail($sformatf("DECODE_CYCLES reads %0d after a decode with counter_enable high; a window is 8 cycles with two or three lanes, 16 with one", value));
    $display("FIGURE decode_hold_cycles %0d", value);
    check_counters("decode_hold");
  endtask

  task automatic write_flush_checked(input string where);
    int write_ticket;
    int read_ticket;
    logic [31:0] status;
    ring_master.send({OP_WRITE, ring_node_id, REG_FLUSH, 32'h1}, write_ticket);
    ring_master.send({OP_READ, ring_node_id, REG_FLUSH, random32()}, read_ticket);
    ring_master.wait_answer(write_ticket, status);
    ring_master.wait_answer(read_ticket, status);
    if (!status[0])
      fail($sformatf("%s: FLUSH read 0 in the ring cycle after the flush was written", where));
  endtask

  // flush in traffic, then every request misses
  task automatic test_flush();
    int unsigned quiet_pool [$];
    int unsigned partners [$];
    int unsigned busy_pool [$];
    int first_set;
    int unsigned held;
    int unsigned address;
    int serial;
    longint flush_cycle;
    logic [31:0] status;
    watchdog_cycles = 80000;
    ring_traffic_percent = 40;
    traffic_gap_percent = 10;
    tri_ready_percent = 80;
    set_l1(10, 80, 80, 20);

    // quiet blocks in even sets, each with a partner in its set; busy blocks in odd sets
    first_set = random_range(0, 31);
    for (int block = 0; block < 10; block++) begin
      quiet_pool.push_back(new_block(2 * ((first_set + 3 * block) % 32), typical_block(random_range(1, 16))));
      partners.push_back(new_block(2 * ((first_set + 3 * block) % 32), typical_block(random_range(1, 16))));
    end
    for (int block = 0; block < 20; block++)
      busy_pool.push_back(new_block(2 * random_range(0, 31) + 1, mixed_block()));
    foreach (quiet_pool[block]) begin
      issue(quiet_pool[block], random_mask(quiet_pool[block]), serial);
      issue(partners[block], random_mask(partners[block]), serial);
    end
    foreach (busy_pool[block])
      issue(busy_pool[block], random_mask(busy_pool[block]), serial);
    wait_idle();

    for (int round = 0; round < 3; round++) begin
      for (int block = 0; block < 4; block++)
        busy_pool.push_back(new_block(2 * random_range(0, 31) + 1, mixed_block()));
      for (int request = 0; request < 16; request++) begin
        address = busy_pool[random_range(0, busy_pool.size() - 1)];
        issue(address, random_mask(address), serial);
      end
      held = 0;
      if (round == 1) begin
        held = new_block(random_range(0, 63), typical_block(16));
        fill_hold_address[held] = 1;
        issue(held, 16'hFFFF, serial);
        while (!miss_pending_address.exists(held))
          @(posedge core_clk);
      end
      cycles(random_range(0, 40));
      flush_cycle = core_cycle;
      write_flush_checked($sformatf("flush round %0d", round));
      if (round == 2)
        write_flush_checked("second flush write");
      for (int request = 0; request < 8; request++) begin
        address = busy_pool[random_range(0, busy_pool.size() - 1)];
        issue(address, random_mask(address), serial);
      end
      if (held != 0) begin
        // intake stays closed while a fill is outstanding
        ring_master.wait_cycles(3);
        cycles(10);
        expect_no_accept = 1;
        cycles(300);
        read_register(REG_FLUSH, status);
        if (!status[0])
          fail("FLUSH completed while a fill was held by l1");
        expect_no_accept = 0;
        fill_hold_address.delete(held);
      end
      poll_flush_done($sformatf("flush round %0d", round));
      wait_idle();

      // a partner's fill must not bring back the stale block beside it
      foreach (quiet_pool[block])
        store_block(quiet_pool[block], typical_block(random_range(1, 16)));
      foreach (partners[block])
        issue(partners[block], random_mask(partners[block]), serial);
      wait_idle();
      foreach (quiet_pool[block])
        issue(quiet_pool[block], random_mask(quiet_pool[block]), serial);
      foreach (busy_pool[block])
        issue(busy_pool[block], random_mask(busy_pool[block]), serial);
      wait_idle();
      foreach (quiet_pool[block])
        if (!last_miss_cycle.exists(quiet_pool[block]) || last_miss_cycle[quiet_pool[block]] < flush_cycle)
          fail($sformatf("block %h was served after flush round %0d without a miss", quiet_pool[block], round));
      foreach (busy_pool[block])
        if (!last_miss_cycle.exists(busy_pool[block]) || last_miss_cycle[busy_pool[block]] < flush_cycle)
          fail($sformatf("block %h was served after flush round %0d without a miss", busy_pool[block], round));
    end
    check_counters("flush");
  endtask

  // reads counters in consecutive ring cycles, each of which must read 0
  task automatic read_zero_counters(input int count, input string where);
    int tickets [5];
    logic [31:0] value;
    logic [6:0] registers [5];
    registers[0] = REG_TRIANGLES_SENT;
    registers[1] = REG_L1_MISSES;
    registers[2] = REG_DECODED_HITS;
    registers[3] = REG_ENCODED_HITS;
    registers[4] = REG_DECODE_CYCLES;
    for (int entry = 0; entry < count; entry++)
      ring_master.send({OP_READ, ring_node_id, registers[entry], random32()}, tickets[entry]);
    for (int entry = 0; entry < count; entry++) begin
      ring_master.wait_answer(tickets[entry], value);
      if (value != 0)
        fail($sformatf("%s: ring register %h reads %0d", where, registers[entry], value));
    end
  endtask

  // core_rst_n falls now; counter reads answered from the third ring edge on return 0
  task automatic fall_and_read(input int count, input string where);
    counter_bounds_on = 0;
    lower_core_reset();
    request_queue.delete();
    repeat (2)
      @(posedge ring_clk);
    read_zero_counters(count, where);
  endtask

  task automatic traffic(input int unsigned pool [$], input int requests);
    int unsigned address;
    int serial;
    for (int request = 0; request < requests; request++) begin
      address = pool[random_range(0, pool.size() - 1)];
      if (chance(15))
        address = new_block(random_range(0, 63), mixed_block());
      issue(address, random_mask(address), serial);
    end
  endtask

  // a block loaded after a core reset and before the flush that follows it must miss again after
  // the flush; kind 0 writes the flush in reset, 1 just after it, 2 resets the core during a flush
  task automatic flush_around_reset(input int kind, input int unsigned pool [$], input string where);
    int unsigned block;
    int unsigned held;
    int serial;
    longint reset_cycle;
    longint first_miss;
    bit ordered;
    logic [31:0] status;
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;

    block = new_block(random_range(0, 63), typical_block(16));
    traffic(pool, 10);
    cycles(random_range(10, 30));

    // a fill held by l1 keeps the flush under way when the core reset falls
    if (kind == 2) begin
      held = new_block(random_range(0, 63), typical_block(16));
      fill_hold_address[held] = 1;
      issue(held, 16'hFFFF, serial);
      while (!miss_pending_address.exists(held))
        @(posedge core_clk);
      write_flush_checked(where);
      cycles(random_range(0, 20));
    end

    #(real'(random_range(10, 80)) * period_ns / 100.0);
    reset_cycle = core_cycle;
    counter_bounds_on = 0;
    lower_core_reset();
    request_queue.delete();
    if (kind == 2)
      fill_hold_address.delete(held);
    if (kind != 1)
      fill_hold_address[block] = 1;
    issue(block, 16'hFFFF, serial);
    @(posedge ring_clk);
    if (kind == 0)
      write_flush_checked(where);
    ring_master.wait_cycles(2);
    read_register(REG_FLUSH, status);
    if (status[0] != (kind != 1))
      fail($sformatf("%s: FLUSH reads %0d in core reset", where, status[0]));
    release_pending = 1;
    wait (core_rst_n);
    ready_deadline = core_cycle + 6;

    // the flush waits for the held fill, so FLUSH at 1 well after the miss shows that the block got in first
    if (kind == 1) begin
      while (!serial_accept.exists(serial))
        @(posedge core_clk);
      write_register(REG_FLUSH, 32'h1);
      ordered = 1;
    end else begin
      while (!miss_pending_address.exists(block))
        @(posedge core_clk);
      ring_master.wait_cycles(16);
      read_register(REG_FLUSH, status);
      ordered = status[0];
      fill_hold_address.delete(block);
      if (!ordered)
        $display("note: %s: the flush completed before block %h was accepted, so its drop is not checked", where, block);
    end
    poll_flush_done(where);
    wait_done(serial);
    if (!last_miss_cycle.exists(block) || last_miss_cycle[block] <= reset_cycle)
      fail($sformatf("%s: block %h, new after a core reset, was served without a miss", where, block));

    // the flush drops the block, so the next request misses and counts in neither hit counter
    settle();
    read_counters(decoded, encoded, misses);
    first_miss = last_miss_cycle[block];
    issue(block, 16'hFFFF, serial);
    wait_done(serial);
    if (ordered && last_miss_cycle[block] == first_miss)
      fail($sformatf("%s: block %h, accepted before the flush completed, was served after it without a new miss", where, block));
    if (ordered)
      expect_counter_steps(where, decoded, encoded, misses, 0, 0, 1);
    counter_bounds_on = 1;
  endtask

  // each core reset alone, in traffic, with the accesses around it
  task automatic test_core_reset();
    int unsigned pool [$];
    int unsigned held;
    int serial;
    longint reset_cycle;
    watchdog_cycles = 80000;
    ring_traffic_percent = 50;
    traffic_gap_percent = 10;
    tri_ready_percent = 80;
    set_l1(10, 60, 90, 10);
    for (int block = 0; block < 30; block++)
      pool.push_back(new_block(random_range(0, 63), mixed_block()));
    traffic(pool, 40);
    wait_idle();

    // a miss outstanding over the reset, and a request to its block in the first cycle after
    for (int round = 0; round < 3; round++) begin
      traffic(pool, 12);
      held = new_block(random_range(0, 63), typical_block(16));
      fill_hold_address[held] = 1;
      issue(held, 16'hFFFF, serial);
      while (!miss_pending_address.exists(held))
        @(posedge core_clk);
      cycles(random_range(0, 20));
      #(real'(random_range(10, 80)) * period_ns / 100.0);
      reset_cycle = core_cycle;
      fall_and_read(1, "third ring edge of a core reset");
      fill_hold_address.delete(held);
      issue(held, 16'hFFFF, serial);
      release_pending = 1;
      wait (core_rst_n);
      ready_deadline = core_cycle + 6;
      @(posedge ring_clk);
      read_zero_counters(1, "first ring cycle after a core reset");
      wait_done(serial);
      if (last_miss_cycle[held] <= reset_cycle)
        fail($sformatf("block %h, whose miss a core reset dropped, was served without a new miss", held));
      traffic(pool, 12);
      wait_idle();
      check_counters($sformatf("after core reset %0d", round));
      counter_bounds_on = 1;
    end

    // a long reset with no traffic after it
    traffic(pool, 12);
    cycles(random_range(5, 30));
    fall_and_read(5, "in a long core reset");
    ring_master.wait_cycles(4);
    release_pending = 1;
    wait (core_rst_n);
    ready_deadline = core_cycle + 6;
    @(posedge ring_clk);
    read_zero_counters(5, "after a core reset with no traffic");
    ring_master.wait_cycles(40);
    read_zero_counters(5, "forty ring cycles after a core reset with no traffic");
    counter_bounds_on = 1;

    // resets of the minimum length at every phase of the counter snapshot
    for (int round = 0; round < 10; round++) begin
      traffic(pool, 8);
      wait_idle();
      traffic(pool, 6);
      @(posedge ring_clk);
      ring_master.wait_cycles(random_range(0, 16));
      #(real'(random_range(0, 49)) / 10.0);
      counter_bounds_on = 0;
      lower_core_reset();
      request_queue.delete();
      traffic(pool, 4);
      #12.0;
      release_pending = 1;
      wait (core_rst_n);
      ready_deadline = core_cycle + 6;
      @(posedge ring_clk);
      read_zero_counters(1, "first ring cycle after a short core reset");
      traffic(pool, 10);
      wait_idle();
      check_counters($sformatf("after short core reset %0d", round));
      counter_bounds_on = 1;
    end

    // a flush written around a core reset is carried out after it
    flush_around_reset(1, pool, "flush written just after core reset");
    flush_around_reset(0, pool, "flush written in core reset");
    flush_around_reset(2, pool, "core reset during a flush");

    // a flush written in core reset, just after it, and just before it
    traffic(pool, 10);
    cycles(20);
    counter_bounds_on = 0;
    lower_core_reset();
    request_queue.delete();
    @(posedge ring_clk);
    write_flush_checked("flush written in core reset");
    ring_master.wait_cycles(2);
    issue(pool[0], 16'hFFFF, serial);
    release_pending = 1;
    wait (core_rst_n);
    poll_flush_done("flush written in core reset");
    wait_done(serial);

    traffic(pool, 10);
    cycles(20);
    core_reset(12.0);
    @(posedge ring_clk);
    write_flush_checked("flush written after core reset");
    poll_flush_done("flush written after core reset");
    traffic(pool, 10);
    wait_idle();

    traffic(pool, 10);
    cycles(20);
    write_flush_checked("flush written before core reset");
    request_queue.delete();
    core_reset(15.0);
    poll_flush_done("flush written before core reset");
    traffic(pool, 10);
    wait_idle();
    check_counters("core_reset");
  endtask

  // ring reset alone while the core runs
  task automatic test_ring_reset();
    int unsigned pool [$];
    int unsigned address;
    int serial;
    int ticket;
    int kind;
    logic [31:0] value;
    bit stop;
    watchdog_cycles = 60000;
    ring_traffic_percent = 80;
    traffic_gap_percent = 20;
    tri_ready_percent = 80;
    set_l1(0, 60, 80, 20);
    for (int block = 0; block < 40; block++)
      pool.push_back(new_block(random_range(0, 63), mixed_block()));
    stop = 0;
    fork
      while (!stop) begin
        address = pool[random_range(0, pool.size() - 1)];
        issue(address, random_mask(address), serial);
        while (request_queue.size() > 3 && !stop)
          @(posedge core_clk);
      end
      begin
        for (int round = 0; round < 10; round++) begin
          ring_master.wait_cycles(random_range(10, 40));
          if (round % 3 == 1) begin
            write_register(REG_CONTROL, 32'h2);
            ring_master.wait_cycles(3);
            cycles(10);
            expect_no_accept = 1;
            ring_master.wait_cycles(20);
            expect_no_accept = 0;
          end
          kind = round % 4;
          ring_master.pulse_reset(random_range(1, 6));
          case (kind)
            0: ring_master.send({OP_READ, ring_node_id, REG_CONTROL, random32()}, ticket);
            1: ring_master.send({OP_WRITE, ring_node_id, REG_CONTROL, 32'h3}, ticket);
            2: ring_master.send({OP_READ, ring_node_id, REG_TRIANGLES_SENT, random32()}, ticket);
            default: ring_master.send({OP_WRITE, ring_node_id, 7'h55, random32()}, ticket);
          endcase
          ring_master.wait_answer(ticket, value);
          read_register(REG_CONTROL, value);
        end
        stop = 1;
      end
    join
    wait_idle();
    check_counters("ring_reset");
  endtask

  // every register, forwarding, enables
  task automatic test_ring();
    int unsigned pool [$];
    int unsigned address;
    int serial;
    int tickets [16];
    logic [31:0] value;
    logic [31:0] earlier [5];
    logic [31:0] later [5];
    logic [6:0] counters [5];
    watchdog_cycles = 60000;
    ring_traffic_percent = 95;
    traffic_gap_percent = 10;
    tri_ready_percent = 90;
    set_l1(4, 30, 90, 10);
    counters[0] = REG_DECODED_HITS;
    counters[1] = REG_ENCODED_HITS;
    counters[2] = REG_L1_MISSES;
    counters[3] = REG_TRIANGLES_SENT;
    counters[4] = REG_DECODE_CYCLES;
    for (int block = 0; block < 16; block++)
      pool.push_back(new_block(random_range(0, 63), mixed_block()));
    traffic(pool, 30);
    settle();

    for (int number = 0; number < 128; number++)
      read_register(7'(number), value);
    for (int entry = 0; entry < 5; entry++)
      read_register(counters[entry], earlier[entry]);
    for (int number = 2; number < 128; number++)
      if (number < 9 || chance(25))
        write_register(7'(number), random32());
    for (int entry = 0; entry < 5; entry++) begin
      read_register(counters[entry], later[entry]);
      if (later[entry] != earlier[entry])
        fail($sformatf("read-only number %h changed from %0d to %0d on a write", counters[entry], earlier[entry], later[entry]));
    end
    write_register(REG_FLUSH, 32'hFFFF_FFFE);
    read_register(REG_FLUSH, value);
    write_register(REG_CONTROL, 32'hFFFF_FFFC);
    read_register(REG_CONTROL, value);
    write_register(REG_CONTROL, 32'hA5A5_A5A7);
    read_register(REG_CONTROL, value);
    for (int entry = 0; entry < 16; entry++)
      ring_master.send({OP_READ, ring_node_id, 7'(entry % 9), random32()}, tickets[entry]);
    for (int entry = 0; entry < 16; entry++)
      ring_master.wait_answer(tickets[entry], value);

    // block enable
    traffic(pool, 20);
    cycles(30);
    write_register(REG_CONTROL, 32'h2);
    ring_master.wait_cycles(3);
    cycles(8);
    expect_no_accept = 1;
    traffic(pool, 10);
    while (outstanding > 0 || misses_outstanding > 0)
      @(posedge core_clk);
    cycles(200);
    if (request_queue.size() == 0)
      fail("bench error: no request waited while the block was disabled");
    expect_no_accept = 0;
    write_register(REG_CONTROL, 32'h3);
    wait_idle();

    // counter enable
    settle();
    for (int entry = 0; entry < 4; entry++)
      read_register(counters[entry], earlier[entry]);
    write_register(REG_CONTROL, 32'h1);
    ring_master.wait_cycles(3);
    cycles(8);
    traffic(pool, 20);
    settle();
    for (int entry = 0; entry < 4; entry++) begin
      read_register(counters[entry], later[entry]);
      if (later[entry] != earlier[entry])
        fail($sformatf("counter %h moved from %0d to %0d with counter_enable low", counters[entry], earlier[entry], later[entry]));
    end
    write_register(REG_CONTROL, 32'h3);
    ring_master.wait_cycles(3);
    cycles(8);
    traffic(pool, 20);
    wait_idle();

    // a flush from the ring
    write_flush_checked("ring flush");
    poll_flush_done("ring flush");

    // the ring full of packets for every node
    ring_traffic_percent = 100;
    ring_master.wait_cycles(300);
    ring_traffic_percent = 0;
    ring_master.wait_cycles(20);
    ring_traffic_percent = 95;
    check_counters("ring");
  endtask

  // bounded waits
  task automatic wait_misses(input int count, input int limit, output bit reached);
    int waited;
    waited = 0;
    while (misses_outstanding != count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    reached = misses_outstanding == count;
  endtask

  task automatic wait_accepted(input int serial, input int limit, output bit reached);
    int waited;
    waited = 0;
    while (!serial_accept.exists(serial) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    reached = serial_accept.exists(serial);
  endtask

  function automatic int accepted_count(input int first_serial, input int count);
    int accepted;
    accepted = 0;
    for (int serial = first_serial; serial < first_serial + count; serial++)
      if (serial_accept.exists(serial))
        accepted++;
    return accepted;
  endfunction

  // the store in all 64 sets, the miss registers and the pending buffer at their limits
  task automatic test_edges();
    int unsigned pair [128];
    int unsigned order [128];
    int unsigned address;
    int unsigned held [12];
    int unsigned released;
    int unsigned swap;
    int serial;
    int first_serial;
    int serials [12];
    int pick;
    bit reached;
    longint cleared_cycle;
    logic [31:0] decoded;
    logic [31:0] encoded;
    logic [31:0] misses;
    watchdog_cycles = 60000;
    ring_traffic_percent = 30;
    traffic_gap_percent = 0;
    withdraw_percent = 0;
    tri_ready_percent = 100;
    gap_check_on = 1;
    set_l1(0, 12, 100, 0);

    // since the reset 32 blocks at most and two in a set at most, so every block stays decoded
    settle();
    read_counters(decoded, encoded, misses);
    for (int block = 0; block < 32; block++) begin
      order[block] = new_block(block / 2 + 7, typical_block(random_range(1, 16)));
      issue(order[block], random_mask(order[block]), serial);
      wait_done(serial);
    end
    expect_counter_steps("first request to each of 32 blocks", decoded, encoded, misses, 0, 0, 32);
    for (int pass = 0; pass < 2; pass++) begin
      read_counters(decoded, encoded, misses);
      for (int block = 0; block < 32; block++) begin
        address = order[(block * 13 + 5 * pass) % 32];
        issue(address, random_mask(address), serial);
      end
      wait_idle();
      expect_counter_steps($sformatf("pass %0d over 32 decoded blocks", pass + 2), decoded, encoded, misses, 32, 0, 0);
    end

    // two blocks in every set, each fetched once however often it is asked for
    for (int set = 0; set < 64; set++) begin
      pair[2 * set] = new_block(set, typical_block(random_range(1, 16)));
      pair[2 * set + 1] = new_block(set, typical_block(random_range(1, 16)));
    end
    settle();
    read_counters(decoded, encoded, misses);

    // a fill in set s+32 completes while the fill of set s is outstanding
    set_l1(0, 0, 100, 0);
    for (int set = 0; set < 32; set++) begin
      fill_hold_address[pair[2 * set]] = 1;
      issue(pair[2 * set], selecting_mask(pair[2 * set], 50), first_serial);
      while (!miss_pending_address.exists(pair[2 * set]))
        @(posedge core_clk);
      issue(pair[2 * set + 64], selecting_mask(pair[2 * set + 64], 50), serial);
      wait_done(serial);
      issue(pair[2 * set + 1], selecting_mask(pair[2 * set + 1], 50), serial);
      issue(pair[2 * set + 65], selecting_mask(pair[2 * set + 65], 50), serial);
      cycles(random_range(0, 6));
      fill_hold_address.delete(pair[2 * set]);
      wait_done(first_serial);
    end
    wait_idle();
    expect_counter_steps("first request to each of 128 blocks", decoded, encoded, misses, 0, 0, 128);

    set_l1(0, 12, 100, 0);
    for (int pass = 0; pass < 2; pass++) begin
      read_counters(decoded, encoded, misses);
      for (int entry = 0; entry < 128; entry++)
        order[entry] = pair[entry];
      for (int entry = 127; entry > 0; entry--) begin
        pick = random_range(0, entry);
        swap = order[entry];
        order[entry] = order[pick];
        order[pick] = swap;
      end
      foreach (order[entry])
        issue(order[entry], random_mask(order[entry]), serial);
      wait_idle();
      count_hits_only($sformatf("pass %0d over two blocks in every set", pass + 2), decoded, encoded, misses, 128, 96);
    end
    foreach (pair[entry])
      if (miss_count_by_address[pair[entry]] != 1)
        fail($sformatf("block %h, one of two in set %0d, was fetched %0d times", pair[entry], entry / 2,
                       miss_count_by_address[pair[entry]]));

    // after a flush, and after a core reset, every block misses again and returns its new contents
    for (int round = 0; round < 2; round++) begin
      wait_idle();
      cleared_cycle = core_cycle;
      if (round == 0) begin
        flush_and_wait("flush of a full store");
      end else begin
        settle();
        core_reset(15.0);
        ready_deadline = core_cycle + 6;
        cycles(8);
      end
      foreach (pair[entry])
        store_block(pair[entry], typical_block(random_range(1, 16)));
      for (int entry = 0; entry < 128; entry++)
        issue(pair[(entry * 37 + 11 * round) % 128], 16'hFFFF, serial);
      wait_idle();
      foreach (pair[entry])
        if (!last_miss_cycle.exists(pair[entry]) || last_miss_cycle[pair[entry]] < cleared_cycle
            || miss_count_by_address[pair[entry]] != round + 2)
          fail($sformatf("block %h in set %0d was fetched %0d times, the last in cycle %0d, after the %s in cycle %0d",
                         pair[entry], entry / 2, miss_count_by_address[pair[entry]], last_miss_cycle[pair[entry]],
                         round == 0 ? "flush" : "core reset", cleared_cycle));
      if (round == 1) begin
        check_counters("after a core reset with a full store");
        counter_bounds_on = 1;
      end
    end

    // a second request while the fill of its block is held, for blocks that take every slot
    set_l1(0, 0, 100, 0);
    settle();
    read_counters(decoded, encoded, misses);
    for (int block = 0; block < 40; block++) begin
      address = new_block(random_range(0, 63), typical_block(random_range(1, 16)));
      fill_hold_address[address] = 1;
      issue(address, selecting_mask(address, 50), first_serial);
      while (!miss_pending_address.exists(address))
        @(posedge core_clk);
      issue(address, random_mask(address), serial);
      wait_accepted(serial, 64, reached);
      cycles(random_range(1, 8));
      if (!reached)
        fail($sformatf("a second request to block %h, whose fill is held, was not accepted", address));
      fill_hold_address.delete(address);
      wait_done(serial);
      wait_done(first_serial);
    end
    wait_idle();
    expect_counter_steps("second requests to blocks whose fill was under way", decoded, encoded, misses, 0, 0, 40);

    // four misses outstanding, two more waiting for a miss register as each fill ends
    for (int round = 0; round < 3; round++) begin
      wait_idle();
      for (int block = 0; block < 6; block++) begin
        held[block] = new_block(10 * block + round, typical_block(random_range(1, 16)));
        fill_hold_address[held[block]] = 1;
        issue(held[block], selecting_mask(held[block], 50), serials[block]);
      end
      wait_misses(4, 200, reached);
      cycles(40);
      if (misses_outstanding != 4)
        fail($sformatf("round %0d: %0d misses outstanding with every fill held and six blocks missing, expected 4",
                       round, misses_outstanding));
      for (int release_count = 0; release_count < 2; release_count++) begin
        pick = -1;
        for (int block = 0; block < 6; block++)
          if (pick < 0 && miss_pending_address.exists(held[block]) && fill_hold_address.exists(held[block]))
            pick = block;
        if (pick < 0)
          break;
        fill_hold_address.delete(held[pick]);
        wait_misses(3, 200, reached);
        if (!reached)
          fail($sformatf("round %0d: a released fill did not end", round));
        wait_misses(4, 64, reached);
        if (!reached)
          fail($sformatf("round %0d: no miss followed the end of a fill while a request waited for a miss register", round));
      end
      fill_hold_address.delete();
      foreach (serials[block])
        if (block < 6)
          wait_done(serials[block]);
    end

    // the pending buffer full of misses while req_valid is held, then one entry freed
    wait_idle();
    first_serial = next_serial;
    for (int block = 0; block < 12; block++) begin
      held[block] = new_block(5 * block + 1, typical_block(random_range(1, 16)));
      fill_hold_address[held[block]] = 1;
      issue(held[block], selecting_mask(held[block], 50), serials[block]);
    end
    cycles(150);
    if (accepted_count(first_serial, 12) != 8 || misses_outstanding != 4)
      fail($sformatf("with every fill held, %0d of 12 missing requests accepted and %0d misses outstanding; the pending buffer holds 8",
                     accepted_count(first_serial, 12), misses_outstanding));
    released = 0;
    for (int block = 0; block < 12; block++)
      if (released == 0 && miss_pending_address.exists(held[block]))
        released = held[block];
    fill_hold_address.delete(released);
    cycles(100);
    if (accepted_count(first_serial, 12) != 9)
      fail($sformatf("after one request of a full pending buffer completed, %0d of 12 requests are accepted, expected 9",
                     accepted_count(first_serial, 12)));
    fill_hold_address.delete();
    foreach (serials[block])
      wait_done(serials[block]);
    wait_idle();
    check_counters("edges");
  endtask

  // floating-point cases: the exact rebuild through the port
  logic [31:0]   case_words [0:8191];
  logic [1023:0] case_blocks [0:15];
  logic [319:0]  case_triangles [0:255];

  function automatic bit readable(string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  task automatic test_fp();
    int unsigned address;
    int serial;
    int cases;
    int blocks;
    int first;
    int axes;
    int axis;
    int packed_blocks;
    bit placed [2048];
    logic [31:0] anchor;
    logic [7:0] exponent;
    logic [31:0] axis_anchor [3];
    int axis_fill [3];
    logic [1023:0] block;
    logic [1535:0] vertices;
    logic [191:0] indices;
    logic [31:0] special_anchors [16];
    logic [7:0] special_exponents [12];
    logic [11:0] special_deltas [12];
    watchdog_cycles = 60000;
    ring_traffic_percent = 20;
    traffic_gap_percent = 0;
    tri_ready_percent = 100;
    gap_check_on = 1;
    set_l1(0, 10, 100, 0);

    // the model's cases against the bench's own rebuild
    cases = 0;
    if (readable("tests/cases/fp_cases.hex")) begin
      for (int word = 0; word < 8192; word++)
        case_words[word] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/fp_cases.hex", case_words);
      while (cases < 2000 && case_words[4 * cases + 1] != 32'hFFFF_FFFF)
        cases++;
      if (cases == 0)
        fail("tests/cases/fp_cases.hex holds no cases");
      for (int entry = 0; entry < cases; entry++)
        if (rebuild(case_words[4 * entry], case_words[4 * entry + 1][7:0], case_words[4 * entry + 2][11:0]) != case_words[4 * entry + 3])
          fail($sformatf("fp case %0d (anchor %h exponent %0d delta %h): the model gives %h, the bench %h", entry, case_words[4 * entry],
                         case_words[4 * entry + 1], case_words[4 * entry + 2], case_words[4 * entry + 3],
                         rebuild(case_words[4 * entry], case_words[4 * entry + 1][7:0], case_words[4 * entry + 2][11:0])));
    end
    $display("note: %0d floating-point cases from the model", cases);

    // whole blocks from the model
    blocks = 0;
    if (readable("tests/cases/blocks_data.hex") && readable("tests/cases/blocks_triangles.hex")) begin
      for (int entry = 0; entry < 16; entry++)
        case_blocks[entry] = '1;
      $readmemh("tests/cases/blocks_data.hex", case_blocks);
      $readmemh("tests/cases/blocks_triangles.hex", case_triangles);
      while (blocks < 16 && case_blocks[blocks] != '1)
        blocks++;
      for (int entry = 0; entry < blocks; entry++) begin
        vertices = vertices_of(case_blocks[entry]);
        indices = indices_of(case_blocks[entry]);
        for (int triangle = 0; triangle < 16; triangle++)
          if (case_triangles[16 * entry + triangle] != {base_of(case_blocks[entry]) + 32'(triangle),
                                                        vertices[96 * int'(indices[12 * triangle + 8 +: 4]) +: 96],
                                                        vertices[96 * int'(indices[12 * triangle + 4 +: 4]) +: 96],
                                                        vertices[96 * int'(indices[12 * triangle +: 4]) +: 96]})
            fail($sformatf("model block %0d triangle %0d differs from the bench's decode", entry, triangle));
        address = new_block(random_range(0, 63), case_blocks[entry]);
        issue(address, 16'hFFFF, serial);
        issue(address, 16'(random32()), serial);
      end
    end
    $display("note: %0d whole blocks from the model", blocks);

    // model cases packed by exponent, one anchor per axis, one delta per vertex
    for (int entry = 0; entry < 2048; entry++)
      placed[entry] = 0;
    packed_blocks = 0;
    for (first = 0; first < cases; first++) begin
      if (placed[first])
        continue;
      block = typical_block(16);
      exponent = case_words[4 * first + 1][7:0];
      block[EXPONENT_LOW +: 8] = exponent;
      axes = 0;
      for (int entry = first; entry < cases; entry++) begin
        if (placed[entry] || case_words[4 * entry + 1][7:0] != exponent)
          continue;
        anchor = case_words[4 * entry];
        axis = -1;
        for (int used = 0; used < axes; used++)
          if (axis_anchor[used] == anchor && axis_fill[used] < 16)
            axis = used;
        if (axis < 0 && axes < 3) begin
          axis = axes;
          axes++;
          axis_anchor[axis] = anchor;
          axis_fill[axis] = 0;
          block[32 * axis +: 32] = anchor;
        end
        if (axis < 0)
          continue;
        block[DELTA_LOW + 36 * axis_fill[axis] + 12 * axis +: 12] = case_words[4 * entry + 2][11:0];
        axis_fill[axis]++;
        placed[entry] = 1;
      end
      for (int triangle = 0; triangle < 16; triangle++)
        block[INDEX_DELTA_LOW + 12 * triangle +: 12] = 12'h111;
      address = new_block(random_range(0, 63), block);
      issue(address, 16'hFFFF, serial);
      packed_blocks++;
      while (request_queue.size() > 8)
        @(posedge core_clk);
    end
    $display("note: model cases packed into %0d blocks", packed_blocks);

    // the bench's own cases
    special_anchors = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h0080_0000, 32'h3F80_0000,
                        32'hBF80_0000, 32'h7F00_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
                        32'h7FC0_0000, 32'hFFC1_2345, 32'h7F80_0001, 32'h0000_0800};
    special_exponents = '{8'd0, 8'd1, 8'd10, 8'd100, 8'd113, 8'd114, 8'd137, 8'd138, 8'd139, 8'd200, 8'd254, 8'd255};
    special_deltas = '{12'h000, 12'h001, 12'hFFF, 12'h002, 12'hFFE, 12'h003, 12'hFFD, 12'h7FF, 12'h800, 12'h7FE, 12'h801, 12'h400};
    for (int round = 0; round < 48; round++) begin
      block = typical_block(16);
      block[EXPONENT_LOW +: 8] = special_exponents[round % 12];
      for (int axis_index = 0; axis_index < 3; axis_index++)
        block[32 * axis_index +: 32] = special_anchors[random_range(0, 15)];
      for (int vertex = 0; vertex < 16; vertex++)
        for (int axis_index = 0; axis_index < 3; axis_index++)
          block[DELTA_LOW + 36 * vertex + 12 * axis_index +: 12] =
            chance(70) ? special_deltas[random_range(0, 11)] : 12'(random32());
      if (round % 2 == 0)
        for (int triangle = 0; triangle < 16; triangle++)
          block[INDEX_DELTA_LOW + 12 * triangle +: 12] = 12'h111;
      address = new_block(random_range(0, 63), block);
      issue(address, 16'hFFFF, serial);
      while (request_queue.size() > 8)
        @(posedge core_clk);
    end

    // quiet and signalling nans with a single payload bit, each bit on every axis
    for (int round = 0; round < 23; round++) begin
      block = typical_block(16);
      for (int axis_index = 0; axis_index < 3; axis_index++)
        block[32 * axis_index +: 32] = {1'(random32()), 8'hFF, 23'(1) << ((round + 8 * axis_index) % 23)};
      for (int vertex = 0; vertex < 16; vertex++)
        for (int axis_index = 0; axis_index < 3; axis_index++)
          block[DELTA_LOW + 36 * vertex + 12 * axis_index +: 12] = 12'(random_range(1, 4095));
      for (int triangle = 0; triangle < 16; triangle++)
        block[INDEX_DELTA_LOW + 12 * triangle +: 12] = 12'h111;
      address = new_block(random_range(0, 63), block);
      issue(address, 16'hFFFF, serial);
      while (request_queue.size() > 8)
        @(posedge core_clk);
    end

    // any bits, and the header corners of the index decode
    for (int round = 0; round < 32; round++) begin
      block = wild_block();
      if (round < 4)
        block[TRIANGLE_COUNT_LOW +: 5] = 5'd0;
      else if (round < 8)
        block[TRIANGLE_COUNT_LOW +: 5] = 5'(random_range(17, 31));
      else if (round < 12)
        block[BASE_LOW +: 32] = 32'hFFFF_FFF0 + 32'(round);
      address = new_block(random_range(0, 63), block);
      issue(address, 16'hFFFF, serial);
      issue(address, random_mask(address), serial);
      while (request_queue.size() > 8)
        @(posedge core_clk);
    end
    wait_idle();
    check_counters("fp");
  endtask

  initial begin
    setup_done = 0;
    reset_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    verbose = $test$plusargs("verbose");
    seed_random(seed);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    ring_offset_ns = real'(1000 + (seed * 613 + 257) % 3700) / 1000.0;
    if (int'(ring_offset_ns * 1000.0) % int'(period_ps) == 0)
      ring_offset_ns = ring_offset_ns + 0.007;

    core_rst_n = 1'b1;
    ring_node_id = 7'((seed * 37 + 11) % 128);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_addr = '0;
    req_mask = '0;
    req_tag = '0;
    tri_ready = 1'b1;

    finishing = 0;
    watchdog_cycles = 200000;
    request_queue.delete();
    next_serial = 0;
    request_taken = 0;
    traffic_gap_percent = 0;
    withdraw_percent = 0;
    serial_latency.delete();
    serial_accept.delete();
    serial_first.delete();
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 0;
      tag_address[tag] = '0;
      tag_mask[tag] = '0;
      tag_next[tag] = 0;
      tag_serial[tag] = 0;
      tag_accept[tag] = 0;
      tag_first[tag] = 0;
      tag_last_beat[tag] = 0;
      tag_gaps[tag] = 0;
      tag_vertices[tag] = '0;
      tag_indices[tag] = '0;
      tag_count[tag] = 0;
      tag_base[tag] = '0;
    end
    outstanding = 0;
    active_tag = -1;
    request_timeout = 6000;
    tri_ready_percent = 100;
    gap_check_on = 0;
    stall_left = 0;
    tri_waiting = 0;
    tri_held = '0;
    beats_seen = 0;
    none_beats_seen = 0;
    requests_done = 0;
    phase_on = 0;
    phase_first = -1;
    phase_last = -1;
    phase_triangles = 0;
    in_reset = 0;
    sample_ns = 0.0;
    falls_moved = 0;
    // from a random power-on state the valids are judged once the reset fan-out has acted
    quiet = 1;
    quiet_from = 8;
    release_pending = 0;
    release_cycle = 0;
    ready_deadline = 0;
    ready_seen = 0;
    expect_no_accept = 0;
    resets_applied = 0;
    hit_latency_worst = 0;
    decode_latency_worst = 0;
    encoded_latency_worst = 0;
    decode_cycles_read = 0;
    $display("note: test %s seed %0d, core period %0d ps, ring offset %0.3f ns, node %0d", test_name, seed, period_ps, ring_offset_ns, ring_node_id);
    setup_done = 1;

    start();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "collide": begin
        test_lru();
        test_collide();
      end
      "lru":         test_lru();
      "decode_edge": begin
        test_decode_edge();
        test_decode_hold();
      end
      "decode_hold": test_decode_hold();
      "flush":       test_flush();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "ring":        test_ring();
      "fp":          test_fp();
      "edges":       test_edges();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
