module glc_vertex_store (
  input  logic            clock,
  input  logic            reset,

  input  logic [1:0]      vertex_write_enable,
  input  logic [1:0][7:0] vertex_write_row,
  input  logic [1:0][95:0] vertex_write_data,
  input  logic            index_write_enable,
  input  logic [7:0]      index_write_row,
  input  logic [23:0]     index_write_data,

  input  logic            index_read_enable,
  input  logic [7:0]      index_read_row,
  output logic [23:0]     index_read_data,
  input  logic [2:0]      vertex_read_enable,
  input  logic [2:0][3:0] vertex_read_index,
  input  logic [4:0]      vertex_read_slot,
  output logic [2:0][95:0] vertex_read_data
);

  // Reads are held off during reset so that the macros see no access from
  // units whose outputs are not yet defined.

  // vertex copies, one per corner
  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_BITS = 96 / SELECT_GROUPS;

  for (genvar copy = 0; copy < 3; copy++) begin : vertex_copy
    logic [1:0][127:0] bank_read_data;

    for (genvar bank = 0; bank < 2; bank++) begin : vertex_bank
      logic       read;
      logic [7:0] address;

      assign read = !reset && vertex_read_enable[copy] && (vertex_read_index[copy][0] == 1'(bank));
      assign address = vertex_write_enable[bank] ? vertex_write_row[bank]
                                                 : {vertex_read_slot, vertex_read_index[copy][3:1]};

      glc_sram_256x128 memory (
        .clock(clock),
        .chip_enable(vertex_write_enable[bank] || read),
        .write_enable(vertex_write_enable[bank]),
        .address(address),
        .write_data({32'd0, vertex_write_data[bank]}),
        .read_data(bank_read_data[bank])
      );
    end

    // Every twelve bits of the bank multiplexer have their own select register,
    // which placement puts beside them. The keep attribute stops synthesis from
    // merging the registers back into one.
    for (genvar group = 0; group < SELECT_GROUPS; group++) begin : select_group
      logic bank_select;

      (* keep *)
      always_ff @(posedge clock) begin
        bank_select <= vertex_read_index[copy][0];
      end

      assign vertex_read_data[copy][GROUP_BITS*group +: GROUP_BITS] =
        bank_select ? bank_read_data[1][GROUP_BITS*group +: GROUP_BITS]
                    : bank_read_data[0][GROUP_BITS*group +: GROUP_BITS];
    end
  end

  // index table
  logic [63:0] index_word;

  glc_sram_256x64 index_table (
    .clock(clock),
    .chip_enable(index_write_enable || (!reset && index_read_enable)),
    .write_enable(index_write_enable),
    .address(index_write_enable ? index_write_row : index_read_row),
    .write_data({40'd0, index_write_data}),
    .read_data(index_word)
  );

  assign index_read_data = index_word[23:0];

endmodule
