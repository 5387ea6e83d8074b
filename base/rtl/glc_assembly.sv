module glc_assembly #(
  parameter int QUEUE_ENTRIES = 6
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             hit_valid,
  output logic             hit_ready,
  input  logic [4:0]       hit_slot,
  input  logic [15:0]      hit_mask,
  input  logic [7:0]       hit_tag,
  input  logic [4:0]       hit_triangle_count,
  input  logic [31:0]      hit_primitive_base,

  input  logic             store_request,
  output logic             store_yield,

  output logic             index_read_enable,
  output logic [7:0]       index_read_row,
  input  logic [23:0]      index_read_data,
  output logic [2:0]       vertex_read_enable,
  output logic [2:0][3:0]  vertex_read_index,
  output logic [4:0]       vertex_read_slot,
  input  logic [2:0][95:0] vertex_read_data,

  output logic             assembly_busy,
  output logic [4:0]       assembly_slot,

  output logic             tri_valid,
  input  logic             tri_ready,
  output logic [95:0]      tri_vertex0,
  output logic [95:0]      tri_vertex1,
  output logic [95:0]      tri_vertex2,
  output logic [31:0]      tri_prim_id,
  output logic [7:0]       tri_tag,
  output logic             tri_last,
  output logic             tri_none
);

  localparam int BUFFER_ENTRIES = QUEUE_ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_ENTRIES);
  localparam int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(QUEUE_ENTRIES + 1);

  typedef struct packed {
    logic [2:0][95:0] vertex;
    logic [31:0]      primitive_id;
    logic [7:0]       tag;
  } triangle_t;

  function automatic logic [3:0] first_set(input logic [15:0] mask);
    first_set = '0;
    for (int t = 15; t >= 0; t--) begin
      if (mask[t]) begin
        first_set = 4'(t);
      end
    end
  endfunction

  // triangles selected by the new request
  logic [15:0] count_mask;
  logic [15:0] hit_selection;
  logic        hit_none;
  logic [3:0]  hit_first;
  logic [15:0] hit_remaining;
  logic        hit_last;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      count_mask[t] = 5'(t) < hit_triangle_count;
    end
  end

  assign hit_selection = hit_mask & count_mask;
  assign hit_none = hit_selection == '0;
  assign hit_first = first_set(hit_selection);
  assign hit_remaining = hit_selection & (hit_selection - 16'd1);
  assign hit_last = hit_remaining == '0;

  // current request
  logic        current_valid;
  logic        current_none;
  logic [15:0] current_mask;
  logic [4:0]  current_slot;
  logic [7:0]  current_tag;
  logic [31:0] current_base;
  logic [3:0]  current_first;
  logic [15:0] current_remaining;
  logic        current_last;

  assign current_first = first_set(current_mask);
  assign current_remaining = current_mask & (current_mask - 16'd1);
  assign current_last = current_remaining == '0;

  // an idle assembly issues straight from hit_* in the transfer cycle
  logic        source_valid;
  logic        source_none;
  logic [3:0]  source_triangle;
  logic [15:0] source_remaining;
  logic        source_last;
  logic [4:0]  source_slot;
  logic [7:0]  source_tag;
  logic [31:0] source_base;

  always_comb begin
    if (current_valid) begin
      source_valid = 1'b1;
      source_none = current_none;
      source_triangle = current_first;
      source_remaining = current_remaining;
      source_last = current_last;
      source_slot = current_slot;
      source_tag = current_tag;
      source_base = current_base;
    end else begin
      source_valid = hit_valid;
      source_none = hit_none;
      source_triangle = hit_first;
      source_remaining = hit_remaining;
      source_last = hit_last;
      source_slot = hit_slot;
      source_tag = hit_tag;
      source_base = hit_primitive_base;
    end
  end

  // issue
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_available;
  logic                   credit_return;
  logic                   issue;
  logic                   current_issue;
  logic                   direct_read;
  logic                   take_hit;

  // hit_ready and the loads below use only registered state and hit_valid, so the
  // triangle selection of a new request stays off their paths
  assign current_issue = current_valid && credit_available && (current_none || !store_request);
  assign issue = current_valid ? current_issue : hit_valid && credit_available && (hit_none || !store_request);
  assign hit_ready = !current_valid || (current_issue && current_last);
  assign take_hit = hit_valid && hit_ready;

  assign index_read_enable = issue && !source_none;
  assign index_read_row = {source_slot, source_triangle[3:1]};

  // A request that selects nothing has an empty mask either way, so the choice of
  // mask for a new request ignores hit_none.
  assign direct_read = credit_available && !store_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_none <= 1'b0;
      current_mask <= '0;
    end else if (current_valid) begin
      if (take_hit) begin
        current_valid <= 1'b1;
        current_none <= hit_none;
        current_mask <= hit_selection;
      end else if (current_issue) begin
        current_valid <= !current_last;
        current_none <= 1'b0;
        current_mask <= current_remaining;
      end
    end else if (hit_valid) begin
      current_valid <= !(issue && hit_last);
      current_none <= hit_none && !issue;
      current_mask <= direct_read ? hit_remaining : hit_selection;
    end
  end

  always_ff @(posedge clock) begin
    if (take_hit) begin
      current_slot <= hit_slot;
      current_tag <= hit_tag;
      current_base <= hit_primitive_base;
    end
  end

  // store hand-back after a decode window
  logic keep_store;

  always_ff @(posedge clock) begin
    if (reset) begin
      keep_store <= 1'b0;
    end else if (store_request) begin
      keep_store <= 1'b1;
    end else if (!current_valid || (current_issue && current_last)) begin
      keep_store <= 1'b0;
    end
  end

  assign store_yield = !(keep_store && current_valid);

  // index data cycle
  logic        read_valid;
  logic        read_none;
  logic        read_last;
  logic [4:0]  read_slot;
  logic [3:0]  read_triangle;
  logic [7:0]  read_tag;
  logic [31:0] read_base;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // The read fields load whenever a triangle could issue, so their enable does not
  // wait for the selection of a new request. Only read_valid says that a read was issued.
  always_ff @(posedge clock) begin
    if (source_valid && credit_available) begin
      read_none <= source_none;
      read_last <= source_last;
      read_slot <= source_slot;
      read_triangle <= source_triangle;
      read_tag <= source_tag;
      read_base <= source_base;
    end
  end

  logic [11:0] read_corners;

  assign read_corners = read_triangle[0] ? index_read_data[23:12] : index_read_data[11:0];
  assign vertex_read_enable = {3{read_valid && !read_none}};
  assign vertex_read_slot = read_slot;

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      vertex_read_index[corner] = read_corners[4*corner +: 4];
    end
  end


  // vertex data cycle
  logic        data_valid;
  logic        data_none;
  logic        data_last;
  logic [7:0]  data_tag;
  logic [31:0] data_primitive;

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      data_none <= read_none;
      data_last <= read_last;
      data_tag <= read_tag;
      data_primitive <= read_none ? 32'd0 : read_base + 32'(read_triangle);
    end
  end

  // Bank data goes into a buffer entry as it is, and into the head through one
  // and-or level that also zeroes a none beat, to keep the path from the banks short.
  triangle_t incoming;

  assign incoming.vertex = vertex_read_data;
  assign incoming.primitive_id = data_primitive;
  assign incoming.tag = data_tag;

  // output queue, a head register on the port with a buffer behind it
  logic                    head_free;
  logic                    head_load;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic [BUFFER_ENTRIES-1:0] buffer_read;
  logic [POINTER_BITS-1:0] buffer_write;
  logic                    buffer_empty;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic [BUFFER_ENTRIES-1:0] buffer_last;
  logic [BUFFER_ENTRIES-1:0] buffer_none;
  triangle_t [BUFFER_ENTRIES-1:0] buffer;
  triangle_t               head;

  assign buffer_empty = buffer_count == '0;
  assign head_free = !tri_valid || tri_ready;
  assign head_load = head_free && (!buffer_empty || data_valid);
  assign buffer_pop = head_free && !buffer_empty;
  assign buffer_push = data_valid && !(head_free && buffer_empty);

  // an arriving triangle is always written at the tail, and the tail only moves if it stays
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_read <= BUFFER_ENTRIES'(1);
      buffer_write <= '0;
    end else begin
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
      if (buffer_push) begin
        buffer_write <= buffer_write == POINTER_BITS'(BUFFER_ENTRIES - 1) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= {buffer_read[BUFFER_ENTRIES-2:0], buffer_read[BUFFER_ENTRIES-1]};
      end
    end
  end

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : gen_buffer
    logic entry_write;
    logic entry_clock;

    assign entry_write = data_valid && buffer_write == POINTER_BITS'(entry);

    glc_clock_gate entry_gate (
      .clock      (clock),
      .enable     (entry_write),
      .test_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    triangle_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign buffer[entry] = stored;

    always_ff @(posedge clock) begin
      if (entry_write) begin
        buffer_last[entry] <= data_last;
        buffer_none[entry] <= data_none;
      end
    end
  end

  logic head_clock;

  glc_clock_gate head_gate (
    .clock      (clock),
    .enable     (head_load),
    .test_enable(scan_enable),
    .gated_clock(head_clock)
  );

  // The read pointer is one-hot, so each of its bits selects one entry of the
  // wide read multiplexer instead of every entry.
  triangle_t buffer_head;
  logic      buffer_head_last;
  logic      buffer_head_none;
  logic      head_from_data;
  logic      head_from_buffer;

  always_comb begin
    buffer_head = '0;
    buffer_head_last = 1'b0;
    buffer_head_none = 1'b0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      buffer_head = buffer_head | ({$bits(triangle_t){buffer_read[entry]}} & buffer[entry]);
      buffer_head_last = buffer_head_last || (buffer_read[entry] && buffer_last[entry]);
      buffer_head_none = buffer_head_none || (buffer_read[entry] && buffer_none[entry]);
    end
  end

  assign head_from_data = buffer_empty && !data_none;
  assign head_from_buffer = !buffer_empty && !buffer_head_none;

  always_ff @(posedge head_clock) begin
    head.vertex <= ({288{head_from_data}} & incoming.vertex) | ({288{head_from_buffer}} & buffer_head.vertex);
    head.primitive_id <= buffer_empty ? incoming.primitive_id : buffer_head.primitive_id;
    head.tag <= buffer_empty ? incoming.tag : buffer_head.tag;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tri_valid <= 1'b0;
    end else if (head_free) begin
      tri_valid <= !buffer_empty || data_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tri_last <= 1'b0;
      tri_none <= 1'b0;
    end else if (head_load) begin
      tri_last <= buffer_empty ? data_last : buffer_head_last;
      tri_none <= buffer_empty ? data_none : buffer_head_none;
    end
  end

  // busy until the last triangle has left the port, so that a flush drains the queue too
  assign assembly_busy = current_valid || read_valid || data_valid || tri_valid || !buffer_empty;
  assign assembly_slot = current_valid ? current_slot : read_slot;

  assign tri_vertex0 = head.vertex[0];
  assign tri_vertex1 = head.vertex[1];
  assign tri_vertex2 = head.vertex[2];
  assign tri_prim_id = head.primitive_id;
  assign tri_tag = head.tag;

  // one credit per queue entry, returned a cycle after the pop
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= tri_valid && tri_ready;
    end
  end

  // both counts are formed ahead of issue, which selects one of them last
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_used;

  assign credits_kept = credits + CREDIT_BITS'(credit_return);
  assign credits_used = credits_kept - CREDIT_BITS'(1);
  assign credits_next = issue ? credits_used : credits_kept;

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= CREDIT_BITS'(QUEUE_ENTRIES);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= issue ? (credits_used != '0) : (credits_kept != '0);
    end
  end

  credit_bound: assert property (@(posedge clock) disable iff (reset) credits <= CREDIT_BITS'(QUEUE_ENTRIES));
  no_overflow: assert property (@(posedge clock) disable iff (reset) !(buffer_push && buffer_count == COUNT_BITS'(BUFFER_ENTRIES)));
  no_read_in_window: assert property (@(posedge clock) disable iff (reset) !(index_read_enable && store_request));

endmodule
