module glc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R gate_cell (
    .ENA(enable),
    .SE(test_enable),
    .CLK(clock),
    .GCLK(gated_clock)
  );

endmodule
