package glc_tb_pkg;

  // block layout
  localparam int EXPONENT_LOW = 96;
  localparam int VERTEX_COUNT_LOW = 104;
  localparam int TRIANGLE_COUNT_LOW = 109;
  localparam int BASE_LOW = 128;
  localparam int DELTA_LOW = 160;
  localparam int INDEX_DELTA_LOW = 736;

  // ring registers
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_FLUSH = 7'h01;
  localparam logic [6:0] REG_DECODED_HITS = 7'h04;
  localparam logic [6:0] REG_ENCODED_HITS = 7'h05;
  localparam logic [6:0] REG_L1_MISSES = 7'h06;
  localparam logic [6:0] REG_TRIANGLES_SENT = 7'h07;
  localparam logic [6:0] REG_DECODE_CYCLES = 7'h08;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OP_WRITE_RESPONSE = 2'd3;

  // timing of the bench
  int unsigned period_ps;
  longint core_cycle;
  longint ring_cycle;

  // verdict
  int error_count;
  string first_error;

  // what the ports showed since the last core reset
  longint unsigned seen_accepted;
  longint unsigned seen_triangles;
  longint unsigned seen_misses;
  bit counter_bounds_on;
  bit counters_on;
  int outstanding_by_address [int unsigned];

  // bench counts at each ring cycle, for the age of the counter shadows
  longint unsigned history_triangles [64];
  longint unsigned history_misses [64];

  // l1 behaviour
  int fill_delay_min;
  int fill_delay_max;
  int miss_ready_percent;
  int beat_gap_percent;
  bit fill_hold_all;
  longint fill_start_at;
  bit fill_hold_address [int unsigned];
  int misses_outstanding;
  longint last_miss_cycle [int unsigned];
  int miss_count_by_address [int unsigned];
  bit miss_pending_address [int unsigned];

  // ring behaviour
  int ring_traffic_percent;

  // blocks that l1 holds, with their decode
  logic [1023:0] memory [int unsigned];
  logic [1535:0] memory_vertices [int unsigned];
  logic [191:0] memory_indices [int unsigned];

  logic [63:0] random_state;
  int unsigned address_counter;

  function automatic void reset_state();
    period_ps = 943;
    core_cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    first_error = "";
    clear_counts();
    counter_bounds_on = 0;
    counters_on = 1;
    outstanding_by_address.delete();
    fill_delay_min = 4;
    fill_delay_max = 40;
    miss_ready_percent = 100;
    beat_gap_percent = 0;
    fill_hold_all = 0;
    fill_start_at = 0;
    fill_hold_address.delete();
    misses_outstanding = 0;
    last_miss_cycle.delete();
    miss_count_by_address.delete();
    miss_pending_address.delete();
    ring_traffic_percent = 50;
    memory.delete();
    memory_vertices.delete();
    memory_indices.delete();
    random_state = 64'h9E37_79B9_7F4A_7C15;
    address_counter = 0;
  endfunction

  function automatic void clear_counts();
    seen_accepted = 0;
    seen_triangles = 0;
    seen_misses = 0;
    for (int entry = 0; entry < 64; entry++) begin
      history_triangles[entry] = 0;
      history_misses[entry] = 0;
    end
  endfunction

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < 20)
      $display("ERROR core cycle %0d: %s", core_cycle, message);
    error_count++;
  endfunction

  // Pure functions are kept out of line. Inlined at every call, their wide arithmetic
  // made the generated C++ too large to compile in reasonable time.

  // xorshift64*, one stream per agent
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int range_of(inout logic [63:0] state, input int low, input int high);
    /* verilator no_inline_task */
    if (high <= low)
      return low;
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  function automatic bit chance_of(inout logic [63:0] state, input int percent);
    /* verilator no_inline_task */
    return int'(next_random(state) % 100) < percent;
  endfunction

  function automatic logic [31:0] random32();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return range_of(random_state, low, high);
  endfunction

  function automatic bit chance(int percent);
    return chance_of(random_state, percent);
  endfunction

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  // fp32 rebuild in units of 2^-149, the smallest denormal
  function automatic logic [31:0] rebuild(input logic [31:0] anchor, input logic [7:0] exponent, input logic [11:0] delta);
    /* verilator no_inline_task */
    logic signed [299:0] anchor_value;
    logic signed [299:0] delta_value;
    logic signed [299:0] sum;
    logic [299:0] magnitude;
    logic [299:0] remainder;
    logic [299:0] half;
    logic [299:0] mantissa;
    logic sign;
    int top;
    int shift;
    int field;

    if (delta == 12'd0)
      return anchor;
    if (anchor[30:23] == 8'hFF && anchor[22:0] != 0)
      return 32'h7FC0_0000;
    if (anchor[30:23] == 8'hFF)
      return anchor;

    if (anchor[30:23] == 8'd0)
      anchor_value = 300'(anchor[22:0]);
    else
      anchor_value = 300'({1'b1, anchor[22:0]}) <<< (anchor[30:23] - 1);
    if (anchor[31])
      anchor_value = -anchor_value;

    // a delta step is 2^(E-138), which is 2^(E+11) units
    delta_value = {{288{delta[11]}}, delta};
    delta_value = delta_value <<< (int'(exponent) + 11);
    sum = anchor_value + delta_value;
    if (sum == 0)
      return 32'h0000_0000;
    sign = sum < 0;
    magnitude = sign ? 300'(-sum) : 300'(sum);

    // below 2^24 units the value is exact, and its encoding is the magnitude itself
    if (magnitude < (300'd1 << 24))
      return {sign, magnitude[30:0]};

    top = 0;
    for (int bit_index = 299; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
        break;
      end
    end
    shift = top - 23;
    mantissa = magnitude >> shift;
    remainder = magnitude & ((300'd1 << shift) - 1);
    half = 300'd1 << (shift - 1);
    if (remainder > half || (remainder == half && mantissa[0]))
      mantissa = mantissa + 1;
    if (mantissa == (300'd1 << 24)) begin
      mantissa = mantissa >> 1;
      shift = shift + 1;
    end
    field = shift + 1;
    if (field >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, 8'(field), mantissa[22:0]};
  endfunction

  // block fields
  function automatic logic [31:0] anchor_of(logic [1023:0] block, int axis);
    return block[32 * axis +: 32];
  endfunction

  function automatic logic [7:0] exponent_of(logic [1023:0] block);
    return block[EXPONENT_LOW +: 8];
  endfunction

  function automatic int triangle_count_of(logic [1023:0] block);
    int count;
    count = int'(block[TRIANGLE_COUNT_LOW +: 5]);
    return count > 16 ? 16 : count;
  endfunction

  function automatic logic [31:0] base_of(logic [1023:0] block);
    return block[BASE_LOW +: 32];
  endfunction

  function automatic logic [11:0] delta_of(logic [1023:0] block, int vertex, int axis);
    return block[DELTA_LOW + 36 * vertex + 12 * axis +: 12];
  endfunction

  function automatic logic [1535:0] vertices_of(logic [1023:0] block);
    /* verilator no_inline_task */
    logic [1535:0] vertices;
    for (int vertex = 0; vertex < 16; vertex++)
      for (int axis = 0; axis < 3; axis++)
        vertices[96 * vertex + 32 * axis +: 32] = rebuild(anchor_of(block, axis), exponent_of(block), delta_of(block, vertex, axis));
    return vertices;
  endfunction

  // corner c of triangle t at bits 12t+4c
  function automatic logic [191:0] indices_of(logic [1023:0] block);
    /* verilator no_inline_task */
    logic [191:0] indices;
    logic [3:0] running;
    running = 4'd0;
    for (int triangle = 0; triangle < 16; triangle++)
      for (int corner = 0; corner < 3; corner++) begin
        running = running + block[INDEX_DELTA_LOW + 12 * triangle + 4 * corner +: 4];
        indices[12 * triangle + 4 * corner +: 4] = running;
      end
    return indices;
  endfunction

  function automatic void store_block(int unsigned address, logic [1023:0] block);
    memory[address] = block;
    memory_vertices[address] = vertices_of(block);
    memory_indices[address] = indices_of(block);
  endfunction

  // anchors near one scale, so that deltas move the low half of the significand
  function automatic logic [1023:0] typical_block_of(inout logic [63:0] state, input int triangle_count);
    /* verilator no_inline_task */
    logic [1023:0] block;
    logic [31:0] bits;
    int anchor_field;
    for (int word = 0; word < 32; word++)
      block[32 * word +: 32] = next_random(state);
    anchor_field = range_of(state, 100, 150);
    for (int axis = 0; axis < 3; axis++) begin
      bits = next_random(state);
      block[32 * axis +: 32] = {bits[31], 8'(anchor_field + range_of(state, -2, 2)), bits[22:0]};
    end
    block[EXPONENT_LOW +: 8] = 8'(anchor_field + 11 - range_of(state, 8, 16));
    block[TRIANGLE_COUNT_LOW +: 5] = 5'(triangle_count);
    return block;
  endfunction

  // any bits at all, so that specials and counts above 16 turn up
  function automatic logic [1023:0] wild_block_of(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [1023:0] block;
    for (int word = 0; word < 32; word++)
      block[32 * word +: 32] = next_random(state);
    return block;
  endfunction

  function automatic logic [1023:0] mixed_block_of(inout logic [63:0] state);
    /* verilator no_inline_task */
    int pick;
    pick = range_of(state, 0, 99);
    if (pick < 15)
      return wild_block_of(state);
    if (pick < 22)
      return typical_block_of(state, range_of(state, 0, 31));
    return typical_block_of(state, range_of(state, 4, 16));
  endfunction

  function automatic logic [15:0] selecting_mask_of(inout logic [63:0] state, input logic [1023:0] block, input int percent);
    /* verilator no_inline_task */
    logic [15:0] mask;
    int count;
    count = triangle_count_of(block);
    mask = 16'd0;
    for (int triangle = 0; triangle < 16; triangle++)
      if (chance_of(state, percent))
        mask[triangle] = 1'b1;
    if (count == 0)
      return mask;
    if ((mask & 16'((32'd1 << count) - 1)) == 16'd0)
      mask[range_of(state, 0, count - 1)] = 1'b1;
    return mask;
  endfunction

  // any mask, now and then one that selects nothing
  function automatic logic [15:0] random_mask_of(inout logic [63:0] state, input logic [1023:0] block);
    /* verilator no_inline_task */
    int pick;
    int count;
    pick = range_of(state, 0, 99);
    count = triangle_count_of(block);
    if (pick < 4)
      return 16'd0;
    if (pick < 8 && count < 16)
      return 16'(next_random(state)) & ~16'((32'd1 << count) - 1);
    if (pick < 20)
      return 16'hFFFF;
    return 16'(next_random(state));
  endfunction

  function automatic logic [1023:0] typical_block(int triangle_count);
    return typical_block_of(random_state, triangle_count);
  endfunction

  function automatic logic [1023:0] wild_block();
    return wild_block_of(random_state);
  endfunction

  function automatic logic [1023:0] mixed_block();
    return mixed_block_of(random_state);
  endfunction

  function automatic logic [15:0] selecting_mask(int unsigned address, int percent);
    return selecting_mask_of(random_state, memory[address], percent);
  endfunction

  function automatic logic [15:0] random_mask(int unsigned address);
    return random_mask_of(random_state, memory[address]);
  endfunction

  // addresses with scattered tags in a chosen set
  function automatic int unsigned fresh_address(int set);
    logic [25:0] tag;
    address_counter++;
    tag = 26'(address_counter * 32'h02F1_A3B5 + 32'h0123_4567);
    return {tag, 6'(set)};
  endfunction

endpackage
