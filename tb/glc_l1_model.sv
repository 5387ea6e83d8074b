module glc_l1_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         miss_valid,
  input  logic [31:0]  miss_addr,
  input  logic [1:0]   miss_id,
  output logic         miss_ready,
  output logic         fill_valid,
  output logic [1:0]   fill_id,
  output logic [255:0] fill_data,
  input  logic         fill_ready
);
  import glc_tb_pkg::*;

  logic [63:0] state;

  // misses by id
  bit          pending [4];
  logic [31:0] pending_address [4];
  longint      due [4];

  // fill in progress
  bit            beat_taken;
  int            filling;
  int            beat;
  logic [1023:0] fill_block;

  // miss port hold check
  bit          miss_waiting;
  logic [31:0] held_address;
  logic [1:0]  held_id;

  function automatic void drop_all();
    for (int id = 0; id < 4; id++)
      pending[id] = 0;
    filling = -1;
    beat = 0;
    beat_taken = 0;
    misses_outstanding = 0;
    miss_pending_address.delete();
    miss_waiting = 0;
  endfunction

  function automatic int eligible_fill();
    int choices [$];
    int pick;
    if (fill_hold_all || core_cycle < fill_start_at)
      return -1;
    for (int id = 0; id < 4; id++)
      if (pending[id] && core_cycle >= due[id] && !fill_hold_address.exists(pending_address[id]))
        choices.push_back(id);
    if (choices.size() == 0)
      return -1;
    pick = int'(next_random(state) % 32'(choices.size()));
    return choices[pick];
  endfunction

  function automatic void drive();
    int id;
    miss_ready = next_random(state) % 100 < 32'(miss_ready_percent);
    if (!core_rst_n) begin
      fill_valid = 1'b0;
      fill_data = {8{next_random(state)}};
      return;
    end
    if (fill_valid && !beat_taken)
      return;
    fill_valid = 1'b0;
    beat_taken = 1'b0;
    if (filling < 0) begin
      id = eligible_fill();
      if (id < 0) begin
        fill_id = 2'(next_random(state));
        fill_data = {8{next_random(state)}};
        return;
      end
      filling = id;
      beat = 0;
      fill_block = memory[pending_address[id]];
    end
    if (beat > 0 && next_random(state) % 100 < 32'(beat_gap_percent)) begin
      fill_data = {8{next_random(state)}};
      return;
    end
    fill_valid = 1'b1;
    fill_id = 2'(filling);
    fill_data = fill_block[256 * beat +: 256];
  endfunction

  function automatic void sample();
    if (!core_rst_n) begin
      drop_all();
      return;
    end

    // miss port
    if (miss_waiting && !(miss_valid && miss_addr == held_address && miss_id == held_id))
      fail($sformatf("miss_valid, miss_addr or miss_id changed while miss_ready was low (address %h id %0d)", held_address, held_id));
    if (miss_valid && !outstanding_by_address.exists(miss_addr))
      fail($sformatf("miss for address %h, which no outstanding request names", miss_addr));
    if (miss_valid && miss_ready) begin
      if (pending[miss_id])
        fail($sformatf("miss id %0d reused while its fill is outstanding", miss_id));
      for (int id = 0; id < 4; id++)
        if (pending[id] && pending_address[id] == miss_addr)
          fail($sformatf("second miss for address %h while id %0d fetches it", miss_addr, id));
      pending[miss_id] = 1;
      pending_address[miss_id] = miss_addr;
      due[miss_id] = core_cycle + longint'(random_range(fill_delay_min, fill_delay_max));
      misses_outstanding++;
      miss_pending_address[miss_addr] = 1;
      last_miss_cycle[miss_addr] = core_cycle;
      if (miss_count_by_address.exists(miss_addr))
        miss_count_by_address[miss_addr]++;
      else
        miss_count_by_address[miss_addr] = 1;
      if (counters_on)
        seen_misses++;
    end
    miss_waiting = miss_valid && !miss_ready;
    held_address = miss_addr;
    held_id = miss_id;

    // fill port
    if (fill_valid && fill_ready) begin
      beat_taken = 1'b1;
      beat++;
      if (beat == 4) begin
        pending[filling] = 0;
        misses_outstanding--;
        miss_pending_address.delete(pending_address[filling]);
        filling = -1;
      end
    end
  endfunction

  initial begin
    state = 64'd0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = 2'd0;
    fill_data = '0;
    fill_block = '0;
    held_address = '0;
    held_id = '0;
    for (int id = 0; id < 4; id++) begin
      pending_address[id] = '0;
      due[id] = 0;
    end
    drop_all();
    forever begin
      @(posedge core_clk);
      if (state == 64'd0)
        state = random_state ^ 64'h1234_5678_9ABC_DEF1;
      #0.05;
      drive();
      #((real'(period_ps) - 100.0) / 1000.0);
      sample();
    end
  end

endmodule
