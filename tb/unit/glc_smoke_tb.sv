`timescale 1ns / 1ps

module glc_smoke_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4715 core_clk = !core_clk;

  initial begin
    #1.7;
    forever #2.5 ring_clk = !ring_clk;
  end

  logic         req_valid = 1'b0;
  logic [31:0]  req_addr = '0;
  logic [15:0]  req_mask = '0;
  logic [7:0]   req_tag = '0;
  logic         req_ready;
  logic         tri_valid;
  logic [95:0]  tri_vertex0;
  logic [95:0]  tri_vertex1;
  logic [95:0]  tri_vertex2;
  logic [31:0]  tri_prim_id;
  logic [7:0]   tri_tag;
  logic         tri_last;
  logic         tri_none;
  logic         tri_ready = 1'b1;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic [1:0]   miss_id;
  logic         miss_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_id = '0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [16:0]  scan_out;

  glc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_mask      (req_mask),
    .req_tag       (req_tag),
    .req_ready     (req_ready),
    .tri_valid     (tri_valid),
    .tri_vertex0   (tri_vertex0),
    .tri_vertex1   (tri_vertex1),
    .tri_vertex2   (tri_vertex2),
    .tri_prim_id   (tri_prim_id),
    .tri_tag       (tri_tag),
    .tri_last      (tri_last),
    .tri_none      (tri_none),
    .tri_ready     (tri_ready),
    .miss_valid    (miss_valid),
    .miss_addr     (miss_addr),
    .miss_id       (miss_id),
    .miss_ready    (miss_ready),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .ring_node_id  (7'd5),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // small integers are exact in FP32
  function automatic logic [31:0] float_of(input int value);
    int magnitude;
    int exponent;
    logic [31:0] bits;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> exponent) > 1) begin
      exponent++;
    end
    bits = {value < 0, 8'(127 + exponent), 23'((magnitude << (23 - exponent)) & 32'h7F_FFFF)};
    return bits;
  endfunction

  // anchor (10, 20, 30), scale 1, vertex v offset by (v, 2v, -v), every index delta 1
  localparam logic [31:0] BLOCK_ADDRESS = 32'h0001_2345;
  localparam logic [31:0] PRIMITIVE_BASE = 32'h0000_1000;

  logic [1023:0] block;

  function automatic logic [95:0] vertex_of(input int v);
    return {float_of(30 - v), float_of(20 + 2 * v), float_of(10 + v)};
  endfunction

  initial begin
    block = '0;
    block[95:0] = {float_of(30), float_of(20), float_of(10)};
    block[103:96] = 8'd138;
    block[108:104] = 5'd16;
    block[113:109] = 5'd16;
    block[159:128] = PRIMITIVE_BASE;
    for (int v = 0; v < 16; v++) begin
      block[160 + 36 * v +: 36] = {12'(-v), 12'(2 * v), 12'(v)};
    end
    for (int t = 0; t < 16; t++) begin
      block[736 + 12 * t +: 12] = 12'h111;
    end
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // request, then the expected beats in order
  task automatic request(input logic [15:0] mask, input logic [7:0] tag);
    @(posedge core_clk);
    #0.1;
    req_valid = 1'b1;
    req_addr = BLOCK_ADDRESS;
    req_mask = mask;
    req_tag = tag;
    do begin
      @(posedge core_clk);
    end while (!req_ready);
    #0.1;
    req_valid = 1'b0;
  endtask

  // a tag of 0 takes the tag of the first beat, for requests that may return in any order
  logic [7:0] run_tag;

  task automatic expect_beats(input logic [15:0] mask, input logic [7:0] tag_in, input int limit, output int first_cycle);
    logic [7:0] tag;
    int seen;
    int expected_count;
    int waited;
    tag = tag_in;
    expected_count = $countones(mask);
    seen = 0;
    waited = 0;
    first_cycle = -1;
    for (int t = 0; t < 16 && waited < limit; ) begin
      @(posedge core_clk);
      waited++;
      if (tri_valid) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
          if (tag == 8'd0) begin
            tag = tri_tag;
            run_tag = tri_tag;
          end
        end
        if (expected_count == 0) begin
          if (!tri_none || !tri_last || tri_tag != tag || tri_prim_id != 0 || tri_vertex0 != 0) fail("bad none beat");
          seen = 1;
          t = 16;
        end else begin
          while (!mask[t]) begin
            t++;
          end
          begin
            int r0;
            int r1;
            int r2;
            r0 = (3 * t + 1) % 16;
            r1 = (3 * t + 2) % 16;
            r2 = (3 * t + 3) % 16;
            seen++;
            if (tri_tag != tag || tri_none || tri_prim_id != PRIMITIVE_BASE + t || tri_last != (seen == expected_count)
                || tri_vertex0 != vertex_of(r0) || tri_vertex1 != vertex_of(r1) || tri_vertex2 != vertex_of(r2)) begin
              fail($sformatf("triangle %0d of tag %0d: prim %h last %0d v0 %h", t, tri_tag, tri_prim_id, tri_last, tri_vertex0));
            end
          end
          t++;
          if (seen == expected_count) begin
            t = 16;
          end
        end
      end
    end
    if (seen != (expected_count == 0 ? 1 : expected_count)) fail($sformatf("tag %0d returned %0d beats", tag, seen));
  endtask

  // L1: one fill of four beats per miss
  initial begin
    forever begin
      @(posedge core_clk);
      if (miss_valid) begin
        #0.1;
        if (miss_addr != BLOCK_ADDRESS) fail($sformatf("miss for %h", miss_addr));
        miss_ready = 1'b1;
        fill_id = miss_id;
        @(posedge core_clk);
        #0.1;
        miss_ready = 1'b0;
        repeat (5) @(posedge core_clk);
        for (int beat = 0; beat < 4; beat++) begin
          #0.1;
          fill_valid = 1'b1;
          fill_data = block[256 * beat +: 256];
          do begin
            @(posedge core_clk);
          end while (!fill_ready);
        end
        #0.1;
        fill_valid = 1'b0;
      end
    end
  end

  task automatic ring_read(input logic [6:0] register, output logic [31:0] data);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 7'd5, register, 32'd0};
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_data[47:32] != {2'd2, 7'd5, register}) fail("ring read not answered");
    data = ring_out_data[31:0];
  endtask

  initial begin
    int          first_cycle;
    int          request_cycle;
    logic [31:0] data;

    repeat (4) @(posedge ring_clk);
    #0.1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // miss, fill, decode
    request(16'hFFFF, 8'd1);
    expect_beats(16'hFFFF, 8'd1, 400, first_cycle);

    // hit with an idle pipeline
    request(16'h0005, 8'd2);
    request_cycle = cycle - 1;
    expect_beats(16'h0005, 8'd2, 40, first_cycle);
    $display("FIGURE smoke_hit_latency_cycles %0d", first_cycle - request_cycle + 1);
    if (first_cycle - request_cycle + 1 != 6) fail("hit latency is not 6 cycles");

    request(16'h0000, 8'd3);
    expect_beats(16'h0000, 8'd3, 40, first_cycle);

    // eight full hits back to back come out as one unbroken run, in any order of requests
    fork
      for (int index = 0; index < 8; index++) begin
        request(16'hFFFF, 8'(10 + index));
      end
      begin
        int run_start;
        logic [17:10] tags_seen;
        tags_seen = '0;
        for (int index = 0; index < 8; index++) begin
          expect_beats(16'hFFFF, 8'd0, 100, first_cycle);
          if (index == 0) begin
            run_start = first_cycle;
          end
          if (run_tag < 10 || run_tag > 17 || tags_seen[run_tag]) begin
            fail($sformatf("run returned tag %0d", run_tag));
          end else begin
            tags_seen[run_tag] = 1'b1;
          end
        end
        $display("FIGURE smoke_hit_run_cycles %0d for 128 triangles", cycle - run_start + 1);
        if (cycle - run_start + 1 != 128) fail("gaps in a run of hits");
      end
    join

    repeat (30) @(posedge ring_clk);
    ring_read(7'h07, data);
    if (data != 146) fail($sformatf("TRIANGLES_SENT reads %0d", data));
    ring_read(7'h06, data);
    if (data != 1) fail($sformatf("L1_MISSES reads %0d", data));
    ring_read(7'h08, data);
    $display("FIGURE smoke_decode_cycles %0d", data);

    // core reset: ports drop at once
    tri_ready = 1'b0;
    request(16'hFFFF, 8'd4);
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    #0.01;
    if (req_ready !== 1'b0 || fill_ready !== 1'b0) fail("ready high after core_rst_n fell");
    @(posedge core_clk);
    #0.1;
    if (tri_valid !== 1'b0 || miss_valid !== 1'b0) fail("valid high in reset");
    repeat (12) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    tri_ready = 1'b1;
    first_cycle = cycle;
    while (!req_ready) begin
      @(posedge core_clk);
      #0.1;
    end
    $display("FIGURE smoke_ready_after_reset_cycles %0d", cycle - first_cycle);
    if (cycle - first_cycle > 6) fail("req_ready late after reset");
    request(16'h0002, 8'd5);
    expect_beats(16'h0002, 8'd5, 400, first_cycle);

    if (errors == 0) begin
      $display("PASS glc_smoke_tb");
    end else begin
      $display("FAIL glc_smoke_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL glc_smoke_tb watchdog");
    $finish;
  end

endmodule
