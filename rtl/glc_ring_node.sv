module glc_ring_node (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        core_reset_n,
  input  logic        test_mode,

  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic [6:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        event_decoded_hit,
  input  logic [2:0]  event_waiting_hits,
  input  logic        event_encoded_hit,
  input  logic        event_miss,
  input  logic        event_triangle,
  input  logic [4:0]  decode_span,
  input  logic        decode_done,

  output logic        block_enable,
  output logic        flush_request,
  input  logic        flush_acknowledge
);

  localparam logic [6:0] REGISTER_CONTROL = 7'h00;
  localparam logic [6:0] REGISTER_FLUSH = 7'h01;
  localparam logic [6:0] REGISTER_DECODED_HITS = 7'h04;
  localparam logic [6:0] REGISTER_ENCODED_HITS = 7'h05;
  localparam logic [6:0] REGISTER_L1_MISSES = 7'h06;
  localparam logic [6:0] REGISTER_TRIANGLES_SENT = 7'h07;
  localparam logic [6:0] REGISTER_DECODE_CYCLES = 7'h08;

  typedef struct packed {
    logic [31:0] decoded_hits;
    logic [31:0] encoded_hits;
    logic [31:0] l1_misses;
    logic [31:0] triangles_sent;
    logic [4:0]  decode_cycles;
  } counters_t;

  // crossings into the core domain
  logic [1:0] control;
  logic       flush_send;
  logic       snapshot_acknowledge;
  logic       counter_enable;
  logic       snapshot_acknowledge_core;

  glc_sync #(
    .WIDTH       (4),
    .RESET_ENABLE(1'b0)
  ) core_sync (
    .clock   (clock),
    .reset   (1'b0),
    .data_in ({snapshot_acknowledge, flush_send, control}),
    .data_out({snapshot_acknowledge_core, flush_request, counter_enable, block_enable})
  );

  // event capture
  logic [3:0] decoded_hits_seen;
  logic encoded_hit_seen;
  logic miss_seen;
  logic triangle_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      decoded_hits_seen <= '0;
      encoded_hit_seen <= 1'b0;
      miss_seen <= 1'b0;
      triangle_seen <= 1'b0;
    end else begin
      decoded_hits_seen <= counter_enable ? {3'b000, event_decoded_hit} + {1'b0, event_waiting_hits} : '0;
      encoded_hit_seen <= event_encoded_hit && counter_enable;
      miss_seen <= event_miss && counter_enable;
      triangle_seen <= event_triangle && counter_enable;
    end
  end

  // counters
  counters_t counts;

  always_ff @(posedge clock) begin
    if (reset) begin
      counts <= '0;
    end else begin
      counts.decoded_hits <= counts.decoded_hits + 32'(decoded_hits_seen);
      counts.encoded_hits <= counts.encoded_hits + 32'(encoded_hit_seen);
      counts.l1_misses <= counts.l1_misses + 32'(miss_seen);
      counts.triangles_sent <= counts.triangles_sent + 32'(triangle_seen);
      // a window counts when counter_enable is 1 in the cycle in which its span arrives
      if (counter_enable && decode_done && decode_span > counts.decode_cycles) begin
        counts.decode_cycles <= decode_span;
      end
    end
  end

  // snapshot sender, held stable while the request is high
  logic      snapshot_request;
  logic      snapshot_load;
  logic      snapshot_clock;
  counters_t snapshot;

  assign snapshot_load = !reset && !snapshot_request && !snapshot_acknowledge_core;

  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_acknowledge_core) begin
      snapshot_request <= 1'b0;
    end
  end

  glc_clock_gate snapshot_gate (
    .clock      (clock),
    .enable     (snapshot_load),
    .test_enable(scan_enable),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= counts;
  end

  // core reset into the ring domain
  logic core_reset_ring_n;
  logic core_reset_ring_first;
  logic core_reset_ring;

  glc_reset_sync ring_reset_sync (
    .clock       (ring_clock),
    .port_reset_n(core_reset_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_ring_n)
  );

  // the synchroniser asserts asynchronously, so its output is taken through two more flops first
  always_ff @(posedge ring_clock) begin
    core_reset_ring_first <= !core_reset_ring_n;
    core_reset_ring <= core_reset_ring_first;
  end

  // crossings into the ring domain
  logic snapshot_request_ring;
  logic flush_acknowledge_ring;

  glc_sync #(
    .WIDTH       (2),
    .RESET_ENABLE(1'b0)
  ) ring_sync (
    .clock   (ring_clock),
    .reset   (1'b0),
    .data_in ({flush_acknowledge, snapshot_request}),
    .data_out({flush_acknowledge_ring, snapshot_request_ring})
  );

  // snapshot receiver
  logic      shadow_capture;
  counters_t shadow;

  assign shadow_capture = snapshot_request_ring && !snapshot_acknowledge;

  always_ff @(posedge ring_clock) begin
    if (core_reset_ring) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_ring;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (core_reset_ring) begin
      shadow <= '0;
    end else if (shadow_capture) begin
      shadow <= snapshot;
    end
  end

  // packet decode
  logic [1:0]  packet_op;
  logic [6:0]  packet_node;
  logic [6:0]  packet_register;
  logic [31:0] packet_data;
  logic        packet_mine;
  logic        packet_write;

  assign {packet_op, packet_node, packet_register, packet_data} = ring_in_data;
  assign packet_mine = ring_in_valid && !packet_op[1] && packet_node == ring_node_id;
  assign packet_write = packet_mine && packet_op[0];

  // ring registers
  logic flush_pending;
  logic flush_write;

  assign flush_write = packet_write && packet_register == REGISTER_FLUSH && packet_data[0];

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      control <= 2'b11;
    end else if (packet_write && packet_register == REGISTER_CONTROL) begin
      control <= packet_data[1:0];
    end
  end

  // a write during a flush joins it, and a core reset sends a flush under way again
  logic flush_busy;
  logic flush_start;
  logic flush_done;

  assign flush_start = flush_pending && !flush_send && !flush_acknowledge_ring && !core_reset_ring;
  assign flush_done = flush_send && flush_acknowledge_ring;

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      flush_pending <= 1'b0;
    end else if (flush_start) begin
      flush_pending <= 1'b0;
    end else if (flush_write && !flush_busy) begin
      flush_pending <= 1'b1;
    end else if (core_reset_ring && flush_busy) begin
      flush_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      flush_busy <= 1'b0;
    end else if (flush_start) begin
      flush_busy <= 1'b1;
    end else if (flush_done || core_reset_ring) begin
      flush_busy <= 1'b0;
    end
  end

  // flush sender, which a ring reset leaves to finish a handshake that the core has started
  always_ff @(posedge ring_clock) begin
    if (core_reset_ring) begin
      flush_send <= 1'b0;
    end else if (flush_start) begin
      flush_send <= 1'b1;
    end else if (flush_done) begin
      flush_send <= 1'b0;
    end
  end

  // responses
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (packet_register)
      REGISTER_CONTROL: read_data = {30'd0, control};
      REGISTER_FLUSH: read_data = {31'd0, flush_pending || flush_busy};
      REGISTER_DECODED_HITS: read_data = shadow.decoded_hits;
      REGISTER_ENCODED_HITS: read_data = shadow.encoded_hits;
      REGISTER_L1_MISSES: read_data = shadow.l1_misses;
      REGISTER_TRIANGLES_SENT: read_data = shadow.triangles_sent;
      REGISTER_DECODE_CYCLES: read_data = {27'd0, shadow.decode_cycles};
      default: read_data = '0;
    endcase
    if (core_reset_ring && packet_register != REGISTER_CONTROL && packet_register != REGISTER_FLUSH) begin
      read_data = '0;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_in_valid) begin
      if (packet_mine) begin
        ring_out_data <= {1'b1, packet_op[0], packet_node, packet_register, packet_write ? packet_data : read_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
