// Partition boundary registers

module rosario_bie_boundary (
  input  logic        clk,
  input  logic        rst_n,

  // write bus
  input  logic        wr_valid_in,
  input  logic        wr_odd_in,
  input  logic [6:0]  wr_row_in,
  input  logic [2:0]  wr_col_in,
  input  logic [63:0] wr_data_in,
  output logic        wr_valid_out,
  output logic        wr_odd_out,
  output logic [6:0]  wr_row_out,
  output logic [2:0]  wr_col_out,
  output logic [63:0] wr_data_out,

  // reference entry
  input  logic [31:0] ref_entry_in,
  output logic [31:0] ref_entry_out,

  // run records
  input  logic        run_valid_in,
  input  logic        run_end_in,
  input  logic        run_sat_in,
  input  logic [8:0]  run_start_in,
  input  logic [7:0]  run_length_in,
  output logic        run_valid_out,
  output logic        run_end_out,
  output logic        run_sat_out,
  output logic [8:0]  run_start_out,
  output logic [7:0]  run_length_out,
  input  logic        run_ready_in,
  output logic        run_ready_out,

  // BIST bus
  input  logic        bist_en_in,
  input  logic        bist_men_in,
  input  logic        bist_wen_in,
  input  logic        bist_ren_in,
  input  logic [8:0]  bist_addr_in,
  input  logic [1:0]  bist_pattern_in,
  input  logic        bist_check_in,
  input  logic        bist_clear_in,
  output logic        bist_en_out,
  output logic        bist_men_out,
  output logic        bist_wen_out,
  output logic        bist_ren_out,
  output logic [8:0]  bist_addr_out,
  output logic [1:0]  bist_pattern_out,
  output logic        bist_check_out,
  output logic        bist_clear_out,
  input  logic [3:0]  bist_fail_in,
  output logic [3:0]  bist_fail_out
);

  // Register valid and control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_out <= 1'b0;
      run_valid_out <= 1'b0;
      run_ready_out <= 1'b0;
      bist_en_out <= 1'b0;
      bist_men_out <= 1'b0;
      bist_wen_out <= 1'b0;
      bist_ren_out <= 1'b0;
      bist_check_out <= 1'b0;
      bist_clear_out <= 1'b0;
      bist_fail_out <= '0;
    end else begin
      wr_valid_out <= wr_valid_in;
      run_valid_out <= run_valid_in;
      run_ready_out <= run_ready_in;
      bist_en_out <= bist_en_in;
      bist_men_out <= bist_men_in;
      bist_wen_out <= bist_wen_in;
      bist_ren_out <= bist_ren_in;
      bist_check_out <= bist_check_in;
      bist_clear_out <= bist_clear_in;
      bist_fail_out <= bist_fail_in;
    end
  end

  // Register data fields
  always_ff @(posedge clk) begin
    wr_odd_out <= wr_odd_in;
    wr_row_out <= wr_row_in;
    wr_col_out <= wr_col_in;
    wr_data_out <= wr_data_in;
    ref_entry_out <= ref_entry_in;
    run_end_out <= run_end_in;
    run_sat_out <= run_sat_in;
    run_start_out <= run_start_in;
    run_length_out <= run_length_in;
    bist_addr_out <= bist_addr_in;
    bist_pattern_out <= bist_pattern_in;
  end

endmodule
