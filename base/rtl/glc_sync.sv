module glc_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_ENABLE = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clock) begin
    if (RESET_ENABLE && reset) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
