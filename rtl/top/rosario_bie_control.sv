// Control block

module rosario_bie_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_sync_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic [13:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        test_mode,
  output logic [6:0]  ring_first,
  output logic [6:0]  ring_last,
  output logic        ref_invalid,
  output logic        bist_request,
  output logic        bist_active,
  input  logic        engine_busy,
  input  logic        image_done,
  input  logic [31:0] end_word,
  output logic        store_req,
  output logic        store_write,
  output logic [10:0] store_index,
  output logic [31:0] store_wdata,
  input  logic        store_ack,
  input  logic [31:0] store_rdata,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [1:0]  bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [17:0] bist_fail
);

  logic request;
  logic [11:0] hold_address;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic interrupt;
  logic start_request;
  logic start_acknowledge;
  logic bist_starting;
  logic bist_done;

  rosario_bie_apb_slave u_apb_slave (
    .apb_clk        (apb_clk),
    .apb_rst_sync_n (apb_rst_sync_n),
    .core_rst_n     (core_rst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .request        (request),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .interrupt      (interrupt)
  );

  rosario_bie_registers u_registers (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_sync_n (apb_rst_sync_n),
    .request        (request),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .interrupt      (interrupt),
    .ring_first     (ring_first),
    .ring_last      (ring_last),
    .ref_invalid    (ref_invalid),
    .engine_busy    (engine_busy),
    .image_done     (image_done),
    .end_word       (end_word),
    .store_req      (store_req),
    .store_write    (store_write),
    .store_index    (store_index),
    .store_wdata    (store_wdata),
    .store_ack      (store_ack),
    .store_rdata    (store_rdata),
    .bist_active    (bist_active),
    .bist_starting  (bist_starting)
  );

  rosario_bie_tap u_tap (
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .test_mode         (test_mode),
    .bist_fail         (bist_fail),
    .bist_running      (bist_request),
    .bist_done         (bist_done),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge)
  );

  rosario_bie_bist u_bist (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .tap_trst_n        (tap_trst_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .engine_busy       (engine_busy),
    .store_busy        (store_req),
    .bist_request      (bist_request),
    .bist_active       (bist_active),
    .bist_starting     (bist_starting),
    .bist_done         (bist_done),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_check        (bist_check),
    .bist_clear        (bist_clear)
  );

endmodule
