`timescale 1ns / 1ps

module glc_assembly_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #0.5 clock = !clock;

  logic             hit_valid = 1'b0;
  logic             hit_ready;
  logic [4:0]       hit_slot = '0;
  logic [15:0]      hit_mask = '0;
  logic [7:0]       hit_tag = '0;
  logic [4:0]       hit_triangle_count = '0;
  logic [31:0]      hit_primitive_base = '0;
  logic             store_request = 1'b0;
  logic             store_yield;
  logic             index_read_enable;
  logic [7:0]       index_read_row;
  logic [23:0]      index_read_data;
  logic [2:0]       vertex_read_enable;
  logic [2:0][3:0]  vertex_read_index;
  logic [4:0]       vertex_read_slot;
  logic [2:0][95:0] vertex_read_data;
  logic             assembly_busy;
  logic [4:0]       assembly_slot;
  logic             tri_valid;
  logic             tri_ready = 1'b1;
  logic [95:0]      tri_vertex0;
  logic [95:0]      tri_vertex1;
  logic [95:0]      tri_vertex2;
  logic [31:0]      tri_prim_id;
  logic [7:0]       tri_tag;
  logic             tri_last;
  logic             tri_none;

  glc_assembly dut (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (1'b0),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_slot           (hit_slot),
    .hit_mask           (hit_mask),
    .hit_tag            (hit_tag),
    .hit_triangle_count (hit_triangle_count),
    .hit_primitive_base (hit_primitive_base),
    .store_request      (store_request),
    .store_yield        (store_yield),
    .index_read_enable  (index_read_enable),
    .index_read_row     (index_read_row),
    .index_read_data    (index_read_data),
    .vertex_read_enable (vertex_read_enable),
    .vertex_read_index  (vertex_read_index),
    .vertex_read_slot   (vertex_read_slot),
    .vertex_read_data   (vertex_read_data),
    .assembly_busy      (assembly_busy),
    .assembly_slot      (assembly_slot),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_vertex0        (tri_vertex0),
    .tri_vertex1        (tri_vertex1),
    .tri_vertex2        (tri_vertex2),
    .tri_prim_id        (tri_prim_id),
    .tri_tag            (tri_tag),
    .tri_last           (tri_last),
    .tri_none           (tri_none)
  );

  // index table and vertex copies
  function automatic logic [11:0] corners(input logic [4:0] slot, input logic [3:0] triangle);
    logic [31:0] mix;
    mix = {slot, triangle} * 32'h9E3779B1;
    return mix[27:16];
  endfunction

  function automatic logic [95:0] vertex(input int copy, input logic [4:0] slot, input logic [3:0] index);
    return {8'(copy), 8'(slot), 8'(index), {slot, index, 3'(copy)} * 72'h1234_5678_9ABC_DEF1};
  endfunction

  int  cycle = 0;
  int  window_start = -100;
  bit  writing;
  int  errors = 0;

  assign writing = store_request && cycle >= window_start + 2;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (index_read_enable) begin
      index_read_data <= writing ? 24'hBADBAD : {corners(index_read_row[7:3], {index_read_row[2:0], 1'b1}), corners(index_read_row[7:3], {index_read_row[2:0], 1'b0})};
    end else begin
      index_read_data <= 'x;
    end
    for (int copy = 0; copy < 3; copy++) begin
      if (vertex_read_enable[copy]) begin
        vertex_read_data[copy] <= writing ? {3{32'hDEADBEEF}} : vertex(copy, vertex_read_slot, vertex_read_index[copy]);
      end else begin
        vertex_read_data[copy] <= {$urandom, $urandom, $urandom};
      end
    end
  end

  // expected beats in transfer order
  typedef struct packed {
    logic [95:0] vertex0;
    logic [95:0] vertex1;
    logic [95:0] vertex2;
    logic [31:0] primitive_id;
    logic [7:0]  tag;
    logic        last;
    logic        none;
  } beat_t;

  beat_t expected [$];
  int    transfer_cycle [$];
  int    reads_needed = 0;
  int    reads_issued = 0;
  int    reads_owed = 0;
  int    beats_seen = 0;
  int    first_beat_cycle = -1;
  int    last_beat_cycle = -1;
  int    worst_latency = 0;
  bit    measure_latency = 1'b0;

  // decoder windows: two cycles of lead, eight of writes
  bit windows_on = 1'b0;
  int window_left = 0;

  // the slot of a request with reads still to issue must be named for victim exclusion
  int         held_left = 0;
  logic [4:0] held_slot = '0;

  always @(posedge clock) begin
    if (!reset && held_left > 0 && !(assembly_busy && assembly_slot == held_slot)) begin
      $display("ERROR cycle %0d: slot %0d with reads left is not named busy", cycle, held_slot);
      errors++;
    end
    if (!reset && (tri_valid || vertex_read_enable != '0) && !assembly_busy) begin
      $display("ERROR cycle %0d: assembly not busy with triangles in flight", cycle);
      errors++;
    end
    if (!reset) begin
      bit first_read;
      first_read = 1'b0;
      if (index_read_enable) begin
        if (held_left > 0) begin
          held_left--;
        end else begin
          first_read = 1'b1;
        end
      end
      if (hit_valid && hit_ready) begin
        int reads;
        reads = 0;
        for (int t = 0; t < 16; t++) begin
          reads += int'(hit_mask[t] && t < int'(hit_triangle_count));
        end
        held_left = reads - int'(first_read);
        held_slot = hit_slot;
      end
    end
  end

  always @(posedge clock) begin
    if (!reset && hit_valid && hit_ready) begin
      logic [15:0] selected;
      int count;
      selected = '0;
      for (int t = 0; t < 16; t++) begin
        selected[t] = hit_mask[t] && t < int'(hit_triangle_count);
      end
      count = $countones(selected);
      if (count == 0) begin
        expected.push_back({288'd0, 32'd0, hit_tag, 1'b1, 1'b1});
      end
      for (int t = 0; t < 16; t++) begin
        if (selected[t]) begin
          logic [11:0] index;
          index = corners(hit_slot, 4'(t));
          count--;
          expected.push_back({vertex(0, hit_slot, index[3:0]), vertex(1, hit_slot, index[7:4]), vertex(2, hit_slot, index[11:8]), hit_primitive_base + 32'(t), hit_tag, count == 0, 1'b0});
          reads_needed++;
        end
      end
      transfer_cycle.push_back(cycle);
    end
    if (!reset && index_read_enable) begin
      reads_issued++;
    end
    if (reset) begin
      store_request <= 1'b0;
    end else if (store_request) begin
      if (window_left == 1) begin
        store_request <= 1'b0;
        reads_owed = reads_needed;
      end
      window_left--;
    end else if (windows_on && store_yield && $urandom_range(0, 15) == 0) begin
      if (reads_issued < reads_owed) begin
        $display("ERROR cycle %0d: decode window opened before the held request ended", cycle);
        errors++;
      end
      store_request <= 1'b1;
      window_start <= cycle + 1;
      window_left = 10;
    end
  end

  // scoreboard and port rules
  beat_t seen;
  beat_t held;
  bit    holding = 1'b0;

  assign seen = {tri_vertex0, tri_vertex1, tri_vertex2, tri_prim_id, tri_tag, tri_last, tri_none};

  always @(posedge clock) begin
    if (!reset) begin
      if (holding && !(tri_valid && seen == held)) begin
        $display("ERROR cycle %0d: triangle changed while stalled", cycle);
        errors++;
      end
      holding <= tri_valid && !tri_ready;
      held <= seen;
      if (tri_valid && tri_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected triangle tag %0d", cycle, tri_tag);
          errors++;
        end else begin
          if (seen !== expected[0]) begin
            $display("ERROR cycle %0d: triangle tag %0d prim %0d last %0d none %0d, expected tag %0d prim %0d last %0d none %0d", cycle, tri_tag, tri_prim_id, tri_last, tri_none, expected[0].tag, expected[0].primitive_id, expected[0].last, expected[0].none);
            errors++;
          end
          if (tri_last) begin
            if (measure_latency && cycle - transfer_cycle[0] > worst_latency) begin
              worst_latency = cycle - transfer_cycle[0];
            end
            void'(transfer_cycle.pop_front());
          end
          void'(expected.pop_front());
        end
        beats_seen++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end
    end
  end

  // hit source
  bit          hits_on = 1'b0;
  int          hit_gap_percent = 0;
  int          hits_left = 0;
  int          single_triangle = 0;
  logic [7:0]  next_tag = '0;

  always @(posedge clock) begin
    if (reset) begin
      hit_valid <= 1'b0;
    end else if (!hit_valid || hit_ready) begin
      if (hits_on && hits_left > 0 && $urandom_range(0, 99) >= hit_gap_percent) begin
        hit_valid <= 1'b1;
        hit_slot <= 5'($urandom);
        hit_tag <= next_tag;
        next_tag <= next_tag + 1'b1;
        hit_primitive_base <= $urandom;
        if (single_triangle != 0) begin
          hit_triangle_count <= 5'd16;
          hit_mask <= 16'd1 << $urandom_range(0, 15);
        end else begin
          hit_triangle_count <= 5'($urandom_range(0, 16));
          hit_mask <= $urandom_range(0, 3) == 0 ? 16'($urandom_range(0, 3)) : 16'($urandom);
        end
        hits_left <= hits_left - 1;
      end else begin
        hit_valid <= 1'b0;
      end
    end
  end

  bit random_ready = 1'b0;

  always @(posedge clock) begin
    tri_ready <= random_ready ? $urandom_range(0, 2) != 0 : 1'b1;
  end

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clock);
      idle = (hits_left == 0 && !hit_valid && !tri_valid && !store_request) ? idle + 1 : 0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // latency from an empty pipeline
    measure_latency = 1'b1;
    hit_gap_percent = 95;
    single_triangle = 1;
    hits_left = 20;
    hits_on = 1'b1;
    drain();
    measure_latency = 1'b0;
    $display("FIGURE assembly_latency_cycles %0d", worst_latency);
    if (worst_latency != 3) begin
      $display("ERROR latency %0d from the transfer cycle, expected 3", worst_latency);
      errors++;
    end

    // one triangle per request, back to back
    hit_gap_percent = 0;
    hits_left = 200;
    beats_seen = 0;
    first_beat_cycle = -1;
    drain();
    $display("FIGURE assembly_single_per_kcycle %0d", 1000 * beats_seen / (last_beat_cycle - first_beat_cycle + 1));
    if (last_beat_cycle - first_beat_cycle + 1 != beats_seen) begin
      $display("ERROR %0d triangles took %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1);
      errors++;
    end

    // full requests, back to back
    single_triangle = 0;
    hits_left = 100;
    beats_seen = 0;
    first_beat_cycle = -1;
    drain();
    $display("FIGURE assembly_mixed_beats %0d cycles %0d", beats_seen, last_beat_cycle - first_beat_cycle + 1);
    if (last_beat_cycle - first_beat_cycle + 1 != beats_seen) begin
      $display("ERROR gaps between requests");
      errors++;
    end

    // windows and backpressure
    windows_on = 1'b1;
    random_ready = 1'b1;
    hit_gap_percent = 30;
    hits_left = 2000;
    drain();
    windows_on = 1'b0;
    random_ready = 1'b0;
    drain();

    if (errors == 0) begin
      $display("PASS glc_assembly_tb");
    end else begin
      $display("FAIL glc_assembly_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL glc_assembly_tb watchdog");
    $finish;
  end

endmodule
