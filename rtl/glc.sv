module glc #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  input  logic [31:0]  req_addr,
  input  logic [15:0]  req_mask,
  input  logic [7:0]   req_tag,
  output logic         req_ready,

  output logic         tri_valid,
  output logic [95:0]  tri_vertex0,
  output logic [95:0]  tri_vertex1,
  output logic [95:0]  tri_vertex2,
  output logic [31:0]  tri_prim_id,
  output logic [7:0]   tri_tag,
  output logic         tri_last,
  output logic         tri_none,
  input  logic         tri_ready,

  output logic         miss_valid,
  output logic [31:0]  miss_addr,
  output logic [1:0]   miss_id,
  input  logic         miss_ready,

  input  logic         fill_valid,
  input  logic [1:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  input  logic [6:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // reset synchroniser and fan-out
  logic       core_reset_n;
  logic       reset_first;
  logic [5:0] reset_units;
  logic       reset_done;

  glc_reset_sync core_reset_sync (
    .clock       (core_clk),
    .port_reset_n(core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    reset_first <= !core_reset_n;
    reset_units <= {6{reset_first}};
    reset_done <= !reset_units[0];
  end

  logic reset_lookup;
  logic reset_encoded;
  logic reset_decoder;
  logic reset_vertex;
  logic reset_assembly;
  logic reset_ring;

  assign {reset_ring, reset_assembly, reset_vertex, reset_decoder, reset_encoded, reset_lookup} = reset_units;

  // port handshakes are held off from the falling edge of core_rst_n
  logic lookup_req_ready;
  logic encoded_fill_ready;
  logic encoded_miss_valid;
  logic assembly_tri_valid;

  assign req_ready = lookup_req_ready && reset_done && core_reset_n;
  assign fill_ready = encoded_fill_ready && reset_done && core_reset_n;
  assign miss_valid = encoded_miss_valid && core_reset_n;
  assign tri_valid = assembly_tri_valid && core_reset_n;

  // unit signals
  logic         hit_valid;
  logic         hit_ready;
  logic [4:0]   hit_slot;
  logic [15:0]  hit_mask;
  logic [7:0]   hit_tag;
  logic [4:0]   hit_triangle_count;
  logic [31:0]  hit_primitive_base;
  logic         assembly_busy;
  logic [4:0]   assembly_slot;

  logic         decode_valid;
  logic         decode_ready;
  logic [4:0]   decode_slot;
  logic [5:0]   decode_set;
  logic         decode_way;
  logic         done_valid;
  logic [4:0]   done_slot;
  logic [4:0]   done_triangle_count;
  logic [31:0]  done_primitive_base;

  logic         lookup_read_valid;
  logic [5:0]   lookup_read_set;
  logic         lookup_read_grant;
  logic         lookup_valid;
  logic [31:0]  lookup_address;
  logic [1:0]   lookup_locked;
  logic         lookup_hit;
  logic         lookup_allocate;
  logic         lookup_way;
  logic         fill_done_valid;
  logic [5:0]   fill_done_set;
  logic         fill_done_way;
  logic         miss_sent;
  logic         flush_clear;

  logic         encoded_read_valid;
  logic [7:0]   encoded_read_row;
  logic         encoded_read_grant;
  logic [511:0] encoded_read_data;

  logic            store_request;
  logic            store_yield;
  logic [1:0]      vertex_write_enable;
  logic [1:0][7:0] vertex_write_row;
  logic [1:0][95:0] vertex_write_data;
  logic            index_write_enable;
  logic [7:0]      index_write_row;
  logic [23:0]     index_write_data;
  logic [4:0]      decode_span;

  logic             index_read_enable;
  logic [7:0]       index_read_row;
  logic [23:0]      index_read_data;
  logic [2:0]       vertex_read_enable;
  logic [2:0][3:0]  vertex_read_index;
  logic [4:0]       vertex_read_slot;
  logic [2:0][95:0] vertex_read_data;

  logic block_enable;
  logic flush_request;
  logic flush_acknowledge;
  logic event_decoded_hit;
  logic [2:0] event_waiting_hits;
  logic event_encoded_hit;
  logic event_miss;
  logic event_triangle;

  assign event_triangle = assembly_tri_valid && tri_ready && !tri_none;

  glc_lookup lookup (
    .clock              (core_clk),
    .reset              (reset_lookup),
    .scan_enable        (scan_en),
    .req_valid          (req_valid),
    .req_addr           (req_addr),
    .req_mask           (req_mask),
    .req_tag            (req_tag),
    .req_ready          (lookup_req_ready),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_slot           (hit_slot),
    .hit_mask           (hit_mask),
    .hit_tag            (hit_tag),
    .hit_triangle_count (hit_triangle_count),
    .hit_primitive_base (hit_primitive_base),
    .assembly_busy      (assembly_busy),
    .assembly_slot      (assembly_slot),
    .decode_valid       (decode_valid),
    .decode_ready       (decode_ready),
    .decode_slot        (decode_slot),
    .decode_set         (decode_set),
    .decode_way         (decode_way),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_triangle_count(done_triangle_count),
    .done_primitive_base(done_primitive_base),
    .lookup_read_valid  (lookup_read_valid),
    .lookup_read_set    (lookup_read_set),
    .lookup_read_grant  (lookup_read_grant),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .lookup_locked      (lookup_locked),
    .lookup_hit         (lookup_hit),
    .lookup_allocate    (lookup_allocate),
    .lookup_way         (lookup_way),
    .fill_done_valid    (fill_done_valid),
    .fill_done_set      (fill_done_set),
    .fill_done_way      (fill_done_way),
    .miss_sent          (miss_sent),
    .flush_clear        (flush_clear),
    .block_enable       (block_enable),
    .flush_request      (flush_request),
    .flush_acknowledge  (flush_acknowledge),
    .event_decoded_hit  (event_decoded_hit),
    .event_waiting_hits (event_waiting_hits),
    .event_encoded_hit  (event_encoded_hit),
    .event_miss         (event_miss)
  );

  glc_encoded_store encoded_store (
    .clock             (core_clk),
    .reset             (reset_encoded),
    .scan_enable       (scan_en),
    .miss_valid        (encoded_miss_valid),
    .miss_addr         (miss_addr),
    .miss_id           (miss_id),
    .miss_ready        (miss_ready),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_ready        (encoded_fill_ready),
    .encoded_read_valid(encoded_read_valid),
    .encoded_read_row  (encoded_read_row),
    .encoded_read_grant(encoded_read_grant),
    .encoded_read_data (encoded_read_data),
    .lookup_read_valid (lookup_read_valid),
    .lookup_read_set   (lookup_read_set),
    .lookup_read_grant (lookup_read_grant),
    .lookup_valid      (lookup_valid),
    .lookup_address    (lookup_address),
    .lookup_locked     (lookup_locked),
    .lookup_hit        (lookup_hit),
    .lookup_allocate   (lookup_allocate),
    .lookup_way        (lookup_way),
    .fill_done_valid   (fill_done_valid),
    .fill_done_set     (fill_done_set),
    .fill_done_way     (fill_done_way),
    .miss_sent         (miss_sent),
    .flush_clear       (flush_clear)
  );

  glc_decoder #(
    .LANES(LANES)
  ) decoder (
    .clock              (core_clk),
    .reset              (reset_decoder),
    .scan_enable        (scan_en),
    .decode_valid       (decode_valid),
    .decode_ready       (decode_ready),
    .decode_slot        (decode_slot),
    .decode_set         (decode_set),
    .decode_way         (decode_way),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_triangle_count(done_triangle_count),
    .done_primitive_base(done_primitive_base),
    .encoded_read_valid (encoded_read_valid),
    .encoded_read_row   (encoded_read_row),
    .encoded_read_grant (encoded_read_grant),
    .encoded_read_data  (encoded_read_data),
    .store_request      (store_request),
    .store_yield        (store_yield),
    .vertex_write_enable(vertex_write_enable),
    .vertex_write_row   (vertex_write_row),
    .vertex_write_data  (vertex_write_data),
    .index_write_enable (index_write_enable),
    .index_write_row    (index_write_row),
    .index_write_data   (index_write_data),
    .decode_span        (decode_span)
  );

  glc_vertex_store vertex_store (
    .clock              (core_clk),
    .reset              (reset_vertex),
    .vertex_write_enable(vertex_write_enable),
    .vertex_write_row   (vertex_write_row),
    .vertex_write_data  (vertex_write_data),
    .index_write_enable (index_write_enable),
    .index_write_row    (index_write_row),
    .index_write_data   (index_write_data),
    .index_read_enable  (index_read_enable),
    .index_read_row     (index_read_row),
    .index_read_data    (index_read_data),
    .vertex_read_enable (vertex_read_enable),
    .vertex_read_index  (vertex_read_index),
    .vertex_read_slot   (vertex_read_slot),
    .vertex_read_data   (vertex_read_data)
  );

  glc_assembly assembly (
    .clock              (core_clk),
    .reset              (reset_assembly),
    .scan_enable        (scan_en),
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
    .tri_valid          (assembly_tri_valid),
    .tri_ready          (tri_ready),
    .tri_vertex0        (tri_vertex0),
    .tri_vertex1        (tri_vertex1),
    .tri_vertex2        (tri_vertex2),
    .tri_prim_id        (tri_prim_id),
    .tri_tag            (tri_tag),
    .tri_last           (tri_last),
    .tri_none           (tri_none)
  );

  glc_ring_node ring_node (
    .clock             (core_clk),
    .reset             (reset_ring),
    .scan_enable       (scan_en),
    .core_reset_n      (core_rst_n),
    .test_mode         (test_mode),
    .ring_clock        (ring_clk),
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
    .decode_done       (done_valid),
    .block_enable      (block_enable),
    .flush_request     (flush_request),
    .flush_acknowledge (flush_acknowledge)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
