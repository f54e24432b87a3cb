// Bank write port

module rosario_quad_write_port (
  input  logic        clk,
  input  logic [1:0]  quad,
  input  logic        wr_valid,
  input  logic        wr_odd,
  input  logic [6:0]  wr_row,
  input  logic [2:0]  wr_col,
  input  logic [63:0] wr_data,
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] bank_din
);

  // Mirror into the local frame
  // Mirroring a column swaps its parity and reverses the pixel order in the word.
  logic       mirror_x;
  logic       mirror_y;
  logic [63:0] data_next;

  assign mirror_x = quad[0] ^ quad[1];
  assign mirror_y = quad[1];

  assign write_valid = wr_valid;
  assign write_bank = {wr_row[0] ^ mirror_y, wr_odd ^ mirror_x};
  assign write_address = {wr_row[6:1] ^ {6{mirror_y}}, wr_col ^ {3{mirror_x}}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_next[8*i +: 8] = mirror_x ? wr_data[8*(7-i) +: 8] : wr_data[8*i +: 8];
    end
  end

  // Load the shared write data register
  always_ff @(posedge clk) begin
    bank_din <= data_next;
  end

endmodule
