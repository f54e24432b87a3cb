// Rosario-BIE top level

module rosario_bie (
  input  logic        clk,
  input  logic        rst_n,

  // camera words
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic [63:0] pix_data,
  input  logic [3:0]  pix_mold,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [13:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // TAP
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS;

  // Release resets
  logic test_mode;
  logic core_rst_n;
  logic apb_rst_sync_n;

  bie_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bie_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Control block
  logic [6:0]  ring_first;
  logic [6:0]  ring_last;
  logic        ref_invalid;
  logic        bist_request;
  logic        bist_active;
  logic        engine_busy;
  logic        image_done;
  logic [31:0] end_word;
  logic        store_req;
  logic        store_write;
  logic [10:0] store_index;
  logic [31:0] store_wdata;
  logic        store_ack;
  logic [31:0] store_rdata;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [17:0] bist_fail;

  rosario_bie_control u_control (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_sync_n (apb_rst_sync_n),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .ring_first     (ring_first),
    .ring_last      (ring_last),
    .ref_invalid    (ref_invalid),
    .bist_request   (bist_request),
    .bist_active    (bist_active),
    .engine_busy    (engine_busy),
    .image_done     (image_done),
    .end_word       (end_word),
    .store_req      (store_req),
    .store_write    (store_write),
    .store_index    (store_index),
    .store_wdata    (store_wdata),
    .store_ack      (store_ack),
    .store_rdata    (store_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Pixel writer
  logic        image_loaded;
  logic [3:0]  image_mold;
  logic [6:0]  image_first;
  logic [6:0]  image_last;
  logic [3:0]  wr_valid;
  logic        wr_odd;
  logic [6:0]  wr_row;
  logic [2:0]  wr_col;
  logic [63:0] wr_data;

  rosario_bie_pixel_writer u_pixel_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_sof      (pix_sof),
    .pix_data     (pix_data),
    .pix_mold     (pix_mold),
    .ring_first   (ring_first),
    .ring_last    (ring_last),
    .ref_invalid  (ref_invalid),
    .bist_request (bist_request),
    .bist_active  (bist_active),
    .engine_busy  (engine_busy),
    .image_done   (image_done),
    .image_loaded (image_loaded),
    .image_mold   (image_mold),
    .image_first  (image_first),
    .image_last   (image_last),
    .wr_valid     (wr_valid),
    .wr_odd       (wr_odd),
    .wr_row       (wr_row),
    .wr_col       (wr_col),
    .wr_data      (wr_data)
  );

  // Sequencer
  logic                       engine_read;
  logic [10:0]                engine_index;
  logic                       engine_valid;
  logic [31:0]                engine_rdata;
  logic                       seq_start;
  logic                       seq_subtract;
  logic [6:0]                 seq_ring;
  logic                       seq_slot;
  logic [8*NUM_HARMONICS-1:0] seq_harmonic;
  logic [31:0]                ref_entry;
  logic [3:0]                 prj_valid;
  logic                       prj_slot;
  logic                       ring_go;
  logic [6:0]                 ring_number;
  logic [7:0]                 ring_min_run;
  logic                       ring_last_flag;
  logic                       empty_go;
  logic                       ring_release;
  logic [5:0]                 queue_count;

  rosario_bie_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .image_loaded  (image_loaded),
    .image_mold    (image_mold),
    .image_first   (image_first),
    .image_last    (image_last),
    .engine_read   (engine_read),
    .engine_index  (engine_index),
    .engine_valid  (engine_valid),
    .engine_rdata  (engine_rdata),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (ref_entry),
    .prj_valid     (prj_valid[0]),
    .prj_slot      (prj_slot),
    .ring_go       (ring_go),
    .ring_number   (ring_number),
    .ring_min_run  (ring_min_run),
    .ring_last     (ring_last_flag),
    .empty_go      (empty_go),
    .ring_release  (ring_release),
    .queue_count   (queue_count)
  );

  // Reference store
  rosario_bie_refstore u_refstore (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .engine_read  (engine_read),
    .engine_index (engine_index),
    .engine_valid (engine_valid),
    .engine_rdata (engine_rdata),
    .store_req    (store_req),
    .store_write  (store_write),
    .store_index  (store_index),
    .store_wdata  (store_wdata),
    .store_ack    (store_ack),
    .store_rdata  (store_rdata),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[17:16])
  );

  // Partition buses, quadrant q at index q
  logic                        q_wr_valid [4];
  logic                        q_wr_odd [4];
  logic [6:0]                  q_wr_row [4];
  logic [2:0]                  q_wr_col [4];
  logic [63:0]                 q_wr_data [4];
  logic [31:0]                 q_ref_entry [4];
  logic                        q_run_valid [4];
  logic                        q_run_ready [4];
  logic                        q_run_end [4];
  logic                        q_run_sat [4];
  logic [8:0]                  q_run_start [4];
  logic [7:0]                  q_run_length [4];
  logic                        q_bist_en [4];
  logic                        q_bist_men [4];
  logic                        q_bist_wen [4];
  logic                        q_bist_ren [4];
  logic [8:0]                  q_bist_addr [4];
  logic [1:0]                  q_bist_pattern [4];
  logic                        q_bist_check [4];
  logic                        q_bist_clear [4];
  logic [3:0]                  q_bist_fail [4];
  logic [36*NUM_HARMONICS-1:0] q_prj_sum [4];
  logic                        cof_valid;
  logic                        cof_slot;
  logic [28*NUM_HARMONICS-1:0] cof_data;
  logic [3:0]                  edg_out_valid;
  logic [3:0]                  edg_out_tail;
  logic [31:0]                 edg_out_data;
  logic [3:0]                  edg_in_valid;
  logic [3:0]                  edg_in_tail;
  logic [31:0]                 edg_in_data;

  // Merger side of the run bus, quadrant q at bit q
  logic [3:0]  merge_run_valid;
  logic [3:0]  merge_run_ready;
  logic [3:0]  merge_run_end;
  logic [3:0]  merge_run_sat;
  logic [35:0] merge_run_start;
  logic [31:0] merge_run_length;

  // Boundary registers at SE
  rosario_bie_boundary u_boundary_se (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid_in      (wr_valid[0]),
    .wr_odd_in        (wr_odd),
    .wr_row_in        (wr_row),
    .wr_col_in        (wr_col),
    .wr_data_in       (wr_data),
    .wr_valid_out     (q_wr_valid[0]),
    .wr_odd_out       (q_wr_odd[0]),
    .wr_row_out       (q_wr_row[0]),
    .wr_col_out       (q_wr_col[0]),
    .wr_data_out      (q_wr_data[0]),
    .ref_entry_in     (ref_entry),
    .ref_entry_out    (q_ref_entry[0]),
    .run_valid_in     (q_run_valid[0]),
    .run_end_in       (q_run_end[0]),
    .run_sat_in       (q_run_sat[0]),
    .run_start_in     (q_run_start[0]),
    .run_length_in    (q_run_length[0]),
    .run_valid_out    (merge_run_valid[0]),
    .run_end_out      (merge_run_end[0]),
    .run_sat_out      (merge_run_sat[0]),
    .run_start_out    (merge_run_start[0 +: 9]),
    .run_length_out   (merge_run_length[0 +: 8]),
    .run_ready_in     (merge_run_ready[0]),
    .run_ready_out    (q_run_ready[0]),
    .bist_en_in       (bist_en),
    .bist_men_in      (bist_men),
    .bist_wen_in      (bist_wen),
    .bist_ren_in      (bist_ren),
    .bist_addr_in     (bist_addr),
    .bist_pattern_in  (bist_pattern),
    .bist_check_in    (bist_check),
    .bist_clear_in    (bist_clear),
    .bist_en_out      (q_bist_en[0]),
    .bist_men_out     (q_bist_men[0]),
    .bist_wen_out     (q_bist_wen[0]),
    .bist_ren_out     (q_bist_ren[0]),
    .bist_addr_out    (q_bist_addr[0]),
    .bist_pattern_out (q_bist_pattern[0]),
    .bist_check_out   (q_bist_check[0]),
    .bist_clear_out   (q_bist_clear[0]),
    .bist_fail_in     (q_bist_fail[0]),
    .bist_fail_out    (bist_fail[0 +: 4])
  );

  // Boundary registers at SW
  rosario_bie_boundary u_boundary_sw (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid_in      (wr_valid[1]),
    .wr_odd_in        (wr_odd),
    .wr_row_in        (wr_row),
    .wr_col_in        (wr_col),
    .wr_data_in       (wr_data),
    .wr_valid_out     (q_wr_valid[1]),
    .wr_odd_out       (q_wr_odd[1]),
    .wr_row_out       (q_wr_row[1]),
    .wr_col_out       (q_wr_col[1]),
    .wr_data_out      (q_wr_data[1]),
    .ref_entry_in     (ref_entry),
    .ref_entry_out    (q_ref_entry[1]),
    .run_valid_in     (q_run_valid[1]),
    .run_end_in       (q_run_end[1]),
    .run_sat_in       (q_run_sat[1]),
    .run_start_in     (q_run_start[1]),
    .run_length_in    (q_run_length[1]),
    .run_valid_out    (merge_run_valid[1]),
    .run_end_out      (merge_run_end[1]),
    .run_sat_out      (merge_run_sat[1]),
    .run_start_out    (merge_run_start[9 +: 9]),
    .run_length_out   (merge_run_length[8 +: 8]),
    .run_ready_in     (merge_run_ready[1]),
    .run_ready_out    (q_run_ready[1]),
    .bist_en_in       (bist_en),
    .bist_men_in      (bist_men),
    .bist_wen_in      (bist_wen),
    .bist_ren_in      (bist_ren),
    .bist_addr_in     (bist_addr),
    .bist_pattern_in  (bist_pattern),
    .bist_check_in    (bist_check),
    .bist_clear_in    (bist_clear),
    .bist_en_out      (q_bist_en[1]),
    .bist_men_out     (q_bist_men[1]),
    .bist_wen_out     (q_bist_wen[1]),
    .bist_ren_out     (q_bist_ren[1]),
    .bist_addr_out    (q_bist_addr[1]),
    .bist_pattern_out (q_bist_pattern[1]),
    .bist_check_out   (q_bist_check[1]),
    .bist_clear_out   (q_bist_clear[1]),
    .bist_fail_in     (q_bist_fail[1]),
    .bist_fail_out    (bist_fail[4 +: 4])
  );

  // Boundary registers at NW
  rosario_bie_boundary u_boundary_nw (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid_in      (wr_valid[2]),
    .wr_odd_in        (wr_odd),
    .wr_row_in        (wr_row),
    .wr_col_in        (wr_col),
    .wr_data_in       (wr_data),
    .wr_valid_out     (q_wr_valid[2]),
    .wr_odd_out       (q_wr_odd[2]),
    .wr_row_out       (q_wr_row[2]),
    .wr_col_out       (q_wr_col[2]),
    .wr_data_out      (q_wr_data[2]),
    .ref_entry_in     (ref_entry),
    .ref_entry_out    (q_ref_entry[2]),
    .run_valid_in     (q_run_valid[2]),
    .run_end_in       (q_run_end[2]),
    .run_sat_in       (q_run_sat[2]),
    .run_start_in     (q_run_start[2]),
    .run_length_in    (q_run_length[2]),
    .run_valid_out    (merge_run_valid[2]),
    .run_end_out      (merge_run_end[2]),
    .run_sat_out      (merge_run_sat[2]),
    .run_start_out    (merge_run_start[18 +: 9]),
    .run_length_out   (merge_run_length[16 +: 8]),
    .run_ready_in     (merge_run_ready[2]),
    .run_ready_out    (q_run_ready[2]),
    .bist_en_in       (bist_en),
    .bist_men_in      (bist_men),
    .bist_wen_in      (bist_wen),
    .bist_ren_in      (bist_ren),
    .bist_addr_in     (bist_addr),
    .bist_pattern_in  (bist_pattern),
    .bist_check_in    (bist_check),
    .bist_clear_in    (bist_clear),
    .bist_en_out      (q_bist_en[2]),
    .bist_men_out     (q_bist_men[2]),
    .bist_wen_out     (q_bist_wen[2]),
    .bist_ren_out     (q_bist_ren[2]),
    .bist_addr_out    (q_bist_addr[2]),
    .bist_pattern_out (q_bist_pattern[2]),
    .bist_check_out   (q_bist_check[2]),
    .bist_clear_out   (q_bist_clear[2]),
    .bist_fail_in     (q_bist_fail[2]),
    .bist_fail_out    (bist_fail[8 +: 4])
  );

  // Boundary registers at NE
  rosario_bie_boundary u_boundary_ne (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid_in      (wr_valid[3]),
    .wr_odd_in        (wr_odd),
    .wr_row_in        (wr_row),
    .wr_col_in        (wr_col),
    .wr_data_in       (wr_data),
    .wr_valid_out     (q_wr_valid[3]),
    .wr_odd_out       (q_wr_odd[3]),
    .wr_row_out       (q_wr_row[3]),
    .wr_col_out       (q_wr_col[3]),
    .wr_data_out      (q_wr_data[3]),
    .ref_entry_in     (ref_entry),
    .ref_entry_out    (q_ref_entry[3]),
    .run_valid_in     (q_run_valid[3]),
    .run_end_in       (q_run_end[3]),
    .run_sat_in       (q_run_sat[3]),
    .run_start_in     (q_run_start[3]),
    .run_length_in    (q_run_length[3]),
    .run_valid_out    (merge_run_valid[3]),
    .run_end_out      (merge_run_end[3]),
    .run_sat_out      (merge_run_sat[3]),
    .run_start_out    (merge_run_start[27 +: 9]),
    .run_length_out   (merge_run_length[24 +: 8]),
    .run_ready_in     (merge_run_ready[3]),
    .run_ready_out    (q_run_ready[3]),
    .bist_en_in       (bist_en),
    .bist_men_in      (bist_men),
    .bist_wen_in      (bist_wen),
    .bist_ren_in      (bist_ren),
    .bist_addr_in     (bist_addr),
    .bist_pattern_in  (bist_pattern),
    .bist_check_in    (bist_check),
    .bist_clear_in    (bist_clear),
    .bist_en_out      (q_bist_en[3]),
    .bist_men_out     (q_bist_men[3]),
    .bist_wen_out     (q_bist_wen[3]),
    .bist_ren_out     (q_bist_ren[3]),
    .bist_addr_out    (q_bist_addr[3]),
    .bist_pattern_out (q_bist_pattern[3]),
    .bist_check_out   (q_bist_check[3]),
    .bist_clear_out   (q_bist_clear[3]),
    .bist_fail_in     (q_bist_fail[3]),
    .bist_fail_out    (bist_fail[12 +: 4])
  );

  // Partitions
  // Scan segments run SW, NW, NE, SE. The flow stitches the SE outputs into the top segment.
  logic [7:0] scan_sw;
  logic [7:0] scan_nw;
  logic [7:0] scan_ne;

  rosario_quad u_quad_se (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_quad      (2'd0),
    .wr_valid      (q_wr_valid[0]),
    .wr_odd        (q_wr_odd[0]),
    .wr_row        (q_wr_row[0]),
    .wr_col        (q_wr_col[0]),
    .wr_data       (q_wr_data[0]),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (q_ref_entry[0]),
    .prj_valid     (prj_valid[0]),
    .prj_sum       (q_prj_sum[0]),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_out_valid (edg_out_valid[0]),
    .edg_out_tail  (edg_out_tail[0]),
    .edg_out_data  (edg_out_data[0 +: 8]),
    .edg_in_valid  (edg_in_valid[0]),
    .edg_in_tail   (edg_in_tail[0]),
    .edg_in_data   (edg_in_data[0 +: 8]),
    .run_valid     (q_run_valid[0]),
    .run_ready     (q_run_ready[0]),
    .run_end       (q_run_end[0]),
    .run_sat       (q_run_sat[0]),
    .run_start     (q_run_start[0]),
    .run_length    (q_run_length[0]),
    .bist_en       (q_bist_en[0]),
    .bist_men      (q_bist_men[0]),
    .bist_wen      (q_bist_wen[0]),
    .bist_ren      (q_bist_ren[0]),
    .bist_addr     (q_bist_addr[0]),
    .bist_pattern  (q_bist_pattern[0]),
    .bist_check    (q_bist_check[0]),
    .bist_clear    (q_bist_clear[0]),
    .bist_fail     (q_bist_fail[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_ne),
    .scan_out      ()
  );

  rosario_quad u_quad_sw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_quad      (2'd1),
    .wr_valid      (q_wr_valid[1]),
    .wr_odd        (q_wr_odd[1]),
    .wr_row        (q_wr_row[1]),
    .wr_col        (q_wr_col[1]),
    .wr_data       (q_wr_data[1]),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (q_ref_entry[1]),
    .prj_valid     (prj_valid[1]),
    .prj_sum       (q_prj_sum[1]),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_out_valid (edg_out_valid[1]),
    .edg_out_tail  (edg_out_tail[1]),
    .edg_out_data  (edg_out_data[8 +: 8]),
    .edg_in_valid  (edg_in_valid[1]),
    .edg_in_tail   (edg_in_tail[1]),
    .edg_in_data   (edg_in_data[8 +: 8]),
    .run_valid     (q_run_valid[1]),
    .run_ready     (q_run_ready[1]),
    .run_end       (q_run_end[1]),
    .run_sat       (q_run_sat[1]),
    .run_start     (q_run_start[1]),
    .run_length    (q_run_length[1]),
    .bist_en       (q_bist_en[1]),
    .bist_men      (q_bist_men[1]),
    .bist_wen      (q_bist_wen[1]),
    .bist_ren      (q_bist_ren[1]),
    .bist_addr     (q_bist_addr[1]),
    .bist_pattern  (q_bist_pattern[1]),
    .bist_check    (q_bist_check[1]),
    .bist_clear    (q_bist_clear[1]),
    .bist_fail     (q_bist_fail[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_sw)
  );

  rosario_quad u_quad_nw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_quad      (2'd2),
    .wr_valid      (q_wr_valid[2]),
    .wr_odd        (q_wr_odd[2]),
    .wr_row        (q_wr_row[2]),
    .wr_col        (q_wr_col[2]),
    .wr_data       (q_wr_data[2]),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (q_ref_entry[2]),
    .prj_valid     (prj_valid[2]),
    .prj_sum       (q_prj_sum[2]),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_out_valid (edg_out_valid[2]),
    .edg_out_tail  (edg_out_tail[2]),
    .edg_out_data  (edg_out_data[16 +: 8]),
    .edg_in_valid  (edg_in_valid[2]),
    .edg_in_tail   (edg_in_tail[2]),
    .edg_in_data   (edg_in_data[16 +: 8]),
    .run_valid     (q_run_valid[2]),
    .run_ready     (q_run_ready[2]),
    .run_end       (q_run_end[2]),
    .run_sat       (q_run_sat[2]),
    .run_start     (q_run_start[2]),
    .run_length    (q_run_length[2]),
    .bist_en       (q_bist_en[2]),
    .bist_men      (q_bist_men[2]),
    .bist_wen      (q_bist_wen[2]),
    .bist_ren      (q_bist_ren[2]),
    .bist_addr     (q_bist_addr[2]),
    .bist_pattern  (q_bist_pattern[2]),
    .bist_check    (q_bist_check[2]),
    .bist_clear    (q_bist_clear[2]),
    .bist_fail     (q_bist_fail[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_sw),
    .scan_out      (scan_nw)
  );

  rosario_quad u_quad_ne (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_quad      (2'd3),
    .wr_valid      (q_wr_valid[3]),
    .wr_odd        (q_wr_odd[3]),
    .wr_row        (q_wr_row[3]),
    .wr_col        (q_wr_col[3]),
    .wr_data       (q_wr_data[3]),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (q_ref_entry[3]),
    .prj_valid     (prj_valid[3]),
    .prj_sum       (q_prj_sum[3]),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_out_valid (edg_out_valid[3]),
    .edg_out_tail  (edg_out_tail[3]),
    .edg_out_data  (edg_out_data[24 +: 8]),
    .edg_in_valid  (edg_in_valid[3]),
    .edg_in_tail   (edg_in_tail[3]),
    .edg_in_data   (edg_in_data[24 +: 8]),
    .run_valid     (q_run_valid[3]),
    .run_ready     (q_run_ready[3]),
    .run_end       (q_run_end[3]),
    .run_sat       (q_run_sat[3]),
    .run_start     (q_run_start[3]),
    .run_length    (q_run_length[3]),
    .bist_en       (q_bist_en[3]),
    .bist_men      (q_bist_men[3]),
    .bist_wen      (q_bist_wen[3]),
    .bist_ren      (q_bist_ren[3]),
    .bist_addr     (q_bist_addr[3]),
    .bist_pattern  (q_bist_pattern[3]),
    .bist_check    (q_bist_check[3]),
    .bist_clear    (q_bist_clear[3]),
    .bist_fail     (q_bist_fail[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_nw),
    .scan_out      (scan_ne)
  );

  // Combiner
  rosario_bie_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .harmonic      (seq_harmonic),
    .prj_slot      (prj_slot),
    .prj_valid     (prj_valid),
    .prj_sum_q0    (q_prj_sum[0]),
    .prj_sum_q1    (q_prj_sum[1]),
    .prj_sum_q2    (q_prj_sum[2]),
    .prj_sum_q3    (q_prj_sum[3]),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_valid_in  (edg_out_valid),
    .edg_tail_in   (edg_out_tail),
    .edg_data_in   (edg_out_data),
    .edg_valid_out (edg_in_valid),
    .edg_tail_out  (edg_in_tail),
    .edg_data_out  (edg_in_data)
  );

  // Run ports
  logic [3:0]  head_valid;
  logic [3:0]  head_end;
  logic [3:0]  head_sat;
  logic [35:0] head_start;
  logic [31:0] head_length;
  logic [3:0]  head_pop;

  rosario_bie_run_port u_run_port_se (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_valid   (merge_run_valid[0]),
    .run_ready   (merge_run_ready[0]),
    .run_end     (merge_run_end[0]),
    .run_sat     (merge_run_sat[0]),
    .run_start   (merge_run_start[0 +: 9]),
    .run_length  (merge_run_length[0 +: 8]),
    .head_valid  (head_valid[0]),
    .head_end    (head_end[0]),
    .head_sat    (head_sat[0]),
    .head_start  (head_start[0 +: 9]),
    .head_length (head_length[0 +: 8]),
    .pop         (head_pop[0])
  );

  rosario_bie_run_port u_run_port_sw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_valid   (merge_run_valid[1]),
    .run_ready   (merge_run_ready[1]),
    .run_end     (merge_run_end[1]),
    .run_sat     (merge_run_sat[1]),
    .run_start   (merge_run_start[9 +: 9]),
    .run_length  (merge_run_length[8 +: 8]),
    .head_valid  (head_valid[1]),
    .head_end    (head_end[1]),
    .head_sat    (head_sat[1]),
    .head_start  (head_start[9 +: 9]),
    .head_length (head_length[8 +: 8]),
    .pop         (head_pop[1])
  );

  rosario_bie_run_port u_run_port_nw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_valid   (merge_run_valid[2]),
    .run_ready   (merge_run_ready[2]),
    .run_end     (merge_run_end[2]),
    .run_sat     (merge_run_sat[2]),
    .run_start   (merge_run_start[18 +: 9]),
    .run_length  (merge_run_length[16 +: 8]),
    .head_valid  (head_valid[2]),
    .head_end    (head_end[2]),
    .head_sat    (head_sat[2]),
    .head_start  (head_start[18 +: 9]),
    .head_length (head_length[16 +: 8]),
    .pop         (head_pop[2])
  );

  rosario_bie_run_port u_run_port_ne (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_valid   (merge_run_valid[3]),
    .run_ready   (merge_run_ready[3]),
    .run_end     (merge_run_end[3]),
    .run_sat     (merge_run_sat[3]),
    .run_start   (merge_run_start[27 +: 9]),
    .run_length  (merge_run_length[24 +: 8]),
    .head_valid  (head_valid[3]),
    .head_end    (head_end[3]),
    .head_sat    (head_sat[3]),
    .head_start  (head_start[27 +: 9]),
    .head_length (head_length[24 +: 8]),
    .pop         (head_pop[3])
  );

  // Merger
  logic        push;
  logic [31:0] push_data;
  logic        push_last;

  rosario_bie_merger u_merger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ring_go      (ring_go),
    .ring_number  (ring_number),
    .ring_min_run (ring_min_run),
    .ring_last    (ring_last_flag),
    .empty_go     (empty_go),
    .image_mold   (image_mold),
    .ring_release (ring_release),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_sat     (head_sat),
    .head_start   (head_start),
    .head_length  (head_length),
    .head_pop     (head_pop),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .image_done   (image_done),
    .end_word     (end_word)
  );

  // Result queue
  rosario_bie_result_queue u_result_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .count     (queue_count),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
