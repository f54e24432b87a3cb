// Reset synchronizer with test bypass

// Keep the bypass as written, because synthesis would otherwise gate every register's reset with the raw reset.
(* dont_touch = "true" *)
module bie_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the reset port straight through in test mode, so the tester controls it
  // The bypass is a kit multiplexer, so that the raw reset reaches the registers through its select alone.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
