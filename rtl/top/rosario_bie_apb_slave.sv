// APB bus handshake

module rosario_bie_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_sync_n,
  input  logic        core_rst_n,
  input  logic [13:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        request,
  output logic [11:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        interrupt
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    COMPLETE
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic core_running;
  logic acknowledge_seen;
  logic launch;

  // Synchronize core inputs
  bie_sync u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  bie_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  bie_sync u_interrupt_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_sync_n),
    .d     (interrupt),
    .q     (apb_irq)
  );

  // Wait out the synchronizers after reset
  // Their outputs read 0 for two cycles after apb_rst_sync_n releases, which would
  // look like a core in reset, so no access is decided before then.
  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Take an access in either phase
  // An access whose setup edge falls before apb_rst_sync_n releases is first seen in its
  // access phase, so apb_enable is ignored here. The access then waits in IDLE.
  assign launch = state == IDLE && apb_sel && settle[1] && core_running && !acknowledge_seen;

  // Run the handshake
  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= WAIT;
            request <= 1'b1;
          end else if (apb_sel && settle[1] && !core_running) begin
            state <= COMPLETE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end
        end

        WAIT: begin
          if (!core_running) begin
            state <= COMPLETE;
            request <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end else if (acknowledge_seen) begin
            state <= COMPLETE;
            request <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= response_error;
            apb_rdata <= response_error ? '0 : response_data;
          end
        end

        default: begin
          state <= IDLE;
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
        end
      endcase
    end
  end

  // Hold the access for the core
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      hold_address <= apb_addr[13:2];
      hold_write <= apb_write;
      hold_wdata <= apb_wdata;
    end
  end

endmodule
