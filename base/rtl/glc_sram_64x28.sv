module glc_sram_64x28 (
  input  logic        clock,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clock),
    .ce_in(chip_enable)
  );

endmodule
