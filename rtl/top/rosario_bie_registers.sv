// Register file and APB receiver

module rosario_bie_registers #(
  parameter int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_sync_n,
  input  logic        request,
  input  logic [11:0] hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        interrupt,
  output logic [6:0]  ring_first,
  output logic [6:0]  ring_last,
  output logic        ref_invalid,
  input  logic        engine_busy,
  input  logic        image_done,
  input  logic [31:0] end_word,
  output logic        store_req,
  output logic        store_write,
  output logic [10:0] store_index,
  output logic [31:0] store_wdata,
  input  logic        store_ack,
  input  logic [31:0] store_rdata,
  input  logic        bist_active,
  input  logic        bist_starting
);

  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] CONTROL_INDEX = 3'd1;
  localparam logic [2:0] STATUS_INDEX = 3'd2;
  localparam logic [2:0] RING_WINDOW_INDEX = 3'd3;
  localparam logic [2:0] IMAGE_COUNT_INDEX = 3'd4;
  localparam logic [2:0] LAST_END_INDEX = 3'd5;
  localparam logic [2:0] PARAMETERS_INDEX = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    STORE_WAIT,
    DONE
  } state_t;

  state_t state;
  logic request_seen;
  logic apb_running;
  logic armed;
  logic accept;
  logic access_cut;
  logic [11:0] access_address;
  logic access_write;
  logic [31:0] access_wdata;

  logic store_access;
  logic store_allowed;
  logic register_mapped;
  logic [2:0] register_index;
  logic register_write;
  logic [31:0] register_rdata;

  logic irq_enable;
  logic image_done_flag;
  logic [15:0] image_count;
  logic [31:0] last_end;
  logic [3:0] harmonics;
  logic [3:0] runs;

  // Synchronize the request and the APB reset
  bie_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  bie_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_sync_n),
    .q     (apb_running)
  );

  // Arm once the request has been seen low
  // The receiver takes a request only after it has seen the request line low
  // with the APB side out of reset, so a request left over from either reset is never taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!apb_running) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  assign accept = request_seen && armed && apb_running && state == IDLE;

  // Capture the access
  always_ff @(posedge clk) begin
    if (accept) begin
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_write <= 1'b0;
    end else if (accept) begin
      access_write <= hold_write;
    end
  end

  // Decode the address
  assign store_access = !access_address[11];
  assign store_allowed = store_access && !bist_active && !bist_starting;
  assign register_index = access_address[2:0];
  assign register_mapped = access_address[11] && access_address[10:3] == '0 && register_index <= PARAMETERS_INDEX;
  assign register_write = state == EXECUTE && register_mapped && access_write;

  // Run the receiver
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      access_cut <= 1'b0;
      store_req <= 1'b0;
    end else begin
      if (accept) begin
        access_cut <= 1'b0;
      end else if (!apb_running && state != IDLE) begin
        access_cut <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (store_allowed) begin
            state <= STORE_WAIT;
            store_req <= 1'b1;
          end else begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end

        STORE_WAIT: begin
          if (store_ack) begin
            store_req <= 1'b0;
            if (access_cut || !apb_running) begin
              state <= IDLE;
            end else begin
              state <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_seen || !apb_running) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Form the response
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= !register_mapped && !store_allowed;
      response_data <= register_mapped && !access_write ? register_rdata : '0;
    end else if (state == STORE_WAIT && store_ack) begin
      response_error <= 1'b0;
      response_data <= access_write ? '0 : store_rdata;
    end
  end

  // Drive the store
  assign store_write = access_write;
  assign store_index = access_address[10:0];
  assign store_wdata = access_wdata;

  // Write the registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_enable <= 1'b0;
      ring_first <= 7'd1;
      ring_last <= 7'd126;
    end else if (register_write) begin
      if (register_index == CONTROL_INDEX) begin
        irq_enable <= access_wdata[0];
      end
      if (register_index == RING_WINDOW_INDEX) begin
        ring_first <= access_wdata[6:0];
        ring_last <= access_wdata[14:8];
      end
    end
  end

  // Set and clear the status flags
  // A set in the same cycle as a write-1-to-clear wins, so neither event is lost.
  // ref_invalid is held set for the whole BIST run, because March C- keeps
  // overwriting the store until it ends.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_invalid <= 1'b1;
      image_done_flag <= 1'b0;
    end else begin
      if (bist_starting || bist_active) begin
        ref_invalid <= 1'b1;
      end else if (register_write && register_index == STATUS_INDEX && access_wdata[1]) begin
        ref_invalid <= 1'b0;
      end

      if (image_done) begin
        image_done_flag <= 1'b1;
      end else if (register_write && register_index == STATUS_INDEX && access_wdata[3]) begin
        image_done_flag <= 1'b0;
      end
    end
  end

  // Count finished images
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      image_count <= '0;
      last_end <= '0;
    end else if (image_done) begin
      image_count <= image_count + 16'd1;
      last_end <= end_word;
    end
  end

  // Raise the interrupt level
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= image_done_flag && irq_enable;
    end
  end

  // Read the registers
  assign harmonics = 4'(NUM_HARMONICS);
  assign runs = 4'(rosario_pkg::RUNS_PER_RING);

  always_comb begin
    case (register_index)
      ID_INDEX: register_rdata = rosario_pkg::ID_REGISTER;
      CONTROL_INDEX: register_rdata = {31'd0, irq_enable};
      STATUS_INDEX: register_rdata = {28'd0, image_done_flag, bist_active, ref_invalid, engine_busy};
      RING_WINDOW_INDEX: register_rdata = {17'd0, ring_last, 1'b0, ring_first};
      IMAGE_COUNT_INDEX: register_rdata = {16'd0, image_count};
      LAST_END_INDEX: register_rdata = last_end;
      PARAMETERS_INDEX: register_rdata = {20'd0, runs, 4'd0, harmonics};
      default: register_rdata = '0;
    endcase
  end

  // Check the store against BIST
  // The check starts at the first core reset, because the state before it is arbitrary and
  // core_rst_n is already high. The flag is two-state so that it powers up clear in
  // simulation, and synthesis drops it because only the assertion reads it.
  bit reset_acted;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (!(store_req && bist_active));
    end
  end

endmodule
