module glc_ring_master (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  input  logic [6:0]  ring_node_id,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import glc_tb_pkg::*;

  logic [63:0] state;

  // packets from the test, answered by ticket
  logic [47:0] queue_packet [$];
  int          queue_ticket [$];
  int          next_ticket;
  logic [31:0] answers [int];

  // the cycle just driven, and the one before, whose answer is due now
  bit          sent_valid;
  bit          sent_in_reset;
  logic [47:0] sent_packet;
  int          sent_ticket;
  bit          last_known;
  bit          last_valid;
  bit          last_in_reset;
  logic [47:0] last_packet;
  int          last_ticket;

  // register model
  logic [1:0]  control;
  bit          flush_busy;
  longint      flush_written_cycle;
  int          reset_cycles_left;

  int          packets_checked;
  int          answered_here;
  int          forwarded;
  int          dropped;

  function automatic logic [47:0] background_packet(logic [6:0] node);
    logic [6:0] other;
    logic [6:0] register;
    int pick;
    other = 7'(next_random(state));
    if (other == node)
      other = other + 7'd1;
    pick = int'(next_random(state) % 100);
    if (pick < 35)
      return {2'(next_random(state)), other, 7'(next_random(state)), next_random(state)};
    if (pick < 50)
      return {1'b1, 1'(next_random(state)), node, 7'(next_random(state)), next_random(state)};
    if (pick < 60) begin
      register = 7'(next_random(state) % 5) + REG_DECODED_HITS;
      if (next_random(state) % 2 == 0)
        register = 7'(next_random(state) % 119) + 7'h09;
      return {OP_WRITE, node, register, next_random(state)};
    end
    pick = int'(next_random(state) % 10);
    case (pick)
      0: register = REG_CONTROL;
      1: register = REG_FLUSH;
      2: register = 7'(next_random(state) % 2) + 7'h02;
      3: register = 7'(next_random(state) % 119) + 7'h09;
      default: register = 7'(next_random(state) % 5) + REG_DECODED_HITS;
    endcase
    return {OP_READ, node, register, next_random(state)};
  endfunction

  function automatic void drive();
    last_valid = sent_valid;
    last_in_reset = sent_in_reset;
    last_packet = sent_packet;
    last_ticket = sent_ticket;
    ring_rst_n = reset_cycles_left == 0;
    sent_in_reset = reset_cycles_left > 0;
    sent_ticket = -1;
    if (reset_cycles_left > 0)
      reset_cycles_left--;
    if (!sent_in_reset && queue_packet.size() > 0) begin
      sent_valid = 1'b1;
      sent_packet = queue_packet.pop_front();
      sent_ticket = queue_ticket.pop_front();
    end else if (next_random(state) % 100 < 32'(ring_traffic_percent)) begin
      sent_valid = 1'b1;
      sent_packet = background_packet(ring_node_id);
    end else begin
      sent_valid = 1'b0;
      sent_packet = 48'({next_random(state), next_random(state)});
    end
    ring_in_valid = sent_valid;
    ring_in_data = sent_packet;
  endfunction

  function automatic void check_counter(logic [6:0] register, logic [31:0] value);
    longint unsigned low;
    longint unsigned high;
    int old;
    if (!counter_bounds_on)
      return;
    old = int'((ring_cycle + 64 - 20) % 64);
    case (register)
      REG_TRIANGLES_SENT: begin
        low = history_triangles[old];
        high = seen_triangles;
      end
      REG_L1_MISSES: begin
        low = history_misses[old];
        high = seen_misses;
      end
      default: begin
        low = 0;
        high = seen_accepted;
      end
    endcase
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("ring register %h read %0d, but the ports showed %0d twenty ring cycles earlier and %0d now",
                     register, value, low, high));
  endfunction

  function automatic logic [31:0] check_read(logic [6:0] register, logic [31:0] value);
    case (register)
      REG_CONTROL:
        if (value != {30'd0, control})
          fail($sformatf("CONTROL read %h, expected %h", value, control));
      REG_FLUSH: begin
        if (value[31:1] != 0)
          fail($sformatf("FLUSH read %h, whose upper bits must be zero", value));
        if (!flush_busy && value[0])
          fail("FLUSH read 1 with no flush requested");
        if (flush_busy && !value[0] && ring_cycle <= flush_written_cycle + 1)
          fail("FLUSH read 0 in the ring cycle after a flush was written");
        if (!value[0])
          flush_busy = 0;
      end
      REG_DECODED_HITS, REG_ENCODED_HITS, REG_L1_MISSES, REG_TRIANGLES_SENT:
        check_counter(register, value);
      REG_DECODE_CYCLES:
        if (value != 0 && value != 8 && value != 16)
          fail($sformatf("DECODE_CYCLES read %0d; a window is 8 cycles with two or three lanes and 16 with one", value));
      default:
        if (value != 0)
          fail($sformatf("unused ring register %h read %h, expected 0", register, value));
    endcase
    return value;
  endfunction

  function automatic void sample();
    logic [1:0] op;
    logic [6:0] node;
    logic [6:0] register;
    logic [31:0] data;
    int entry;

    entry = int'(ring_cycle % 64);
    history_triangles[entry] = seen_triangles;
    history_misses[entry] = seen_misses;
    if (!last_known) begin
      last_known = 1'b1;
      return;
    end
    {op, node, register, data} = last_packet;
    packets_checked++;

    if (last_in_reset) begin
      if (ring_out_valid)
        fail("ring_out_valid high in the ring cycle after ring_rst_n was low");
      control = 2'b11;
      counters_on = 1;
      flush_busy = 0;
      if (last_valid)
        dropped++;
      return;
    end
    if (!last_valid) begin
      if (ring_out_valid)
        fail("ring_out_valid high after an idle ring cycle");
      return;
    end
    if (!ring_out_valid) begin
      fail($sformatf("ring packet %h was neither answered nor forwarded", last_packet));
      return;
    end

    if (op[1] || node != ring_node_id) begin
      forwarded++;
      if (ring_out_data != last_packet)
        fail($sformatf("ring packet %h forwarded as %h", last_packet, ring_out_data));
      return;
    end

    answered_here++;
    if (ring_out_data[47:32] != {op | 2'b10, node, register}) begin
      fail($sformatf("ring request %h answered with header %h", last_packet, ring_out_data[47:32]));
      return;
    end
    if (op == OP_WRITE) begin
      if (ring_out_data[31:0] != data)
        fail($sformatf("write to ring register %h echoed %h, expected %h", register, ring_out_data[31:0], data));
      if (register == REG_CONTROL) begin
        control = data[1:0];
        counters_on = data[1];
      end
      if (register == REG_FLUSH && data[0]) begin
        flush_busy = 1;
        flush_written_cycle = ring_cycle;
      end
    end else
      void'(check_read(register, ring_out_data[31:0]));
    if (last_ticket >= 0)
      answers[last_ticket] = ring_out_data[31:0];
  endfunction

  // test interface
  task automatic send(input logic [47:0] packet, output int ticket);
    ticket = next_ticket;
    next_ticket++;
    queue_packet.push_back(packet);
    queue_ticket.push_back(ticket);
  endtask

  task automatic wait_answer(input int ticket, output logic [31:0] value);
    while (!answers.exists(ticket))
      @(posedge ring_clk);
    value = answers[ticket];
    answers.delete(ticket);
  endtask

  task automatic read_register(input logic [6:0] register, output logic [31:0] value);
    int ticket;
    send({OP_READ, ring_node_id, register, next_random(state)}, ticket);
    wait_answer(ticket, value);
  endtask

  task automatic write_register(input logic [6:0] register, input logic [31:0] data);
    int ticket;
    logic [31:0] echo;
    send({OP_WRITE, ring_node_id, register, data}, ticket);
    wait_answer(ticket, echo);
  endtask

  // holds queued packets back until the first cycle after release
  task automatic pulse_reset(input int cycles);
    reset_cycles_left = cycles;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  initial begin
    state = 64'd0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    last_known = 1'b0;
    last_valid = 1'b0;
    last_in_reset = 1'b1;
    last_packet = '0;
    last_ticket = -1;
    sent_valid = 1'b0;
    sent_in_reset = 1'b1;
    sent_packet = '0;
    sent_ticket = -1;
    next_ticket = 0;
    control = 2'b11;
    flush_busy = 0;
    flush_written_cycle = 0;
    reset_cycles_left = 4;
    packets_checked = 0;
    answered_here = 0;
    forwarded = 0;
    dropped = 0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (state == 64'd0)
        state = random_state ^ 64'h0F1E_2D3C_4B5A_6978;
      #0.2;
      drive();
      #4.6;
      sample();
    end
  end

endmodule
