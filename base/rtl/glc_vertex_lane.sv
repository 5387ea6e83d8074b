module glc_vertex_lane (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        input_valid,
  input  logic [95:0] anchor,
  input  logic [7:0]  exponent,
  input  logic [35:0] delta,
  output logic        vertex_due,
  output logic        vertex_valid,
  output logic [95:0] vertex
);

  localparam int STAGES = 4;

  // Leading zeros by a tree of pairs. Every probe ends in ones, so the tree
  // needs no case for an empty probe.
  function automatic logic [3:0] leading_zeros_16(logic [15:0] probe);
    logic [7:0] pair_zero;
    logic [7:0] pair_count;
    logic [3:0] quad_zero;
    logic [7:0] quad_count;
    logic [5:0] octet_count;
    for (int group = 0; group < 8; group++) begin
      pair_zero[group] = (probe[2*group +: 2] == 2'b00);
      pair_count[group] = !probe[2*group + 1];
    end
    for (int group = 0; group < 4; group++) begin
      quad_zero[group] = pair_zero[2*group + 1] && pair_zero[2*group];
      quad_count[2*group +: 2] = pair_zero[2*group + 1] ? {1'b1, pair_count[2*group]}
                                                        : {1'b0, pair_count[2*group + 1]};
    end
    for (int group = 0; group < 2; group++) begin
      octet_count[3*group +: 3] = quad_zero[2*group + 1] ? {1'b1, quad_count[4*group +: 2]}
                                                         : {1'b0, quad_count[4*group + 2 +: 2]};
    end
    return (quad_zero[3] && quad_zero[2]) ? {1'b1, octet_count[2:0]} : {1'b0, octet_count[5:3]};
  endfunction

  function automatic logic [4:0] leading_zeros_32(logic [31:0] probe);
    logic [15:0] pair_zero;
    logic [15:0] pair_count;
    logic [7:0]  quad_zero;
    logic [15:0] quad_count;
    logic [3:0]  octet_zero;
    logic [11:0] octet_count;
    logic [7:0]  half_count;
    for (int group = 0; group < 16; group++) begin
      pair_zero[group] = (probe[2*group +: 2] == 2'b00);
      pair_count[group] = !probe[2*group + 1];
    end
    for (int group = 0; group < 8; group++) begin
      quad_zero[group] = pair_zero[2*group + 1] && pair_zero[2*group];
      quad_count[2*group +: 2] = pair_zero[2*group + 1] ? {1'b1, pair_count[2*group]}
                                                        : {1'b0, pair_count[2*group + 1]};
    end
    for (int group = 0; group < 4; group++) begin
      octet_zero[group] = quad_zero[2*group + 1] && quad_zero[2*group];
      octet_count[3*group +: 3] = quad_zero[2*group + 1] ? {1'b1, quad_count[4*group +: 2]}
                                                         : {1'b0, quad_count[4*group + 2 +: 2]};
    end
    for (int group = 0; group < 2; group++) begin
      half_count[4*group +: 4] = octet_zero[2*group + 1] ? {1'b1, octet_count[6*group +: 3]}
                                                         : {1'b0, octet_count[6*group + 3 +: 3]};
    end
    return (octet_zero[3] && octet_zero[2]) ? {1'b1, half_count[3:0]} : {1'b0, half_count[7:4]};
  endfunction

  // stage valid bits
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], input_valid};
    end
  end

  assign vertex_due = stage_valid[STAGES-2];
  assign vertex_valid = stage_valid[STAGES-1];

  // one clock gate per stage
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] stage_enable;

  assign stage_enable = {stage_valid[STAGES-2:0], input_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : stage_gate
    glc_clock_gate gate (
      .clock(clock),
      .enable(stage_enable[stage]),
      .test_enable(scan_enable),
      .gated_clock(stage_clock[stage])
    );
  end

  // The anchor and exponent hold for the whole block, so later stages read them
  // directly instead of carrying them down the pipeline.
  for (genvar component = 0; component < 3; component++) begin : component_path
    logic [31:0] anchor_bits;
    logic        anchor_sign;
    logic [7:0]  anchor_exponent;
    logic        anchor_nan;
    logic        anchor_infinite;
    logic [23:0] anchor_significand;
    logic [7:0]  anchor_scale;
    logic [8:0]  exponent_gap;
    logic        gap_above;
    logic        gap_below;
    logic        saturate_rise;
    logic        saturate_fall;

    assign anchor_bits = anchor[32*component +: 32];
    assign anchor_sign = anchor_bits[31];
    assign anchor_exponent = anchor_bits[30:23];
    assign anchor_nan = (anchor_exponent == 8'hff) && (anchor_bits[22:0] != '0);
    assign anchor_infinite = (anchor_exponent == 8'hff) && (anchor_bits[22:0] == '0);
    assign anchor_significand = {anchor_exponent != 8'h00, anchor_bits[22:0]};
    assign anchor_scale = (anchor_exponent == 8'h00) ? 8'd1 : anchor_exponent;
    assign exponent_gap = {1'b0, exponent} - {1'b0, anchor_scale};
    assign gap_above = !exponent_gap[8] && (exponent_gap >= 9'd12);
    assign gap_below = exponent_gap[8] || (exponent_gap == 9'd0);
    assign saturate_rise = !exponent_gap[8] && (exponent_gap >= 9'd43);
    assign saturate_fall = exponent_gap[8] && (exponent_gap <= 9'h1e0);

    // stage 1, delta magnitude, leading zeros and alignment
    logic [11:0] delta_bits;
    logic        delta_sign;
    logic [11:0] delta_magnitude;
    logic [15:0] delta_probe;
    logic [3:0]  delta_lead;
    logic        delta_larger;
    logic [5:0]  rise;
    logic [5:0]  fall;
    logic [4:0]  alignment;

    assign delta_bits = delta[12*component +: 12];
    assign delta_sign = delta_bits[11];
    assign delta_magnitude = delta_sign ? 12'd0 - delta_bits : delta_bits;
    assign delta_probe = {delta_magnitude, 4'hf};

    assign delta_lead = leading_zeros_16(delta_probe);

    // A normalised delta has scale exponent - lead, which exceeds the anchor scale
    // when the gap is larger than the lead. The lead is at most 11, so a gap
    // outside 1 to 11 decides alone, and the shift saturates at 31 for a gap
    // above 42 or below -31 before the lead is known.
    assign delta_larger = gap_above || (!gap_below && (exponent_gap[3:0] > delta_lead));
    assign rise = exponent_gap[5:0] - {2'd0, delta_lead};
    assign fall = {2'd0, delta_lead} - exponent_gap[5:0];

    assign alignment = delta_larger ? ((saturate_rise || rise[5]) ? 5'd31 : rise[4:0])
                                    : ((saturate_fall || fall[5]) ? 5'd31 : fall[4:0]);

    logic        first_delta_zero;
    logic        first_delta_sign;
    logic [11:0] first_delta_magnitude;
    logic [3:0]  first_delta_lead;
    logic        first_delta_larger;
    logic [4:0]  first_alignment;

    always_ff @(posedge stage_clock[0]) begin
      first_delta_zero <= (delta_bits == '0);
      first_delta_sign <= delta_sign;
      first_delta_magnitude <= delta_magnitude;
      first_delta_lead <= delta_lead;
      first_delta_larger <= delta_larger;
      first_alignment <= alignment;
    end

    // stage 2, normalisation and alignment
    logic [11:0] delta_normal;

    assign delta_normal = first_delta_magnitude << first_delta_lead;

    logic [23:0] larger;
    logic [26:0] smaller_window;
    logic        sticky;
    logic [7:0]  larger_scale;

    assign larger = first_delta_larger ? {delta_normal, 12'd0} : anchor_significand;
    assign smaller_window = first_delta_larger ? {anchor_significand, 3'b000} : {delta_normal, 15'd0};
    assign sticky = |(smaller_window & ~(27'h7ffffff << first_alignment));
    assign larger_scale = first_delta_larger ? exponent - {4'd0, first_delta_lead} : anchor_scale;

    logic        second_delta_zero;
    logic        second_subtract;
    logic        second_larger_sign;
    logic        second_smaller_sign;
    logic [23:0] second_larger;
    logic [26:0] second_aligned;
    logic [7:0]  second_scale;

    always_ff @(posedge stage_clock[1]) begin
      second_delta_zero <= first_delta_zero;
      second_subtract <= anchor_sign ^ first_delta_sign;
      second_larger_sign <= first_delta_larger ? first_delta_sign : anchor_sign;
      second_smaller_sign <= first_delta_larger ? anchor_sign : first_delta_sign;
      second_larger <= larger;
      second_aligned <= (smaller_window >> first_alignment) | {26'd0, sticky};
      second_scale <= larger_scale;
    end

    // stage 3, sum
    logic [27:0] forward_sum;
    logic [27:0] backward_sum;
    logic        borrow;
    logic [26:0] floor_marker;

    assign forward_sum = second_subtract ? {1'b0, second_larger, 3'b000} - {1'b0, second_aligned}
                                         : {1'b0, second_larger, 3'b000} + {1'b0, second_aligned};
    assign backward_sum = {1'b0, second_aligned} - {1'b0, second_larger, 3'b000};

    // a negative difference only arises with no bits shifted out, so negating it is exact
    assign borrow = second_subtract && forward_sum[27];

    // The marker stops a normalising shift at scale 1, which leaves a denormal
    // result in place. It sits at bit 27 - scale, so scales above 27 place none.
    always_comb begin
      floor_marker = '0;
      for (int bit_index = 0; bit_index < 27; bit_index++) begin
        floor_marker[bit_index] = (second_scale == 8'(27 - bit_index));
      end
    end

    logic        third_delta_zero;
    logic        third_sign;
    logic [27:0] third_sum;
    logic [7:0]  third_scale;
    logic [26:0] third_floor;

    always_ff @(posedge stage_clock[2]) begin
      third_delta_zero <= second_delta_zero;
      third_sign <= borrow ? second_smaller_sign : second_larger_sign;
      third_sum <= borrow ? backward_sum : forward_sum;
      third_scale <= second_scale;
      third_floor <= floor_marker;
    end

    // stage 4, normalisation and rounding
    // A sum that needs at most one bit of shift is rounded. A longer shift only
    // follows a cancellation, which is exact.
    logic        carry;
    logic        near;
    logic [25:0] near_window;
    logic [22:0] near_fraction;
    logic        guard;
    logic        round;
    logic        sticky_low;
    logic        round_up;
    logic [22:0] rounded;
    logic        rounded_carry;
    logic [8:0]  near_scale;
    logic [8:0]  near_result_scale;
    logic [31:0] lead_probe;
    logic [4:0]  sum_lead;
    logic [23:0] far_significand;
    logic [7:0]  far_scale;
    logic        sum_zero;
    logic [31:0] near_result;
    logic [31:0] far_result;
    logic [31:0] result;

    assign carry = third_sum[27];
    assign near = carry || third_sum[26] || (third_sum[25] && (third_scale != 8'd1));

    // fraction, guard, round and sticky after a shift of one, none or one back
    assign near_window = carry ? {third_sum[26:2], third_sum[1] || third_sum[0]}
                       : third_sum[26] ? third_sum[25:0]
                       : {third_sum[24:0], 1'b0};
    assign near_fraction = near_window[25:3];
    assign guard = near_window[2];
    assign round = near_window[1];
    assign sticky_low = near_window[0];
    assign near_scale = carry ? {1'b0, third_scale} + 9'd1
                      : third_sum[26] ? {1'b0, third_scale}
                      : {1'b0, third_scale} - 9'd1;

    // the hidden bit is always set here, so a carry out of the fraction steps the scale
    assign round_up = guard && (round || sticky_low || near_fraction[0]);
    assign {rounded_carry, rounded} = {1'b0, near_fraction} + {23'd0, round_up};
    assign near_result_scale = near_scale + {8'd0, rounded_carry};

    assign lead_probe = {third_sum[26:0] | third_floor, 5'h1f};

    assign sum_lead = leading_zeros_32(lead_probe);

    assign far_significand = 24'((third_sum[26:0] << sum_lead) >> 3);
    assign far_scale = third_scale - {3'd0, sum_lead};
    assign sum_zero = (third_sum == '0);

    assign near_result = {third_sign, near_result_scale[7:0], rounded};
    assign far_result = {third_sign, far_significand[23] ? far_scale : 8'h00, far_significand[22:0]};

    always_comb begin
      if (third_delta_zero || anchor_infinite) begin
        result = anchor_bits;
      end else if (anchor_nan) begin
        result = 32'h7fc00000;
      end else if (sum_zero) begin
        result = 32'h00000000;
      end else if (near && (near_result_scale >= 9'd255)) begin
        result = {third_sign, 8'hff, 23'd0};
      end else if (near) begin
        result = near_result;
      end else begin
        result = far_result;
      end
    end

    always_ff @(posedge stage_clock[3]) begin
      vertex[32*component +: 32] <= result;
    end
  end

endmodule
