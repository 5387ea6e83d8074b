`timescale 1ns / 1ps

module glc_decoder_tb;

  parameter int LANES = 2;

  localparam int BLOCKS = 72;
  localparam int WINDOW = (LANES == 1) ? 16 : 8;
  localparam int VERTEX_BASE = 1024;
  localparam int INDEX_BASE = 2560;
  localparam int COUNT_BASE = 2752;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #0.5 clock = !clock;

  logic             decode_valid = 1'b0;
  logic             decode_ready;
  logic [4:0]       decode_slot = '0;
  logic [5:0]       decode_set = '0;
  logic             decode_way = 1'b0;
  logic             done_valid;
  logic [4:0]       done_slot;
  logic [4:0]       done_triangle_count;
  logic [31:0]      done_primitive_base;
  logic             encoded_read_valid;
  logic [7:0]       encoded_read_row;
  logic             encoded_read_grant = 1'b0;
  logic [511:0]     encoded_read_data;
  logic             store_request;
  logic             store_yield = 1'b1;
  logic [1:0]       vertex_write_enable;
  logic [1:0][7:0]  vertex_write_row;
  logic [1:0][95:0] vertex_write_data;
  logic             index_write_enable;
  logic [7:0]       index_write_row;
  logic [23:0]      index_write_data;
  logic [4:0]       decode_span;

  logic             index_read_enable = 1'b0;
  logic [7:0]       index_read_row = '0;
  logic [23:0]      index_read_data;
  logic [2:0]       vertex_read_enable = '0;
  logic [2:0][3:0]  vertex_read_index = '0;
  logic [4:0]       vertex_read_slot = '0;
  logic [2:0][95:0] vertex_read_data;

  glc_decoder #(
    .LANES(LANES)
  ) dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .decode_valid(decode_valid),
    .decode_ready(decode_ready),
    .decode_slot(decode_slot),
    .decode_set(decode_set),
    .decode_way(decode_way),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_triangle_count(done_triangle_count),
    .done_primitive_base(done_primitive_base),
    .encoded_read_valid(encoded_read_valid),
    .encoded_read_row(encoded_read_row),
    .encoded_read_grant(encoded_read_grant),
    .encoded_read_data(encoded_read_data),
    .store_request(store_request),
    .store_yield(store_yield),
    .vertex_write_enable(vertex_write_enable),
    .vertex_write_row(vertex_write_row),
    .vertex_write_data(vertex_write_data),
    .index_write_enable(index_write_enable),
    .index_write_row(index_write_row),
    .index_write_data(index_write_data),
    .decode_span(decode_span)
  );

  glc_vertex_store store (
    .clock(clock),
    .reset(reset),
    .vertex_write_enable(vertex_write_enable),
    .vertex_write_row(vertex_write_row),
    .vertex_write_data(vertex_write_data),
    .index_write_enable(index_write_enable),
    .index_write_row(index_write_row),
    .index_write_data(index_write_data),
    .index_read_enable(index_read_enable),
    .index_read_row(index_read_row),
    .index_read_data(index_read_data),
    .vertex_read_enable(vertex_read_enable),
    .vertex_read_index(vertex_read_index),
    .vertex_read_slot(vertex_read_slot),
    .vertex_read_data(vertex_read_data)
  );

  // vectors
  logic [2759:0] vectors [BLOCKS];
  int            errors = 0;
  int            cycle = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/glc_decoder_blocks.hex";
    end
    $readmemh(path, vectors);
  end

  function automatic logic [95:0] expected_vertex(int number, int vertex);
    return vectors[number][VERTEX_BASE + 96*vertex +: 96];
  endfunction

  function automatic logic [11:0] expected_triangle(int number, int triangle);
    return vectors[number][INDEX_BASE + 12*triangle +: 12];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // encoded store, block n at set n/2 and way n%2
  int grant_percent = 100;

  always @(posedge clock) begin
    encoded_read_grant <= ($urandom_range(99) < grant_percent);
    if (encoded_read_valid && encoded_read_grant) begin
      encoded_read_data <= vectors[{encoded_read_row[7:1]}][512*encoded_read_row[0] +: 512];
    end else begin
      encoded_read_data <= 'x;
    end
  end

  // assembly stand-in, which drops the yield after a window for a few cycles
  int   yield_gap_limit = 0;
  int   yield_low_cycles = 0;
  logic store_request_previous = 1'b0;
  logic store_yield_previous = 1'b1;

  always @(posedge clock) begin
    store_request_previous <= store_request;
    store_yield_previous <= store_yield;
    if (reset) begin
      store_yield <= 1'b1;
      yield_low_cycles = 0;
    end else if (store_request_previous && !store_request && yield_gap_limit > 0) begin
      yield_low_cycles = $urandom_range(yield_gap_limit);
      store_yield <= (yield_low_cycles == 0);
    end else if (yield_low_cycles > 0) begin
      yield_low_cycles--;
      store_yield <= (yield_low_cycles == 0);
    end
  end

  // monitor
  int command_number = 0;
  int command_block = -1;
  int window_block = -1;
  int done_block = -1;
  int window_start = 0;
  int first_write = -1;
  int last_write = -1;
  int done_cycle = -1;
  int write_cycles = 0;
  int vertices_written = 0;
  int indices_written = 0;
  int blocks_done = 0;
  int accept_cycle = -1;
  int period = 0;
  int lead = 0;
  bit [15:0] vertex_seen;
  bit [7:0]  index_seen;

  task automatic check_vertex_write(int bank, logic [7:0] row, logic [95:0] data);
    int vertex;
    vertex = 2*row[2:0] + bank;
    if (row[7:3] != 5'(window_block % 32)) begin
      fail("vertex write to the wrong slot");
    end
    if (vertex_seen[vertex]) begin
      fail($sformatf("vertex %0d written twice", vertex));
    end
    vertex_seen[vertex] = 1'b1;
    vertices_written++;
    if (data !== expected_vertex(window_block, vertex)) begin
      fail($sformatf("block %0d vertex %0d: %h, expected %h", window_block, vertex,
                     data, expected_vertex(window_block, vertex)));
    end
  endtask

  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (reset) begin
      command_block = -1;
      window_block = -1;
      first_write = -1;
      last_write = -1;
      done_cycle = -1;
      accept_cycle = -1;
    end else begin
      if ((^{decode_ready, encoded_read_valid, store_request, vertex_write_enable,
             index_write_enable, done_valid}) === 1'bx) begin
        fail($sformatf("control output unknown %b %b %b %b %b %b", decode_ready, encoded_read_valid, store_request, vertex_write_enable, index_write_enable, done_valid));
      end

      if (decode_valid && decode_ready) begin
        command_block = command_number;
        if (accept_cycle >= 0) begin
          period = cycle - accept_cycle;
        end
        accept_cycle = cycle;
      end

      // store request
      if (store_request && !store_request_previous) begin
        if (!store_yield || !store_yield_previous) begin
          fail("store_request rose without store_yield");
        end
        window_block = command_block;
        window_start = cycle;
        first_write = -1;
        write_cycles = 0;
        vertices_written = 0;
        indices_written = 0;
        vertex_seen = '0;
        index_seen = '0;
      end
      if (!store_request && store_request_previous && last_write != cycle - 1) begin
        fail("store_request fell before the last write");
      end

      // vertex writes
      if (vertex_write_enable != 2'b00) begin
        if (!store_request) begin
          fail("vertex write without store_request");
        end
        if (first_write < 0) begin
          first_write = cycle;
          lead = cycle - window_start;
          if (lead < 2) begin
            fail($sformatf("first write %0d cycles after store_request", lead));
          end
        end
        if (LANES > 1 && vertex_write_enable != 2'b11) begin
          fail("a window cycle wrote one bank only");
        end
        if (vertex_write_enable[0]) begin
          check_vertex_write(0, vertex_write_row[0], vertex_write_data[0]);
        end
        if (vertex_write_enable[1]) begin
          check_vertex_write(1, vertex_write_row[1], vertex_write_data[1]);
        end
        write_cycles++;
        if (vertices_written == 16) begin
          last_write = cycle;
          done_block = window_block;
          if (write_cycles != WINDOW || cycle - first_write + 1 != WINDOW) begin
            fail($sformatf("window of %0d cycles", cycle - first_write + 1));
          end
        end
      end

      // index writes
      if (index_write_enable) begin
        int step;
        step = index_write_row[2:0];
        if (!store_request || first_write < 0 || (first_write < 0 && vertex_write_enable == 2'b00)) begin
          fail("index write outside the window");
        end
        if (LANES > 1 && vertex_write_enable != 2'b11) begin
          fail("index write in a cycle without vertex writes");
        end
        if (index_write_row[7:3] != 5'(window_block % 32) || index_seen[step]) begin
          fail("index write to the wrong row");
        end
        index_seen[step] = 1'b1;
        if (index_write_data !== {expected_triangle(window_block, 2*step + 1),
                                  expected_triangle(window_block, 2*step)}) begin
          fail($sformatf("block %0d index row %0d: %h", window_block, step, index_write_data));
        end
      end

      if (last_write == cycle && index_seen != 8'hff) begin
        fail("index rows missing at the last vertex write");
      end

      // done
      if (done_valid) begin
        if (last_write != cycle - 1) begin
          fail("done not in the cycle after the last write");
        end else begin
          if (done_slot != 5'(done_block % 32)) begin
            fail("done_slot");
          end
          if (done_triangle_count != vectors[done_block][COUNT_BASE +: 5]) begin
            fail($sformatf("done_triangle_count %0d", done_triangle_count));
          end
          if (done_primitive_base != vectors[done_block][159:128]) begin
            fail("done_primitive_base");
          end
          if (decode_span != 5'(WINDOW)) begin
            fail($sformatf("decode_span %0d", decode_span));
          end
          blocks_done++;
        end
      end else if (last_write == cycle - 1 && last_write >= 0) begin
        fail("done missing");
      end
    end
  end

  // stimulus, driven on the falling edge
  task automatic issue(int number, int gap_limit);
    decode_valid = 1'b0;
    repeat ($urandom_range(gap_limit)) @(negedge clock);
    decode_valid = 1'b1;
    decode_slot = 5'(number % 32);
    decode_set = 6'(number / 2);
    decode_way = 1'(number % 2);
    command_number = number;
    while (!decode_ready) begin
      @(negedge clock);
    end
    @(negedge clock);
  endtask

  task automatic wait_done(int count);
    decode_valid = 1'b0;
    while (blocks_done < count) begin
      @(negedge clock);
    end
    repeat (4) @(negedge clock);
  endtask

  task automatic read_back(int number);
    for (int vertex = 0; vertex < 16; vertex++) begin
      @(negedge clock);
      vertex_read_enable = 3'b111;
      vertex_read_slot = 5'(number % 32);
      vertex_read_index = {4'((vertex + 10) % 16), 4'((vertex + 5) % 16), 4'(vertex)};
      index_read_enable = (vertex < 8);
      index_read_row = {5'(number % 32), 3'(vertex)};
      @(negedge clock);
      vertex_read_enable = '0;
      index_read_enable = 1'b0;
      for (int copy = 0; copy < 3; copy++) begin
        if (vertex_read_data[copy] !== expected_vertex(number, (vertex + 5*copy) % 16)) begin
          fail($sformatf("read back block %0d copy %0d vertex %0d", number, copy, (vertex + 5*copy) % 16));
        end
      end
      if (vertex < 8 && index_read_data !== {expected_triangle(number, 2*vertex + 1),
                                             expected_triangle(number, 2*vertex)}) begin
        fail($sformatf("read back block %0d index row %0d", number, vertex));
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // back to back at full speed
    for (int number = 0; number < 16; number++) begin
      issue(number, 0);
    end
    wait_done(16);
    $display("service %0d cycles a block, first write %0d cycles after store_request", period, lead);
    if (period != 2 + lead + WINDOW) begin
      fail($sformatf("service of %0d cycles", period));
    end

    // grant and yield gaps, idle gaps between commands
    grant_percent = 60;
    yield_gap_limit = 6;
    for (int number = 16; number < 56; number++) begin
      issue(number, 5);
    end
    wait_done(56);

    // reset in the middle of a window, then the block again
    issue(56, 0);
    decode_valid = 1'b0;
    while (write_cycles < 3 || window_block != 56) begin
      @(negedge clock);
    end
    $display("reset after %0d write cycles of block 56", write_cycles);
    reset = 1'b1;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);
    if (!decode_ready || store_request || encoded_read_valid || vertex_write_enable != 2'b00 || done_valid) begin
      fail("decoder not idle after reset");
    end
    if (blocks_done != 56) begin
      fail("a block completed across the reset");
    end
    for (int number = 56; number < BLOCKS; number++) begin
      issue(number, 3);
    end
    wait_done(BLOCKS);

    // the last 32 blocks as the vertex store holds them
    for (int number = BLOCKS - 32; number < BLOCKS; number++) begin
      read_back(number);
    end

    $display("%0d blocks decoded with %0d lanes", blocks_done, LANES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
