// Bank model with stuck read bits

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  import rosario_bist_fault_pkg::*;

  wire [63:0] core_dout;
  logic [63:0] stuck_mask = '0;
  logic [63:0] stuck_value = '0;
  string path;

  // Keep the kit's array behind the stuck bits
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  assign A_DOUT = (core_dout & ~stuck_mask) | (stuck_value & stuck_mask);

  // Take this instance's faults from +bist_fault
  initial begin
    fault_t faults [$];

    path = plain_path($sformatf("%m"));
    fault_list(faults);
    banks++;
    reads[path] = 0;
    writes[path] = 0;
    fault_of[path] = "";
    foreach (faults[i]) begin
      if (!faults[i].valid) begin
        if (banks == 1) begin
          parse_errors++;
        end
      end else if (name_matches(path, faults[i].name)) begin
        stuck_mask[faults[i].bit_index] = 1'b1;
        stuck_value[faults[i].bit_index] = faults[i].value;
        name_hits[faults[i].name] = name_hits.exists(faults[i].name) ? name_hits[faults[i].name] + 1 : 1;
        fault_of[path] = {fault_of[path], $sformatf(" bit %0d stuck at %b", faults[i].bit_index, faults[i].value)};
      end
    end
  end

  // Count the BIST port's operations
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      if (A_BIST_WEN === 1'b1) begin
        writes[path]++;
      end else if (A_BIST_REN === 1'b1) begin
        reads[path]++;
      end
    end
  end

endmodule
