`timescale 1ns / 1ps

module reset_x_tb;

  // clocks
  real core_period_ns = 0.943;
  real ring_period_ns = 5.0;
  real ring_offset_ns = 1.3;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(core_period_ns / 2.0) core_clk = !core_clk;

  initial begin
    #(ring_offset_ns);
    forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
  end

  // ports, data inputs left unknown while their valid is low
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [31:0]  req_addr = 'x;
  logic [15:0]  req_mask = 'x;
  logic [7:0]   req_tag = 'x;
  logic         req_ready;
  logic         tri_valid;
  logic [95:0]  tri_vertex0;
  logic [95:0]  tri_vertex1;
  logic [95:0]  tri_vertex2;
  logic [31:0]  tri_prim_id;
  logic [7:0]   tri_tag;
  logic         tri_last;
  logic         tri_none;
  logic         tri_ready = 1'b0;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic [1:0]   miss_id;
  logic         miss_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_id = 'x;
  logic [255:0] fill_data = 'x;
  logic         fill_ready;
  logic [6:0]   ring_node_id = 7'd21;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  glc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_tag        (req_tag),
    .req_ready      (req_ready),
    .tri_valid      (tri_valid),
    .tri_vertex0    (tri_vertex0),
    .tri_vertex1    (tri_vertex1),
    .tri_vertex2    (tri_vertex2),
    .tri_prim_id    (tri_prim_id),
    .tri_tag        (tri_tag),
    .tri_last       (tri_last),
    .tri_none       (tri_none),
    .tri_ready      (tri_ready),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .miss_ready     (miss_ready),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // nets of the design, for tracing an unknown to its sources
  string dump_file;

  initial
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end

  // edges seen, for the point at which the reset has acted
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // control outputs
  localparam int OUTPUTS = 5;

  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS];
  int unknown_samples [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  real last_unknown_ns [OUTPUTS];

  assign control = {ring_out_valid, miss_valid, tri_valid, fill_ready, req_ready};

  initial begin
    names[0] = "req_ready";
    names[1] = "fill_ready";
    names[2] = "tri_valid";
    names[3] = "miss_valid";
    names[4] = "ring_out_valid";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
      first_unknown_ns[index] = -1.0;
      last_unknown_ns[index] = -1.0;
    end
  end

  // the reset has acted once both domains have clocked it a few times
  bit checking = 0;
  int samples = 0;

  initial begin
    wait (core_edges >= 6 && ring_edges >= 2);
    checking = 1;
  end

  // sampled off the clock edges, so that a zero-delay netlist has settled
  initial begin
    #0.031;
    forever begin
      if (checking) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++)
          if ($isunknown(control[index])) begin
            if (unknown_samples[index] == 0)
              first_unknown_ns[index] = $realtime;
            last_unknown_ns[index] = $realtime;
            unknown_samples[index]++;
          end
      end
      #0.1;
    end
  end

  // reset, release, idle
  int reset_core_cycles;
  int idle_core_cycles;
  int failures;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_core_cycles))
      reset_core_cycles = 24;
    if (!$value$plusargs("idle_cycles=%d", idle_core_cycles))
      idle_core_cycles = 400;

    repeat (reset_core_cycles)
      @(posedge core_clk);

    // ring reset is synchronous, so it is released just after a ring edge
    @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    $display("note: core reset released at %0.3f ns, ring reset at core edge %0d", $realtime, core_edges);

    repeat (idle_core_cycles)
      @(posedge core_clk);
    #0.2;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_samples[index] > 0) begin
        failures++;
        $display("X %s unknown in %0d samples, from %0.3f ns to %0.3f ns", names[index], unknown_samples[index],
                 first_unknown_ns[index], last_unknown_ns[index]);
      end
    if (req_ready !== 1'b1 || fill_ready !== 1'b1) begin
      failures++;
      $display("X req_ready %b and fill_ready %b at the end, both must be 1 after reset with the block enabled", req_ready, fill_ready);
    end
    $display("note: %0d samples of %0d control outputs over %0d core and %0d ring cycles", samples, OUTPUTS, core_edges, ring_edges);
    if (failures == 0)
      $display("RESET X CHECK PASS");
    else
      $display("RESET X CHECK FAIL: %0d outputs", failures);
    $finish;
  end

endmodule
