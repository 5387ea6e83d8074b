`timescale 1ns / 1ps

module glc_ring_node_tb;

  logic clock = 1'b0;
  logic ring_clock = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4715 clock = !clock;

  initial begin
    #1.3;
    forever #2.5 ring_clock = !ring_clock;
  end

  // core reset as the top delivers it: synchronised, then two register stages
  logic [1:0] reset_sync = '0;
  logic [1:0] reset_stage = '1;
  logic       reset;

  always @(posedge clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_sync <= '0;
    end else begin
      reset_sync <= {reset_sync[0], 1'b1};
    end
  end

  always @(posedge clock) begin
    reset_stage <= {reset_stage[0], !reset_sync[1]};
  end

  assign reset = reset_stage[1];

  logic [6:0]  ring_node_id = 7'd21;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        event_decoded_hit = 1'b0;
  logic [2:0]  event_waiting_hits = '0;
  logic        event_encoded_hit = 1'b0;
  logic        event_miss = 1'b0;
  logic        event_triangle = 1'b0;
  logic [4:0]  decode_span = '0;
  logic        decode_done = 1'b0;
  logic        block_enable;
  logic        flush_request;
  logic        flush_acknowledge = 1'b0;

  glc_ring_node dut (
    .clock             (clock),
    .reset             (reset),
    .scan_enable       (1'b0),
    .core_reset_n      (core_rst_n),
    .test_mode         (1'b0),
    .ring_clock        (ring_clock),
    .ring_reset_n      (ring_rst_n),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .event_decoded_hit (event_decoded_hit),
    .event_waiting_hits(event_waiting_hits),
    .event_encoded_hit (event_encoded_hit),
    .event_miss        (event_miss),
    .event_triangle    (event_triangle),
    .decode_span       (decode_span),
    .decode_done       (decode_done),
    .block_enable      (block_enable),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // events and their counts at each core edge
  bit          events_on = 1'b0;
  int unsigned sent_decoded = 0;
  int unsigned sent_triangles = 0;
  int unsigned history_decoded [$];
  realtime     history_time [$];

  always @(posedge clock) begin
    if (reset) begin
      sent_decoded = 0;
      sent_triangles = 0;
    end
    if (!reset) begin
      sent_decoded += int'(event_decoded_hit) + int'(event_waiting_hits);
    end
    if (!reset && event_triangle) begin
      sent_triangles++;
    end
    history_decoded.push_back(sent_decoded);
    history_time.push_back($realtime);
    if (history_decoded.size() > 200) begin
      void'(history_decoded.pop_front());
      void'(history_time.pop_front());
    end
    event_decoded_hit <= events_on && $urandom_range(0, 2) == 0;
    event_waiting_hits <= events_on && $urandom_range(0, 7) == 0 ? 3'($urandom_range(1, 7)) : 3'd0;
    event_triangle <= events_on && $urandom_range(0, 1) == 0;
  end

  // the lookup side of the flush handshake
  int flush_delay = 0;
  int flushes_done = 0;

  always @(posedge clock) begin
    if (reset) begin
      flush_acknowledge <= 1'b0;
      flush_delay <= 0;
    end else if (flush_request && !flush_acknowledge) begin
      if (flush_delay == 40) begin
        flush_acknowledge <= 1'b1;
        flushes_done <= flushes_done + 1;
      end
      flush_delay <= flush_delay + 1;
    end else if (!flush_request) begin
      flush_acknowledge <= 1'b0;
      flush_delay <= 0;
    end
  end

  // ring master
  logic [47:0] answer;
  bit          answer_valid;

  task automatic ring_send(input logic [1:0] op, input logic [6:0] node, input logic [6:0] register, input logic [31:0] data);
    @(posedge ring_clock);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_data = {op, node, register, data};
    @(posedge ring_clock);
    #0.2;
    ring_in_valid = 1'b0;
    answer_valid = ring_out_valid;
    answer = ring_out_data;
  endtask

  task automatic ring_read(input logic [6:0] register, output logic [31:0] data);
    ring_send(2'd0, ring_node_id, register, 32'd0);
    if (!answer_valid || answer[47:32] != {2'd2, ring_node_id, register}) begin
      fail($sformatf("read of register %0h answered with %h", register, answer));
    end
    data = answer[31:0];
  endtask

  task automatic ring_write(input logic [6:0] register, input logic [31:0] data);
    ring_send(2'd1, ring_node_id, register, data);
    if (!answer_valid || answer != {2'd3, ring_node_id, register, data}) begin
      fail($sformatf("write of register %0h answered with %h", register, answer));
    end
  endtask

  task automatic expect_read(input logic [6:0] register, input logic [31:0] value);
    logic [31:0] data;
    ring_read(register, data);
    if (data !== value) begin
      fail($sformatf("register %0h reads %h, expected %h", register, data, value));
    end
  endtask

  // a counter read must match the count of an instant within 16 ring cycles
  // a decode window ends: its span arrives with decode_done high for one core cycle
  task automatic end_window(input logic [4:0] span);
    @(negedge clock);
    decode_span = span;
    decode_done = 1'b1;
    @(negedge clock);
    decode_done = 1'b0;
  endtask

  task automatic check_decoded_hits();
    logic [31:0] data;
    realtime     answered;
    int unsigned low;
    int unsigned high;
    ring_read(7'h04, data);
    answered = $realtime - 0.2;
    high = sent_decoded;
    low = high;
    foreach (history_time[i]) begin
      if (history_time[i] >= answered - 80.0 - 0.943 && history_decoded[i] < low) begin
        low = history_decoded[i];
      end
    end
    if (data < low || data > high) begin
      fail($sformatf("DECODED_HITS reads %0d, counts in the last 16 ring cycles %0d to %0d", data, low, high));
    end
  endtask

  task automatic wait_flush_clear(input int limit);
    logic [31:0] data;
    int cycles;
    cycles = 0;
    data = 1;
    while (data[0] && cycles < limit) begin
      ring_read(7'h01, data);
      cycles++;
    end
    if (data[0]) begin
      fail("FLUSH still reads 1");
    end
  endtask

  initial begin
    logic [31:0] data;
    int          flushes_before;
    if (!$value$plusargs("seed=%d", data)) begin
      data = 1;
    end
    void'($urandom(data));

    repeat (3) @(posedge ring_clock);
    #0.2;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(posedge ring_clock);

    // register values and forwarding
    expect_read(7'h00, 32'h3);
    expect_read(7'h01, 32'h0);
    expect_read(7'h04, 32'h0);
    expect_read(7'h08, 32'h0);
    expect_read(7'h55, 32'h0);
    ring_send(2'd0, 7'd22, 7'h00, 32'h1234);
    if (!answer_valid || answer != {2'd0, 7'd22, 7'h00, 32'h1234}) fail("packet for another node not forwarded");
    ring_send(2'd2, ring_node_id, 7'h00, 32'h5678);
    if (!answer_valid || answer != {2'd2, ring_node_id, 7'h00, 32'h5678}) fail("response for this node not forwarded");
    ring_write(7'h00, 32'hFFFF_FFFE);
    expect_read(7'h00, 32'h2);
    repeat (3) @(posedge ring_clock);
    if (block_enable !== 1'b0) fail("block_enable did not follow CONTROL");
    ring_write(7'h00, 32'h3);
    ring_write(7'h07, 32'h77);
    expect_read(7'h07, 32'h0);

    // counters and their age
    decode_span = 5'd12;
    repeat (20) @(posedge ring_clock);
    expect_read(7'h08, 32'd0);
    end_window(5'd8);
    events_on = 1'b1;
    repeat (200) check_decoded_hits();
    events_on = 1'b0;
    repeat (20) @(posedge ring_clock);
    expect_read(7'h04, sent_decoded);
    expect_read(7'h07, sent_triangles);
    expect_read(7'h08, 32'd8);
    end_window(5'd3);
    repeat (20) @(posedge ring_clock);
    expect_read(7'h08, 32'd8);

    // counter enable
    ring_write(7'h00, 32'h1);
    repeat (5) @(posedge ring_clock);
    data = sent_decoded;
    events_on = 1'b1;
    end_window(5'd16);
    repeat (20) @(posedge ring_clock);
    events_on = 1'b0;
    repeat (20) @(posedge ring_clock);
    expect_read(7'h04, data);
    expect_read(7'h08, 32'd8);
    ring_write(7'h00, 32'h3);
    repeat (5) @(posedge ring_clock);
    sent_decoded = data;
    repeat (20) @(posedge ring_clock);
    expect_read(7'h08, 32'd8);
    end_window(5'd16);
    repeat (20) @(posedge ring_clock);
    expect_read(7'h08, 32'd16);

    // flush, and a write that joins it
    flushes_before = flushes_done;
    ring_write(7'h01, 32'h0);
    expect_read(7'h01, 32'h0);
    ring_write(7'h01, 32'h1);
    expect_read(7'h01, 32'h1);
    ring_write(7'h01, 32'h1);
    wait_flush_clear(40);
    if (flushes_done != flushes_before + 1) fail($sformatf("%0d flushes for two joined writes", flushes_done - flushes_before));

    // core reset: reads from the third ring edge return 0
    events_on = 1'b1;
    repeat (30) @(posedge ring_clock);
    events_on = 1'b0;
    @(posedge ring_clock);
    #1.0;
    core_rst_n = 1'b0;
    @(posedge ring_clock);
    expect_read(7'h04, 32'd0);
    expect_read(7'h08, 32'd0);
    expect_read(7'h00, 32'h3);
    // a flush written during the reset is carried out after it
    flushes_before = flushes_done;
    ring_write(7'h01, 32'h1);
    repeat (2) @(posedge ring_clock);
    #0.3;
    core_rst_n = 1'b1;
    expect_read(7'h04, 32'd0);
    expect_read(7'h01, 32'd1);
    wait_flush_clear(40);
    if (flushes_done != flushes_before + 1) fail("flush written in core reset was not carried out");

    // a core reset during a flush sends it again
    flushes_before = flushes_done;
    ring_write(7'h01, 32'h1);
    wait (flush_request);
    repeat (5) @(posedge clock);
    #0.1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge ring_clock);
    #0.3;
    core_rst_n = 1'b1;
    expect_read(7'h01, 32'd1);
    wait_flush_clear(60);
    if (flushes_done != flushes_before + 1) fail("flush cut by a core reset was not sent again");

    // short core resets in the middle of snapshots
    events_on = 1'b1;
    for (int pulse = 0; pulse < 20; pulse++) begin
      repeat ($urandom_range(3, 12)) @(posedge clock);
      #0.1;
      core_rst_n = 1'b0;
      #($urandom_range(1, 4) * 0.3);
      core_rst_n = 1'b1;
      repeat ($urandom_range(5, 20)) @(posedge ring_clock);
    end
    repeat (10) @(posedge ring_clock);
    repeat (50) check_decoded_hits();
    events_on = 1'b0;

    // ring reset: packets dropped, registers back, the first packet after it handled
    ring_write(7'h00, 32'h0);
    @(posedge ring_clock);
    #0.2;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, ring_node_id, 7'h00, 32'd0};
    @(posedge ring_clock);
    #0.2;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    @(posedge ring_clock);
    #0.2;
    ring_rst_n = 1'b1;
    @(posedge ring_clock);
    #0.2;
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== {2'd2, ring_node_id, 7'h00, 32'h3}) fail("first packet after ring reset not answered");
    repeat (4) @(posedge ring_clock);
    if (block_enable !== 1'b1) fail("block_enable not back after ring reset");

    // ring reset during a flush: FLUSH reads 0 at once and the core still completes
    flushes_before = flushes_done;
    ring_write(7'h01, 32'h1);
    wait (flush_request);
    @(posedge ring_clock);
    #0.2;
    ring_rst_n = 1'b0;
    @(posedge ring_clock);
    #0.2;
    ring_rst_n = 1'b1;
    expect_read(7'h01, 32'd0);
    repeat (40) @(posedge ring_clock);
    if (flush_request !== 1'b0 || flushes_done != flushes_before + 1) fail("flush under way at the ring reset did not complete");
    expect_read(7'h01, 32'd0);

    if (errors == 0) begin
      $display("PASS glc_ring_node_tb");
    end else begin
      $display("FAIL glc_ring_node_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL glc_ring_node_tb watchdog");
    $finish;
  end

endmodule
