module glc_encoded_store (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  // miss port
  output logic         miss_valid,
  output logic [31:0]  miss_addr,
  output logic [1:0]   miss_id,
  input  logic         miss_ready,

  // fill port
  input  logic         fill_valid,
  input  logic [1:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  // decoder read port
  input  logic         encoded_read_valid,
  input  logic [7:0]   encoded_read_row,
  output logic         encoded_read_grant,
  output logic [511:0] encoded_read_data,

  // lookup
  input  logic         lookup_read_valid,
  input  logic [5:0]   lookup_read_set,
  output logic         lookup_read_grant,
  input  logic         lookup_valid,
  input  logic [31:0]  lookup_address,
  input  logic [1:0]   lookup_locked,
  output logic         lookup_hit,
  output logic         lookup_allocate,
  output logic         lookup_way,
  output logic         fill_done_valid,
  output logic [5:0]   fill_done_set,
  output logic         fill_done_way,
  output logic         miss_sent,
  input  logic         flush_clear
);

  localparam int SETS = 64;
  localparam int MISS_REGISTERS = 4;

  // way state
  logic [1:0] way_valid [SETS];
  logic [1:0] way_fill_pending [SETS];
  logic [SETS-1:0] evict_way;

  // tag write register
  logic        tag_write_valid;
  logic [5:0]  tag_write_set;
  logic        tag_write_way;
  logic [25:0] tag_write_tag;

  // miss registers
  logic [MISS_REGISTERS-1:0] miss_busy;
  logic [MISS_REGISTERS-1:0] miss_queued;
  logic [MISS_REGISTERS-1:0] miss_way;
  logic [31:0] miss_address [MISS_REGISTERS];

  // fill register
  logic         fill_write;
  logic [1:0]   fill_write_id;
  logic [255:0] fill_write_data;
  logic [1:0]   fill_beat;
  logic [5:0]   fill_set;
  logic         fill_way;
  logic         fill_last;

  // tag RAMs and lookup compare, one cycle after the tag read
  logic [5:0]  lookup_set;
  logic [25:0] lookup_tag;
  logic [1:0]  tag_equal;

  assign lookup_read_grant = !tag_write_valid;
  assign lookup_set = lookup_address[5:0];
  assign lookup_tag = lookup_address[31:6];

  for (genvar way = 0; way < 2; way++) begin : tag_ram
    logic [27:0] read_data;
    logic forward;
    logic tag_enable;
    logic tag_clock;

    // The macro is clocked only in cycles that access it. Its view charges
    // the clock pin's energy on every edge, whatever the chip enable.
    assign tag_enable = (tag_write_valid && tag_write_way == 1'(way)) || lookup_read_valid;

    glc_clock_gate tag_gate (
      .clock(clock),
      .enable(tag_enable),
      .test_enable(scan_enable),
      .gated_clock(tag_clock)
    );

    glc_sram_64x28 tags (
      .clock(tag_clock),
      .chip_enable(tag_enable),
      .write_enable(tag_write_valid && tag_write_way == 1'(way)),
      .address(tag_write_valid ? tag_write_set : lookup_read_set),
      .write_data({2'b00, tag_write_tag}),
      .read_data(read_data)
    );

    // the tag written in this cycle is newer than the RAM read of the cycle before, so it is forwarded
    assign forward = tag_write_valid && tag_write_set == lookup_set && tag_write_way == 1'(way);
    assign tag_equal[way] = forward ? tag_write_tag == lookup_tag : read_data[25:0] == lookup_tag;

    spare_bits_zero: assert property (@(posedge clock) disable iff (reset)
      !lookup_valid || !way_valid[lookup_set][way] || forward || read_data[27:26] == 2'b00);
  end

  // decision stage
  // The compare result and the set's way state are registered, and the way is
  // chosen a cycle later. The set state is written in the cycle after the
  // decision, so the compare adds the write of that cycle to what it reads, and
  // the decision adds the decision of the lookup ahead and a last fill beat.
  // A tag write in the decision cycle comes from that decision too, so its tag is
  // compared with this lookup's a cycle ahead and forwarded.
  logic        decision_valid;
  logic [31:0] decision_address;
  logic [5:0]  decision_set;
  logic [25:0] decision_tag;
  logic [1:0]  decision_tag_equal;
  logic        ahead_same_set;
  logic        ahead_tag_equal;
  logic        ahead_decided;
  logic        ahead_way;
  logic [5:0]  ahead_set;
  logic [1:0]  written_ways;
  logic        written_here;
  logic [1:0]  compare_valid_ways;
  logic [1:0]  compare_fill_pending;
  logic        compare_evict_way;
  logic [1:0]  compare_locked;
  logic        compare_filled;
  logic        compare_filled_way;
  logic [1:0]  ahead_allocated;
  logic [1:0]  ahead_named;
  logic [1:0]  filled;
  logic [1:0]  decision_valid_ways;
  logic [1:0]  decision_fill_pending;
  logic        decision_evict_way;
  logic [1:0]  decision_locked;
  logic [1:0]  tag_match;
  logic [1:0]  match;
  logic [1:0]  eligible;
  logic        miss_free;
  logic        victim_way;
  logic [MISS_REGISTERS-1:0] miss_free_first;

  always_ff @(posedge clock) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    decision_address <= lookup_address;
    decision_tag_equal <= tag_equal;
    ahead_same_set <= decision_set == lookup_set;
    ahead_tag_equal <= decision_tag == lookup_tag;
    ahead_decided <= lookup_hit || lookup_allocate;
    ahead_way <= lookup_way;
    ahead_set <= decision_set;
    compare_valid_ways <= way_valid[lookup_set] | written_ways;
    compare_fill_pending <= way_fill_pending[lookup_set] | written_ways;
    compare_evict_way <= written_here ? !ahead_way : evict_way[lookup_set];
    compare_locked <= lookup_locked;
    compare_filled <= fill_last && fill_set == lookup_set;
    compare_filled_way <= fill_way;
  end

  assign decision_set = decision_address[5:0];
  assign decision_tag = decision_address[31:6];

  always_comb begin
    written_ways = '0;
    if (tag_write_valid && ahead_set == lookup_set) begin
      written_ways[ahead_way] = 1'b1;
    end
  end

  assign written_here = ahead_decided && ahead_set == lookup_set;

  always_comb begin
    ahead_allocated = '0;
    ahead_named = '0;
    filled = '0;
    if (tag_write_valid && ahead_same_set) begin
      ahead_allocated[tag_write_way] = 1'b1;
    end
    if (ahead_decided && ahead_same_set) begin
      ahead_named[ahead_way] = 1'b1;
    end
    if (compare_filled) begin
      filled[compare_filled_way] = 1'b1;
    end
  end

  assign decision_valid_ways = compare_valid_ways | ahead_allocated;
  assign decision_fill_pending = (compare_fill_pending | ahead_allocated) & ~filled;
  assign decision_evict_way = ahead_decided && ahead_same_set ? !ahead_way : compare_evict_way;
  assign decision_locked = compare_locked | ahead_named;

  for (genvar way = 0; way < 2; way++) begin : decision_way
    logic forward;

    assign forward = tag_write_valid && ahead_same_set && tag_write_way == 1'(way);
    assign tag_match[way] = forward ? ahead_tag_equal : decision_tag_equal[way];
    assign match[way] = decision_valid_ways[way] && tag_match[way];
    assign eligible[way] = !decision_fill_pending[way] && !decision_locked[way];
  end

  always_comb begin
    miss_free_first = '0;
    for (int index = MISS_REGISTERS - 1; index >= 0; index--) begin
      if (!miss_busy[index]) begin
        miss_free_first = '0;
        miss_free_first[index] = 1'b1;
      end
    end
  end

  assign miss_free = !(&miss_busy);

  always_comb begin
    if (&eligible) begin
      if (!(&decision_valid_ways)) begin
        victim_way = decision_valid_ways[0];
      end else begin
        victim_way = decision_evict_way;
      end
    end else begin
      victim_way = eligible[1];
    end
  end

  // a block found fill-pending is retried, which cannot happen while each slot looks up its own block
  assign lookup_hit = decision_valid && |(match & ~decision_fill_pending);
  assign lookup_allocate = decision_valid && !(|match) && |eligible && miss_free;
  assign lookup_way = |match ? match[1] : victim_way;

  // way state and tag write, a cycle after the decision
  for (genvar set = 0; set < SETS; set++) begin : set_state
    logic allocate_here;
    logic decided_here;
    logic fill_here;

    assign allocate_here = tag_write_valid && ahead_set == set;
    assign decided_here = ahead_decided && ahead_set == set;
    assign fill_here = fill_last && fill_set == set;

    always_ff @(posedge clock) begin
      if (reset || flush_clear) begin
        way_valid[set] <= 2'b00;
        way_fill_pending[set] <= 2'b00;
      end else begin
        if (allocate_here) begin
          way_valid[set][ahead_way] <= 1'b1;
          way_fill_pending[set][ahead_way] <= 1'b1;
        end
        if (fill_here) begin
          way_fill_pending[set][fill_way] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        evict_way[set] <= 1'b0;
      end else if (decided_here) begin
        evict_way[set] <= !ahead_way;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_write_valid <= 1'b0;
    end else begin
      tag_write_valid <= lookup_allocate;
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_allocate) begin
      tag_write_set <= decision_set;
      tag_write_way <= lookup_way;
      tag_write_tag <= decision_tag;
    end
  end

  // miss registers
  for (genvar index = 0; index < MISS_REGISTERS; index++) begin : miss_register
    logic address_clock;
    logic take;

    assign take = lookup_allocate && miss_free_first[index];

    glc_clock_gate address_gate (
      .clock(clock),
      .enable(take),
      .test_enable(scan_enable),
      .gated_clock(address_clock)
    );

    logic [31:0] address;
    logic        way;

    always_ff @(posedge address_clock) begin
      address <= decision_address;
      way <= lookup_way;
    end

    assign miss_address[index] = address;
    assign miss_way[index] = way;
  end

  // miss port
  logic [MISS_REGISTERS-1:0] miss_candidates;
  logic [MISS_REGISTERS-1:0] miss_grant;
  logic [1:0] miss_pointer;
  logic [1:0] miss_grant_index;
  logic miss_load;

  assign miss_candidates = miss_busy & ~miss_queued;
  assign miss_load = (!miss_valid || miss_ready) && |miss_candidates;

  always_comb begin
    logic found;
    logic [1:0] index;
    found = 1'b0;
    miss_grant = '0;
    miss_grant_index = '0;
    for (int offset = 0; offset < MISS_REGISTERS; offset++) begin
      index = miss_pointer + offset[1:0];
      if (!found && miss_candidates[index]) begin
        found = 1'b1;
        miss_grant[index] = 1'b1;
        miss_grant_index = index;
      end
    end
  end

  // miss_ready arrives late, so it drives only the last gate of each update
  logic miss_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= |miss_candidates || (miss_valid && !miss_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      miss_pointer <= '0;
    end else if (miss_load) begin
      miss_pointer <= miss_grant_index + 2'd1;
    end
  end

  glc_clock_gate miss_gate (
    .clock(clock),
    .enable(miss_load),
    .test_enable(scan_enable),
    .gated_clock(miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_addr <= miss_address[miss_grant_index];
    miss_id <= miss_grant_index;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      miss_sent <= 1'b0;
    end else begin
      miss_sent <= miss_valid && miss_ready;
    end
  end

  // a granted register is busy and not queued, so it is neither taken nor filled in that cycle
  always_ff @(posedge clock) begin
    for (int index = 0; index < MISS_REGISTERS; index++) begin
      if (reset) begin
        miss_busy[index] <= 1'b0;
      end else if (lookup_allocate && miss_free_first[index]) begin
        miss_busy[index] <= 1'b1;
      end else if (fill_last && fill_write_id == index[1:0]) begin
        miss_busy[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < MISS_REGISTERS; index++) begin
      if (reset || (lookup_allocate && miss_free_first[index])) begin
        miss_queued[index] <= 1'b0;
      end else begin
        miss_queued[index] <= miss_queued[index] || (miss_grant[index] && (!miss_valid || miss_ready));
      end
    end
  end

  // fill register, then the bank write
  logic fill_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_ready <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      fill_write <= fill_valid && fill_ready;
    end
  end

  glc_clock_gate fill_gate (
    .clock(clock),
    .enable(fill_valid),
    .test_enable(scan_enable),
    .gated_clock(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_write_id <= fill_id;
    fill_write_data <= fill_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_beat <= '0;
    end else if (fill_write) begin
      fill_beat <= fill_beat + 2'd1;
    end
  end

  assign fill_set = miss_address[fill_write_id][5:0];
  assign fill_way = miss_way[fill_write_id];
  assign fill_last = fill_write && fill_beat == 2'd3;

  assign fill_done_valid = fill_last;
  assign fill_done_set = fill_set;
  assign fill_done_way = fill_way;

  // a fill write takes the banks ahead of a decoder read
  assign encoded_read_grant = encoded_read_valid && !fill_write;

  for (genvar bank = 0; bank < 4; bank++) begin : encoded_bank
    logic write_here;
    logic bank_enable;
    logic bank_clock;

    assign write_here = fill_write && fill_beat[0] == 1'(bank / 2);
    assign bank_enable = write_here || encoded_read_grant;

    glc_clock_gate bank_gate (
      .clock(clock),
      .enable(bank_enable),
      .test_enable(scan_enable),
      .gated_clock(bank_clock)
    );

    glc_sram_256x128 data (
      .clock(bank_clock),
      .chip_enable(bank_enable),
      .write_enable(write_here),
      .address(write_here ? {fill_set, fill_way, fill_beat[1]} : encoded_read_row),
      .write_data(fill_write_data[128 * (bank % 2) +: 128]),
      .read_data(encoded_read_data[128 * bank +: 128])
    );
  end

  // invariants
  logic [MISS_REGISTERS-1:0] same_block;

  always_comb begin
    for (int index = 0; index < MISS_REGISTERS; index++) begin
      same_block[index] = miss_busy[index] && miss_address[index] == decision_address;
    end
  end

  lookup_not_filling: assert property (@(posedge clock) disable iff (reset)
    !decision_valid || (match & decision_fill_pending) == 2'b00);

  decision_state_current: assert property (@(posedge clock) disable iff (reset)
    !decision_valid || (decision_valid_ways == (way_valid[decision_set] | ahead_allocated)
      && decision_fill_pending == (way_fill_pending[decision_set] | ahead_allocated)
      && decision_evict_way == (ahead_decided && ahead_same_set ? !ahead_way : evict_way[decision_set])));

  victim_unreferenced: assert property (@(posedge clock) disable iff (reset)
    !lookup_allocate || eligible[lookup_way]);

  one_miss_per_block: assert property (@(posedge clock) disable iff (reset)
    !lookup_allocate || same_block == '0);

  fill_matches_miss: assert property (@(posedge clock) disable iff (reset)
    !(fill_valid && fill_ready) || (miss_busy[fill_id] && miss_queued[fill_id] && !(miss_valid && miss_id == fill_id)));

  fill_not_interleaved: assert property (@(posedge clock) disable iff (reset)
    !(fill_valid && fill_ready) || (fill_beat == 2'd0 && !fill_write) || (fill_beat == 2'd3 && fill_write)
      || fill_id == fill_write_id);

  flush_when_idle: assert property (@(posedge clock) disable iff (reset)
    !flush_clear || (miss_busy == '0 && !fill_write));

endmodule
