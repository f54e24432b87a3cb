// IEEE 1149.1 TAP

module rosario_bie_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        test_mode,
  input  logic [17:0] bist_fail,
  input  logic        bist_running,
  input  logic        bist_done,
  output logic        start_request,
  input  logic        start_acknowledge
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } state_t;

  localparam logic [3:0] IDCODE_INSTRUCTION = 4'b0001;
  localparam logic [3:0] BIST_INSTRUCTION = 4'b0100;
  localparam logic [3:0] SCAN_MODE_INSTRUCTION = 4'b0101;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  state_t state;
  state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;
  logic [19:0] bist_status;
  logic acknowledge_seen;

  // Synchronize the BIST status and acknowledge
  bie_sync #(
    .WIDTH (20)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     ({bist_done, bist_running, bist_fail}),
    .q     (bist_status)
  );

  bie_sync u_acknowledge_sync (
    .clk   (tap_tck),
    .rst_n (tap_trst_n),
    .d     (start_acknowledge),
    .q     (acknowledge_seen)
  );

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Reset straight from the pin
  // tap_trst_n has no release synchronizer, so the controller follows TMS from the
  // first rising edge of tap_tck after release.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Load the instruction
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IDCODE_INSTRUCTION;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE_INSTRUCTION;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Shift in at the selected register's length
  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      IDCODE_INSTRUCTION: data_shifted[31] = tap_tdi;
      BIST_INSTRUCTION:   data_shifted[19] = tap_tdi;
      default:            data_shifted[0] = tap_tdi;
    endcase
  end

  // Capture and shift the data register
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE_INSTRUCTION:    data_shift <= rosario_pkg::IDCODE;
        BIST_INSTRUCTION:      data_shift <= {12'd0, bist_status};
        SCAN_MODE_INSTRUCTION: data_shift <= {31'd0, test_mode};
        default:               data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Update test mode
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR && instruction == SCAN_MODE_INSTRUCTION) begin
      test_mode <= data_shift[0];
    end
  end

  // Request a BIST start
  // A start while the previous handshake is still open is dropped, because BIST is
  // then pending or running and would ignore it anyway.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      start_request <= 1'b0;
    end else if (acknowledge_seen) begin
      start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_INSTRUCTION && data_shift[0]) begin
      start_request <= 1'b1;
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
