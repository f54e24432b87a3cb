// Bank wrapper

module bie_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [1:0]  wmask,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // Expand half-word write mask
  logic [63:0] bit_mask;

  assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  // A_DLY is tied high as the datasheet asks, and both ports share one clock net.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Check idle ports around A_BIST_EN changes
  // The macro's timing views have no arc on A_BIST_EN, so this rule is held in simulation alone.
  // The check is armed by a two-state flag that only a reset sets, because registers start at random in gate-level runs.
  bit reset_acted;
  logic bist_en_previous;
  logic busy_previous;
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
      bist_en_previous <= 1'b0;
      busy_previous <= 1'b0;
      checking <= 1'b0;
    end else begin
      bist_en_previous <= bist_en;
      busy_previous <= men | bist_men;
      checking <= reset_acted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_acted && checking && bist_en != bist_en_previous) begin
      assert (!men && !bist_men && !busy_previous)
        else $error("bank port active next to an A_BIST_EN change");
    end
  end

endmodule
