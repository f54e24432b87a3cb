// Quadrant partition

module rosario_quad #(
  parameter int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  cfg_quad,
  input  logic                        wr_valid,
  input  logic                        wr_odd,
  input  logic [6:0]                  wr_row,
  input  logic [2:0]                  wr_col,
  input  logic [63:0]                 wr_data,
  input  logic                        seq_start,
  input  logic                        seq_subtract,
  input  logic [6:0]                  seq_ring,
  input  logic                        seq_slot,
  input  logic [8*NUM_HARMONICS-1:0]  seq_harmonic,
  input  logic [31:0]                 ref_entry,
  output logic                        prj_valid,
  output logic [36*NUM_HARMONICS-1:0] prj_sum,
  input  logic                        cof_valid,
  input  logic                        cof_slot,
  input  logic [28*NUM_HARMONICS-1:0] cof_data,
  output logic                        edg_out_valid,
  output logic                        edg_out_tail,
  output logic [7:0]                  edg_out_data,
  input  logic                        edg_in_valid,
  input  logic                        edg_in_tail,
  input  logic [7:0]                  edg_in_data,
  output logic                        run_valid,
  input  logic                        run_ready,
  output logic                        run_end,
  output logic                        run_sat,
  output logic [8:0]                  run_start,
  output logic [7:0]                  run_length,
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [8:0]                  bist_addr,
  input  logic [1:0]                  bist_pattern,
  input  logic                        bist_check,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  // Register the control inputs
  logic [1:0] quad_pin;
  logic       wr_valid_pin;
  logic       seq_start_pin;
  logic       seq_subtract_pin;
  logic [6:0] seq_ring_pin;
  logic       seq_slot_pin;
  logic       cof_valid_pin;
  logic       cof_slot_pin;
  logic       edg_in_valid_pin;
  logic       edg_in_tail_pin;
  logic       run_ready_pin;
  logic       bist_en_pin;
  logic       bist_men_pin;
  logic       bist_wen_pin;
  logic       bist_ren_pin;
  logic [8:0] bist_addr_pin;
  logic [1:0] bist_pattern_pin;
  logic       bist_check_pin;
  logic       bist_clear_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_pin <= '0;
      wr_valid_pin <= 1'b0;
      seq_start_pin <= 1'b0;
      seq_subtract_pin <= 1'b0;
      seq_ring_pin <= '0;
      seq_slot_pin <= 1'b0;
      cof_valid_pin <= 1'b0;
      cof_slot_pin <= 1'b0;
      edg_in_valid_pin <= 1'b0;
      edg_in_tail_pin <= 1'b0;
      run_ready_pin <= 1'b0;
      bist_en_pin <= 1'b0;
      bist_men_pin <= 1'b0;
      bist_wen_pin <= 1'b0;
      bist_ren_pin <= 1'b0;
      bist_addr_pin <= '0;
      bist_pattern_pin <= '0;
      bist_check_pin <= 1'b0;
      bist_clear_pin <= 1'b0;
    end else begin
      quad_pin <= cfg_quad;
      wr_valid_pin <= wr_valid;
      seq_start_pin <= seq_start;
      seq_subtract_pin <= seq_subtract;
      seq_ring_pin <= seq_ring;
      seq_slot_pin <= seq_slot;
      cof_valid_pin <= cof_valid;
      cof_slot_pin <= cof_slot;
      edg_in_valid_pin <= edg_in_valid;
      edg_in_tail_pin <= edg_in_tail;
      run_ready_pin <= run_ready;
      bist_en_pin <= bist_en;
      bist_men_pin <= bist_men;
      bist_wen_pin <= bist_wen;
      bist_ren_pin <= bist_ren;
      bist_addr_pin <= bist_addr;
      bist_pattern_pin <= bist_pattern;
      bist_check_pin <= bist_check;
      bist_clear_pin <= bist_clear;
    end
  end

  // Register the data inputs
  logic                        wr_odd_pin;
  logic [6:0]                  wr_row_pin;
  logic [2:0]                  wr_col_pin;
  logic [63:0]                 wr_data_pin;
  logic [8*NUM_HARMONICS-1:0]  seq_harmonic_pin;
  logic [31:0]                 ref_entry_pin;
  logic [28*NUM_HARMONICS-1:0] cof_data_pin;
  logic [7:0]                  edg_in_data_pin;

  always_ff @(posedge clk) begin
    wr_odd_pin <= wr_odd;
    wr_row_pin <= wr_row;
    wr_col_pin <= wr_col;
    wr_data_pin <= wr_data;
    seq_harmonic_pin <= seq_harmonic;
    ref_entry_pin <= ref_entry;
    cof_data_pin <= cof_data;
    edg_in_data_pin <= edg_in_data;
  end

  // Write port
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] bank_din;

  rosario_quad_write_port u_write_port (
    .clk           (clk),
    .quad          (quad_pin),
    .wr_valid      (wr_valid_pin),
    .wr_odd        (wr_odd_pin),
    .wr_row        (wr_row_pin),
    .wr_col        (wr_col_pin),
    .wr_data       (wr_data_pin),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .bank_din      (bank_din)
  );

  // Pass control
  logic       issue_valid;
  logic       issue_first;
  logic [7:0] issue_index;
  logic [6:0] pass_ring;
  logic       pass_subtract;
  logic       pass_slot;

  rosario_quad_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .seq_start     (seq_start_pin),
    .seq_subtract  (seq_subtract_pin),
    .seq_ring      (seq_ring_pin),
    .seq_slot      (seq_slot_pin),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_index   (issue_index),
    .pass_ring     (pass_ring),
    .pass_subtract (pass_subtract),
    .pass_slot     (pass_slot)
  );

  // Sampler
  logic [3:0]  bank_men;
  logic [3:0]  bank_wen;
  logic [3:0]  bank_ren;
  logic [35:0] bank_addr;
  logic        read_valid;
  logic        read_first;
  logic [11:0] read_byte;
  logic        read_u_odd;
  logic        read_v_odd;
  logic [5:0]  read_fx;
  logic [5:0]  read_fy;

  rosario_quad_sampler u_sampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_index   (issue_index),
    .pass_ring     (pass_ring),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_ren      (bank_ren),
    .bank_addr     (bank_addr),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_byte     (read_byte),
    .read_u_odd    (read_u_odd),
    .read_v_odd    (read_v_odd),
    .read_fx       (read_fx),
    .read_fy       (read_fy)
  );

  // Pixel banks and their BIST collar
  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [8:0]   bank_bist_addr;
  logic [63:0]  bank_bist_din;
  logic [255:0] bank_dout;
  logic [255:0] bank_captured;
  logic         capture_due;
  logic [3:0]   collar_fail;

  bie_bist_collar #(
    .BANKS (4)
  ) u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en_pin),
    .bist_men       (bist_men_pin),
    .bist_wen       (bist_wen_pin),
    .bist_ren       (bist_ren_pin),
    .bist_addr      (bist_addr_pin),
    .bist_pattern   (bist_pattern_pin),
    .bist_check     (bist_check_pin),
    .bist_clear     (bist_clear_pin),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_captured  (bank_captured),
    .capture_due    (capture_due),
    .fail           (collar_fail)
  );

  bie_sram_512x64 u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[8:0]),
    .din       (bank_din),
    .wmask     (2'b11),
    .dout      (bank_dout[63:0]),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  bie_sram_512x64 u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[17:9]),
    .din       (bank_din),
    .wmask     (2'b11),
    .dout      (bank_dout[127:64]),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  bie_sram_512x64 u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[26:18]),
    .din       (bank_din),
    .wmask     (2'b11),
    .dout      (bank_dout[191:128]),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  bie_sram_512x64 u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[35:27]),
    .din       (bank_din),
    .wmask     (2'b11),
    .dout      (bank_dout[255:192]),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_din  (bank_bist_din)
  );

  // Capture the bank data
  // The banks deliver about 6.5 ns after the clock, so these registers take the data with no logic
  // before them, and a clock gate rather than a hold multiplexer keeps the word between reads. Each
  // bank's registers load on the edge after its functional read or, for the BIST compare, when the
  // collar's capture_due is asserted.
  logic [3:0] bank_read_done;
  logic [3:0] capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_done <= '0;
    end else begin
      bank_read_done <= bank_ren;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    bie_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_read_done[bank] | capture_due),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[bank])
    );

    always_ff @(posedge capture_clk[bank]) begin
      bank_captured[64*bank +: 64] <= bank_dout[64*bank +: 64];
    end
  end

  // Interpolator
  logic       sample_valid;
  logic       sample_first;
  logic [7:0] sample_data;

  rosario_quad_interpolator u_interpolator (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_byte     (read_byte),
    .read_u_odd    (read_u_odd),
    .read_v_odd    (read_v_odd),
    .read_fx       (read_fx),
    .read_fy       (read_fy),
    .bank_captured (bank_captured),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_data   (sample_data)
  );

  // Median
  logic       edge_out_valid;
  logic       edge_out_tail;
  logic [7:0] edge_out_data;
  logic       median_valid;
  logic [6:0] median_angle;
  logic [7:0] median_data;
  logic       median_subtract;
  logic       median_slot;

  rosario_quad_median u_median (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_data     (sample_data),
    .pass_subtract   (pass_subtract),
    .pass_slot       (pass_slot),
    .edge_in_valid   (edg_in_valid_pin),
    .edge_in_tail    (edg_in_tail_pin),
    .edge_in_data    (edg_in_data_pin),
    .edge_out_valid  (edge_out_valid),
    .edge_out_tail   (edge_out_tail),
    .edge_out_data   (edge_out_data),
    .median_valid    (median_valid),
    .median_angle    (median_angle),
    .median_data     (median_data),
    .median_subtract (median_subtract),
    .median_slot     (median_slot)
  );

  // Notch
  logic                        notch_prj_valid;
  logic [36*NUM_HARMONICS-1:0] notch_prj_sum;
  logic                        residual_valid;
  logic [6:0]                  residual_angle;
  logic signed [17:0]          residual;

  rosario_quad_notch u_notch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quad            (quad_pin),
    .harmonic        (seq_harmonic_pin),
    .sample_valid    (median_valid),
    .sample_angle    (median_angle),
    .sample_data     (median_data),
    .sample_subtract (median_subtract),
    .sample_slot     (median_slot),
    .prj_valid       (notch_prj_valid),
    .prj_sum         (notch_prj_sum),
    .cof_valid       (cof_valid_pin),
    .cof_slot        (cof_slot_pin),
    .cof_data        (cof_data_pin),
    .residual_valid  (residual_valid),
    .residual_angle  (residual_angle),
    .residual        (residual)
  );

  // Comparator and run queue
  logic       store_valid;
  logic [2:0] store_index;
  logic [6:0] store_start;
  logic [7:0] store_length;
  logic       ring_done;
  logic [3:0] ring_count;
  logic       ring_saturated;

  rosario_quad_comparator u_comparator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ref_entry      (ref_entry_pin),
    .residual_valid (residual_valid),
    .residual_angle (residual_angle),
    .residual       (residual),
    .store_valid    (store_valid),
    .store_index    (store_index),
    .store_start    (store_start),
    .store_length   (store_length),
    .ring_done      (ring_done),
    .ring_count     (ring_count),
    .ring_saturated (ring_saturated)
  );

  logic       record_valid;
  logic       record_end;
  logic       record_saturated;
  logic [8:0] record_start;
  logic [7:0] record_length;
  logic       record_pop;

  rosario_quad_run_queue u_run_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .quad             (quad_pin),
    .store_valid      (store_valid),
    .store_index      (store_index),
    .store_start      (store_start),
    .store_length     (store_length),
    .ring_done        (ring_done),
    .ring_count       (ring_count),
    .ring_saturated   (ring_saturated),
    .record_valid     (record_valid),
    .record_end       (record_end),
    .record_saturated (record_saturated),
    .record_start     (record_start),
    .record_length    (record_length),
    .record_pop       (record_pop)
  );

  // Hand run records over
  // The ready pin is registered, so a record taken in one cycle is still shown in the next, and run_ready must be low then.
  logic run_shown;
  logic run_taken;
  logic run_load;

  assign run_taken = run_shown && run_ready_pin;
  assign run_load = !run_valid || run_taken;
  assign record_pop = run_load && record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_shown <= 1'b0;
      run_valid <= 1'b0;
      run_end <= 1'b0;
      run_sat <= 1'b0;
      run_start <= '0;
      run_length <= '0;
    end else begin
      run_shown <= run_valid;
      if (run_load) begin
        run_valid <= record_valid;
        run_end <= record_end;
        run_sat <= record_saturated;
        run_start <= record_start;
        run_length <= record_length;
      end
    end
  end

  // Register the other outputs
  logic prj_clk;

  bie_clock_gate u_prj_gate (
    .clk         (clk),
    .enable      (notch_prj_valid),
    .test_enable (scan_en),
    .gated_clk   (prj_clk)
  );

  always_ff @(posedge prj_clk) begin
    prj_sum <= notch_prj_sum;
  end

  always_ff @(posedge clk) begin
    edg_out_data <= edge_out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prj_valid <= 1'b0;
      edg_out_valid <= 1'b0;
      edg_out_tail <= 1'b0;
      bist_fail <= '0;
    end else begin
      prj_valid <= notch_prj_valid;
      edg_out_valid <= edge_out_valid;
      edg_out_tail <= edge_out_tail;
      bist_fail <= collar_fail;
    end
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
