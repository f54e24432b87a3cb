// Reference store

module rosario_bie_refstore (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // engine reads
  input  logic        engine_read,
  input  logic [10:0] engine_index,
  output logic        engine_valid,
  output logic [31:0] engine_rdata,

  // control block accesses
  input  logic        store_req,
  input  logic        store_write,
  input  logic [10:0] store_index,
  input  logic [31:0] store_wdata,
  output logic        store_ack,
  output logic [31:0] store_rdata,

  // broadcast BIST operation
  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // Register the BIST bus twice
  // The reference banks then see each operation in the same cycle as the partition banks.
  logic       bist_en_d1;
  logic       bist_men_d1;
  logic       bist_wen_d1;
  logic       bist_ren_d1;
  logic [8:0] bist_addr_d1;
  logic [1:0] bist_pattern_d1;
  logic       bist_check_d1;
  logic       bist_clear_d1;
  logic       bist_en_d2;
  logic       bist_men_d2;
  logic       bist_wen_d2;
  logic       bist_ren_d2;
  logic [8:0] bist_addr_d2;
  logic [1:0] bist_pattern_d2;
  logic       bist_check_d2;
  logic       bist_clear_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_d1 <= 1'b0;
      bist_men_d1 <= 1'b0;
      bist_wen_d1 <= 1'b0;
      bist_ren_d1 <= 1'b0;
      bist_check_d1 <= 1'b0;
      bist_clear_d1 <= 1'b0;
      bist_en_d2 <= 1'b0;
      bist_men_d2 <= 1'b0;
      bist_wen_d2 <= 1'b0;
      bist_ren_d2 <= 1'b0;
      bist_check_d2 <= 1'b0;
      bist_clear_d2 <= 1'b0;
    end else begin
      bist_en_d1 <= bist_en;
      bist_men_d1 <= bist_men;
      bist_wen_d1 <= bist_wen;
      bist_ren_d1 <= bist_ren;
      bist_check_d1 <= bist_check;
      bist_clear_d1 <= bist_clear;
      bist_en_d2 <= bist_en_d1;
      bist_men_d2 <= bist_men_d1;
      bist_wen_d2 <= bist_wen_d1;
      bist_ren_d2 <= bist_ren_d1;
      bist_check_d2 <= bist_check_d1;
      bist_clear_d2 <= bist_clear_d1;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_d1 <= bist_addr;
    bist_pattern_d1 <= bist_pattern;
    bist_addr_d2 <= bist_addr_d1;
    bist_pattern_d2 <= bist_pattern_d1;
  end

  // Grant one access a cycle, engine first
  // Functional accesses also wait while BIST enable is on its way to or from the banks, to keep
  // the ports idle around every change of A_BIST_EN.
  logic       functional_block;
  logic       store_pending;
  logic       grant_engine;
  logic       grant_store;
  logic [10:0] grant_index;

  assign functional_block = bist_active | bist_en | bist_en_d1 | bist_en_d2;
  assign grant_engine = engine_read & ~functional_block;
  assign grant_store = store_req & ~store_pending & ~engine_read & ~functional_block;
  assign grant_index = grant_engine ? engine_index : store_index;

  // Drive the bank pins from registers
  logic [1:0]  bank_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic [1:0]  bank_wmask;
  logic        op_engine;
  logic        op_store;
  logic        op_bank;
  logic        op_half;

  // Clear the bank enables at a clock edge, never between edges
  // An asynchronous clear could land inside the bank's hold window of about 1 ns and
  // corrupt a word being written, so a core reset lets an issued write finish whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end else begin
      bank_men[0] <= (grant_engine | grant_store) & ~grant_index[10];
      bank_men[1] <= (grant_engine | grant_store) & grant_index[10];
      bank_wen <= grant_store & store_write;
      bank_ren <= grant_engine | (grant_store & ~store_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_engine <= 1'b0;
      op_store <= 1'b0;
      store_pending <= 1'b0;
    end else begin
      op_engine <= grant_engine;
      op_store <= grant_store;
      if (grant_store) begin
        store_pending <= 1'b1;
      end else if (store_ack) begin
        store_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_engine | grant_store) begin
      bank_addr <= grant_index[9:1];
      bank_wmask <= grant_index[0] ? 2'b10 : 2'b01;
      op_bank <= grant_index[10];
      op_half <= grant_index[0];
    end
    if (grant_store) begin
      bank_din <= {store_wdata, store_wdata};
    end
  end

  // Banks and BIST collar
  logic        collar_en;
  logic        collar_men;
  logic        collar_wen;
  logic        collar_ren;
  logic [8:0]  collar_addr;
  logic [63:0] collar_din;
  logic [63:0] bank0_dout;
  logic [63:0] bank1_dout;
  logic [63:0] bank0_capture;
  logic [63:0] bank1_capture;
  logic        bist_capture;

  bie_bist_collar #(.BANKS(2)) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en_d2),
    .bist_men       (bist_men_d2),
    .bist_wen       (bist_wen_d2),
    .bist_ren       (bist_ren_d2),
    .bist_addr      (bist_addr_d2),
    .bist_pattern   (bist_pattern_d2),
    .bist_check     (bist_check_d2),
    .bist_clear     (bist_clear_d2),
    .bank_bist_en   (collar_en),
    .bank_bist_men  (collar_men),
    .bank_bist_wen  (collar_wen),
    .bank_bist_ren  (collar_ren),
    .bank_bist_addr (collar_addr),
    .bank_bist_din  (collar_din),
    .bank_captured  ({bank1_capture, bank0_capture}),
    .capture_due    (bist_capture),
    .fail           (bist_fail)
  );

  bie_sram_512x64 u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[0]),
    .wen       (bank_wen),
    .ren       (bank_ren),
    .addr      (bank_addr),
    .din       (bank_din),
    .wmask     (bank_wmask),
    .dout      (bank0_dout),
    .bist_en   (collar_en),
    .bist_men  (collar_men),
    .bist_wen  (collar_wen),
    .bist_ren  (collar_ren),
    .bist_addr (collar_addr),
    .bist_din  (collar_din)
  );

  bie_sram_512x64 u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (bank_men[1]),
    .wen       (bank_wen),
    .ren       (bank_ren),
    .addr      (bank_addr),
    .din       (bank_din),
    .wmask     (bank_wmask),
    .dout      (bank1_dout),
    .bist_en   (collar_en),
    .bist_men  (collar_men),
    .bist_wen  (collar_wen),
    .bist_ren  (collar_ren),
    .bist_addr (collar_addr),
    .bist_din  (collar_din)
  );

  // Capture read data beside each bank
  logic        read_engine;
  logic        read_store;
  logic        read_bank;
  logic        read_half;
  logic [1:0]  capture_enable;
  logic [1:0]  capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_engine <= 1'b0;
      read_store <= 1'b0;
      engine_valid <= 1'b0;
      store_ack <= 1'b0;
    end else begin
      read_engine <= op_engine;
      read_store <= op_store;
      engine_valid <= read_engine;
      store_ack <= read_store;
    end
  end

  always_ff @(posedge clk) begin
    if (op_engine | op_store) begin
      read_bank <= op_bank;
      read_half <= op_half;
    end
  end

  // A checked BIST read loads both banks' registers for the collar's compare.
  assign capture_enable[0] = ((read_engine | read_store) & ~read_bank) | bist_capture;
  assign capture_enable[1] = ((read_engine | read_store) & read_bank) | bist_capture;

  bie_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (capture_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  bie_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (capture_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    bank0_capture <= bank0_dout;
  end

  always_ff @(posedge capture_clk[1]) begin
    bank1_capture <= bank1_dout;
  end

  // Select bank and half
  logic        answer_bank;
  logic        answer_half;
  logic [63:0] answer_word;
  logic [31:0] answer_entry;

  always_ff @(posedge clk) begin
    if (read_engine | read_store) begin
      answer_bank <= read_bank;
      answer_half <= read_half;
    end
  end

  assign answer_word = answer_bank ? bank1_capture : bank0_capture;
  assign answer_entry = answer_half ? answer_word[63:32] : answer_word[31:0];
  assign engine_rdata = answer_entry;
  assign store_rdata = answer_entry;

endmodule
