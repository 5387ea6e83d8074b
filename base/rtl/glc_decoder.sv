module glc_decoder #(
  parameter int LANES = 2
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             decode_valid,
  output logic             decode_ready,
  input  logic [4:0]       decode_slot,
  input  logic [5:0]       decode_set,
  input  logic             decode_way,

  output logic             done_valid,
  output logic [4:0]       done_slot,
  output logic [4:0]       done_triangle_count,
  output logic [31:0]      done_primitive_base,

  output logic             encoded_read_valid,
  output logic [7:0]       encoded_read_row,
  input  logic             encoded_read_grant,
  input  logic [511:0]     encoded_read_data,

  output logic             store_request,
  input  logic             store_yield,
  output logic [1:0]       vertex_write_enable,
  output logic [1:0][7:0]  vertex_write_row,
  output logic [1:0][95:0] vertex_write_data,
  output logic             index_write_enable,
  output logic [7:0]       index_write_row,
  output logic [23:0]      index_write_data,
  output logic [4:0]       decode_span
);

  localparam int STEPS = (LANES == 1) ? 16 : 8;

  typedef enum logic [2:0] {
    IDLE,
    READ_LOW,
    READ_HIGH,
    WAIT_STORE,
    RUN
  } state_t;

  state_t      state;
  logic [4:0]  slot;
  logic [5:0]  set;
  logic        way;
  logic [1:0]  read_return;
  logic        triangles_loaded;
  logic        input_active;
  logic [3:0]  input_step;
  logic [3:0]  write_step;
  logic        write_window;
  logic [4:0]  span_count;
  logic [3:0]  index_step;
  logic [3:0]  running_index;
  logic        write_now;
  logic        last_write;
  logic        index_due;
  logic        accept;
  logic        store_start;

  logic [LANES-1:0]       lane_input_valid;
  logic [LANES-1:0][35:0] lane_delta;
  logic [LANES-1:0]       lane_due;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][95:0] lane_vertex;

  // staging register
  // The vertex deltas shift down by one step of vertices each input cycle, so
  // every lane reads fixed bits instead of a wide multiplexer.
  localparam int STEP_BITS = (LANES == 1) ? 36 : 72;

  logic [95:0]  anchor;
  logic [7:0]   exponent;
  logic [4:0]   triangle_count;
  logic [31:0]  primitive_base;
  logic [351:0] delta_low;
  logic [223:0] delta_high;
  logic [223:0] delta_high_source;
  logic [191:0] triangles;
  logic         header_clock;
  logic         delta_low_clock;
  logic         delta_high_clock;
  logic         triangle_clock;

  glc_clock_gate header_gate (
    .clock(clock),
    .enable(read_return[0]),
    .test_enable(scan_enable),
    .gated_clock(header_clock)
  );

  glc_clock_gate delta_low_gate (
    .clock(clock),
    .enable(read_return[0] || input_active),
    .test_enable(scan_enable),
    .gated_clock(delta_low_clock)
  );

  glc_clock_gate delta_high_gate (
    .clock(clock),
    .enable(read_return[1] || input_active),
    .test_enable(scan_enable),
    .gated_clock(delta_high_clock)
  );

  glc_clock_gate triangle_gate (
    .clock(clock),
    .enable(read_return[1] || triangles_loaded || index_due),
    .test_enable(scan_enable),
    .gated_clock(triangle_clock)
  );

  always_ff @(posedge header_clock) begin
    anchor <= encoded_read_data[95:0];
    exponent <= encoded_read_data[103:96];
    triangle_count <= encoded_read_data[113:109];
    primitive_base <= encoded_read_data[159:128];
  end

  // the upper half can arrive in the first input cycle, so it shifts as it loads
  assign delta_high_source = read_return[1] ? encoded_read_data[223:0] : delta_high;

  always_ff @(posedge delta_low_clock) begin
    if (read_return[0]) begin
      delta_low <= encoded_read_data[511:160];
    end else begin
      delta_low <= {delta_high_source[STEP_BITS-1:0], delta_low[351:STEP_BITS]};
    end
  end

  always_ff @(posedge delta_high_clock) begin
    if (input_active) begin
      delta_high <= {STEP_BITS'(0), delta_high_source[223:STEP_BITS]};
    end else begin
      delta_high <= delta_high_source;
    end
  end

  // Triangle pairs shift down one pair a step, like the deltas. The first pair
  // leaves in the cycle after the load, to have its sums ready for the first step.
  always_ff @(posedge triangle_clock) begin
    if (read_return[1]) begin
      triangles <= encoded_read_data[415:224];
    end else begin
      triangles <= {24'd0, triangles[191:24]};
    end
  end

  // command and encoded reads
  assign decode_ready = (state == IDLE) || last_write;
  assign accept = decode_valid && decode_ready;
  assign encoded_read_valid = (state == READ_LOW) || (state == READ_HIGH);
  assign encoded_read_row = {set, way, state == READ_HIGH};
  assign store_start = ((state == READ_HIGH) && encoded_read_grant) || (state == WAIT_STORE);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      read_return <= 2'b00;
      triangles_loaded <= 1'b0;
      store_request <= 1'b0;
    end else begin
      read_return <= {(state == READ_HIGH) && encoded_read_grant, (state == READ_LOW) && encoded_read_grant};
      triangles_loaded <= read_return[1];

      case (state)
        IDLE: begin
          if (accept) begin
            state <= READ_LOW;
          end
        end
        READ_LOW: begin
          if (encoded_read_grant) begin
            state <= READ_HIGH;
          end
        end
        READ_HIGH, WAIT_STORE: begin
          if (store_start && store_yield) begin
            state <= RUN;
            store_request <= 1'b1;
          end else if (store_start) begin
            state <= WAIT_STORE;
          end
        end
        RUN: begin
          if (last_write && accept) begin
            state <= READ_LOW;
            store_request <= 1'b0;
          end else if (last_write) begin
            state <= IDLE;
            store_request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      slot <= decode_slot;
      set <= decode_set;
      way <= decode_way;
    end
  end

  // lane inputs
  always_ff @(posedge clock) begin
    if (reset) begin
      input_active <= 1'b0;
      input_step <= '0;
    end else if (store_start && store_yield) begin
      input_active <= 1'b1;
      input_step <= '0;
    end else if (input_active) begin
      input_active <= (input_step != 4'(STEPS - 1));
      input_step <= input_step + 4'd1;
    end
  end

  if (LANES == 1) begin : one_lane
    assign lane_input_valid = input_active;
    assign lane_delta[0] = delta_low[35:0];
  end else if (LANES == 2) begin : two_lanes
    assign lane_input_valid = {2{input_active}};
    assign lane_delta[0] = delta_low[35:0];
    assign lane_delta[1] = delta_low[71:36];
  end else begin : three_lanes
    // Vertices go round the lanes, two a step, so the even vertex of step j
    // takes lane 2j mod 3 and the odd one the next lane.
    logic [1:0] even_lane;
    logic [1:0] odd_lane;

    assign odd_lane = (even_lane == 2'd2) ? 2'd0 : even_lane + 2'd1;

    always_ff @(posedge clock) begin
      if (!input_active) begin
        even_lane <= 2'd0;
      end else begin
        even_lane <= (even_lane == 2'd0) ? 2'd2 : even_lane - 2'd1;
      end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : lane_select
      assign lane_input_valid[lane] = input_active && ((even_lane == 2'(lane)) || (odd_lane == 2'(lane)));
      assign lane_delta[lane] = (even_lane == 2'(lane)) ? delta_low[35:0] : delta_low[71:36];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : vertex_lane
    glc_vertex_lane datapath (
      .clock(clock),
      .reset(reset),
      .scan_enable(scan_enable),
      .input_valid(lane_input_valid[lane]),
      .anchor(anchor),
      .exponent(exponent),
      .delta(lane_delta[lane]),
      .vertex_due(lane_due[lane]),
      .vertex_valid(lane_valid[lane]),
      .vertex(lane_vertex[lane])
    );
  end

  // vertex writes
  assign write_now = |lane_valid;
  assign last_write = write_now && (write_step == 4'(STEPS - 1));

  always_ff @(posedge clock) begin
    if (reset) begin
      write_step <= '0;
    end else if (last_write) begin
      write_step <= '0;
    end else if (write_now) begin
      write_step <= write_step + 4'd1;
    end
  end

  if (LANES == 1) begin : one_lane_write
    assign vertex_write_enable = {write_step[0], !write_step[0]} & {2{write_now}};
    assign vertex_write_row[0] = {slot, write_step[3:1]};
    assign vertex_write_row[1] = {slot, write_step[3:1]};
    assign vertex_write_data[0] = lane_vertex[0];
    assign vertex_write_data[1] = lane_vertex[0];
  end else if (LANES == 2) begin : two_lane_write
    assign vertex_write_enable = {2{write_now}};
    assign vertex_write_row[0] = {slot, write_step[2:0]};
    assign vertex_write_row[1] = {slot, write_step[2:0]};
    assign vertex_write_data[0] = lane_vertex[0];
    assign vertex_write_data[1] = lane_vertex[1];
  end else begin : three_lane_write
    // the same rotation as the inputs, restarted at the first write
    logic [1:0] even_lane;
    logic [1:0] odd_lane;

    assign odd_lane = (even_lane == 2'd2) ? 2'd0 : even_lane + 2'd1;

    always_ff @(posedge clock) begin
      if (!write_now) begin
        even_lane <= 2'd0;
      end else begin
        even_lane <= (even_lane == 2'd0) ? 2'd2 : even_lane - 2'd1;
      end
    end

    assign vertex_write_enable = {2{write_now}};
    assign vertex_write_row[0] = {slot, write_step[2:0]};
    assign vertex_write_row[1] = {slot, write_step[2:0]};
    assign vertex_write_data[0] = lane_vertex[even_lane];
    assign vertex_write_data[1] = lane_vertex[odd_lane];
  end

  // index loop, one step ahead of each of the first eight write steps
  // The deltas of each pair are summed among themselves a step ahead, so the loop
  // from one running index to the next is a single 4-bit add.
  logic [5:0][3:0] pair_delta;
  logic [3:0]      first_two;
  logic [3:0]      middle_two;
  logic [3:0]      last_two;
  logic [5:0][3:0] pair_sum;
  logic [5:0][3:0] pair_offset;
  logic [5:0][3:0] corner_index;

  assign index_due = (|lane_due) && !index_step[3];
  assign pair_delta = triangles[23:0];

  assign first_two = pair_delta[0] + pair_delta[1];
  assign middle_two = pair_delta[2] + pair_delta[3];
  assign last_two = pair_delta[4] + pair_delta[5];

  assign pair_sum[0] = pair_delta[0];
  assign pair_sum[1] = first_two;
  assign pair_sum[2] = first_two + pair_delta[2];
  assign pair_sum[3] = first_two + middle_two;
  assign pair_sum[4] = pair_sum[3] + pair_delta[4];
  assign pair_sum[5] = pair_sum[3] + last_two;

  always_ff @(posedge clock) begin
    if (triangles_loaded || index_due) begin
      pair_offset <= pair_sum;
    end
  end

  always_comb begin
    for (int corner = 0; corner < 6; corner++) begin
      corner_index[corner] = running_index + pair_offset[corner];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      index_step <= '0;
      running_index <= '0;
      index_write_enable <= 1'b0;
    end else if (store_start && store_yield) begin
      index_step <= '0;
      running_index <= '0;
    end else begin
      index_write_enable <= index_due;
      if (index_due) begin
        index_step <= index_step + 4'd1;
        running_index <= corner_index[5];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (index_due) begin
      index_write_row <= {slot, index_step[2:0]};
      index_write_data <= corner_index;
    end
  end

  // done and decode span
  always_ff @(posedge clock) begin
    if (reset) begin
      done_valid <= 1'b0;
      write_window <= 1'b0;
      span_count <= '0;
      decode_span <= '0;
    end else begin
      done_valid <= last_write;
      write_window <= (write_now || write_window) && !last_write;
      if (last_write) begin
        span_count <= '0;
        decode_span <= span_count + 5'd1;
      end else if (write_now || write_window) begin
        span_count <= span_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (last_write) begin
      done_slot <= slot;
    end
  end

  // the staging register keeps the header until the next block is read
  assign done_triangle_count = (triangle_count > 5'd16) ? 5'd16 : triangle_count;
  assign done_primitive_base = primitive_base;

endmodule
