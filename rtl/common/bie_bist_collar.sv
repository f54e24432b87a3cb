// Memory BIST collar

module bie_bist_collar #(
  parameter int BANKS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic [1:0]         bist_pattern,
  input  logic               bist_check,
  input  logic               bist_clear,
  output logic               bank_bist_en,
  output logic               bank_bist_men,
  output logic               bank_bist_wen,
  output logic               bank_bist_ren,
  output logic [8:0]         bank_bist_addr,
  output logic [63:0]        bank_bist_din,
  input  logic [64*BANKS-1:0] bank_captured,
  output logic               capture_due,
  output logic [BANKS-1:0]   fail
);

  // Drive the banks
  logic [63:0] pattern_word;

  always_comb begin
    if (bist_pattern[1]) begin
      pattern_word = bist_addr[0] ? {32{2'b10}} : {32{2'b01}};
    end else begin
      pattern_word = '0;
    end
    pattern_word = pattern_word ^ {64{bist_pattern[0]}};
  end

  assign bank_bist_en = bist_en;
  assign bank_bist_men = bist_men;
  assign bank_bist_wen = bist_wen;
  assign bank_bist_ren = bist_ren;
  assign bank_bist_addr = bist_addr;
  assign bank_bist_din = pattern_word;

  // Follow a checked read to its data
  // The compare reads the caller's capture registers, which take the bank outputs on the edge after
  // the read. Where they are clock gated, capture_due must enable them.
  logic       access_check;
  logic       capture_check;
  logic [1:0] access_expected;
  logic [1:0] capture_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_check <= 1'b0;
      capture_check <= 1'b0;
    end else begin
      access_check <= bist_men && bist_ren && bist_check;
      capture_check <= access_check;
    end
  end

  // Both backgrounds repeat every two bits, so one bit pair of the expected word is kept.
  always_ff @(posedge clk) begin
    access_expected <= pattern_word[1:0];
    capture_expected <= access_expected;
  end

  assign capture_due = access_check;

  // Compare and keep the fail bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (bist_clear) begin
      fail <= '0;
    end else if (capture_check) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_captured[64*bank +: 64] != {32{capture_expected}}) begin
          fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
