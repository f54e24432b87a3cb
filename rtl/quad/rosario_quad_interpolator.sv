// Bilinear interpolator

module rosario_quad_interpolator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [11:0]  read_byte,
  input  logic         read_u_odd,
  input  logic         read_v_odd,
  input  logic [5:0]   read_fx,
  input  logic [5:0]   read_fy,
  input  logic [255:0] bank_captured,
  output logic         sample_valid,
  output logic         sample_first,
  output logic [7:0]   sample_data
);

  // Follow the bank access
  logic        access_valid;
  logic        access_first;
  logic [11:0] access_byte;
  logic        access_u_odd;
  logic        access_v_odd;
  logic [5:0]  access_fx;
  logic [5:0]  access_fy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    access_byte <= read_byte;
    access_u_odd <= read_u_odd;
    access_v_odd <= read_v_odd;
    access_fx <= read_fx;
    access_fy <= read_fy;
  end

  // Follow the bank data into the capture registers
  logic        capture_valid;
  logic        capture_first;
  logic [11:0] capture_byte;
  logic        capture_u_odd;
  logic        capture_v_odd;
  logic [5:0]  capture_fx;
  logic [5:0]  capture_fy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_first <= access_first;
    end
  end

  always_ff @(posedge clk) begin
    capture_byte <= access_byte;
    capture_u_odd <= access_u_odd;
    capture_v_odd <= access_v_odd;
    capture_fx <= access_fx;
    capture_fy <= access_fy;
  end

  // Select the byte of each bank and order the corners
  // Bank 2 (v mod 2) + (u mod 2) holds each corner, so the parities of u0 and v0 pick the bank of a corner.
  logic [7:0] bank_byte [4];
  logic [1:0] parity;

  assign parity = {capture_v_odd, capture_u_odd};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_byte[bank] = bank_captured[64*bank + 8*capture_byte[3*bank +: 3] +: 8];
    end
  end

  logic [7:0] corner [4];
  logic       pixel_valid;
  logic       pixel_first;
  logic [5:0] pixel_fx;
  logic [5:0] pixel_fy;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      corner[index] <= bank_byte[2'(index) ^ parity];
    end
    pixel_fx <= capture_fx;
    pixel_fy <= capture_fy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
    end else begin
      pixel_valid <= capture_valid;
      pixel_first <= capture_first;
    end
  end

  // Interpolate along u
  logic [6:0]  weight_u;
  logic [13:0] row0_next;
  logic [13:0] row1_next;

  assign weight_u = 7'd64 - 7'(pixel_fx);
  assign row0_next = 14'(corner[0]) * 14'(weight_u) + 14'(corner[1]) * 14'(pixel_fx);
  assign row1_next = 14'(corner[2]) * 14'(weight_u) + 14'(corner[3]) * 14'(pixel_fx);

  logic [13:0] row0;
  logic [13:0] row1;
  logic [5:0]  row_fy;
  logic        row_valid;
  logic        row_first;

  always_ff @(posedge clk) begin
    row0 <= row0_next;
    row1 <= row1_next;
    row_fy <= pixel_fy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= pixel_valid;
      row_first <= pixel_first;
    end
  end

  // Interpolate along v and round
  logic [6:0]  weight_v;
  logic [19:0] sum;
  logic [19:0] rounded;

  assign weight_v = 7'd64 - 7'(row_fy);
  assign sum = 20'(row0) * 20'(weight_v) + 20'(row1) * 20'(row_fy);
  assign rounded = sum + 20'd2048;

  always_ff @(posedge clk) begin
    sample_data <= rounded[19:12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= row_valid;
      sample_first <= row_first;
    end
  end

endmodule
