// March C- BIST controller

module rosario_bie_bist (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       tap_trst_n,
  input  logic       start_request,
  output logic       start_acknowledge,
  input  logic       engine_busy,
  input  logic       store_busy,
  output logic       bist_request,
  output logic       bist_active,
  output logic       bist_starting,
  output logic       bist_done,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic [1:0] bist_pattern,
  output logic       bist_check,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  state_t state;
  logic start_seen;
  logic tap_running;
  logic start_accept;

  logic [2:0] element;
  logic phase;
  logic [8:0] address;
  logic background;
  logic [3:0] leave_count;

  logic two_operations;
  logic reading;
  logic complement;
  logic descending;
  logic last_address;
  logic last_operation;

  // Synchronize the TAP start and the TAP reset
  bie_sync u_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_request),
    .q     (start_seen)
  );

  bie_sync u_tap_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (tap_trst_n),
    .q     (tap_running)
  );

  // Acknowledge the start request
  // The acknowledge resets high and stays high while the TAP is in reset, so a start
  // is taken only on a request seen rising after both resets.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_acknowledge <= 1'b1;
    end else begin
      start_acknowledge <= start_seen || !tap_running;
    end
  end

  assign start_accept = start_seen && !start_acknowledge && tap_running;

  // Decode the March element
  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign reading = element == LAST_ELEMENT || (two_operations && !phase);
  assign complement = reading ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == '0 : address == LAST_ADDRESS;
  assign last_operation = element == LAST_ELEMENT && background && last_address;

  assign bist_starting = state == PENDING && !engine_busy && !store_busy;

  // Sequence the test
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bist_request <= 1'b0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      background <= 1'b0;
      leave_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= PENDING;
            bist_request <= 1'b1;
            bist_done <= 1'b0;
          end
        end

        PENDING: begin
          if (bist_starting) begin
            state <= ENTER;
            bist_active <= 1'b1;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            background <= 1'b0;
          end
        end

        ENTER: begin
          state <= RUN;
        end

        RUN: begin
          if (last_operation) begin
            state <= LEAVE;
            leave_count <= '0;
          end else if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? LAST_ADDRESS : '0;
            end else begin
              element <= '0;
              address <= '0;
              background <= 1'b1;
            end
          end
        end

        default: begin
          // Hold bist_active 16 cycles past the last read, twice what the bank and
          // collar pipelines need, so the fail bits are settled before done is set.
          leave_count <= leave_count + 4'd1;
          if (leave_count == 4'd15) begin
            state <= IDLE;
            bist_request <= 1'b0;
            bist_active <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Compare every read
  assign bist_check = bist_ren;

  // Register the broadcast operation
  // bist_en rises one cycle before the first operation and falls one cycle after the
  // last, with every port idle on both sides of each change.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state == ENTER || state == RUN || (state == PENDING && bist_starting) || (state == LEAVE && leave_count == '0);
      bist_men <= state == RUN;
      bist_wen <= state == RUN && !reading;
      bist_ren <= state == RUN && reading;
      bist_clear <= state == PENDING && bist_starting;
      if (state == RUN) begin
        bist_addr <= address;
        bist_pattern <= {background, complement};
      end
    end
  end

endmodule
