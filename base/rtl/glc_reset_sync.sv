module glc_reset_sync (
  input  logic clock,
  input  logic port_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge port_reset_n) begin
    if (!port_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan drives the port reset directly
  assign reset_n = test_mode ? port_reset_n : second_stage;

endmodule
