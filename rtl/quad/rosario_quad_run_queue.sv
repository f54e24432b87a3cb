// Run queue

module rosario_quad_run_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] quad,
  input  logic       store_valid,
  input  logic [2:0] store_index,
  input  logic [6:0] store_start,
  input  logic [7:0] store_length,
  input  logic       ring_done,
  input  logic [3:0] ring_count,
  input  logic       ring_saturated,
  output logic       record_valid,
  output logic       record_end,
  output logic       record_saturated,
  output logic [8:0] record_start,
  output logic [7:0] record_length,
  input  logic       record_pop
);

  localparam int RUNS = rosario_pkg::RUNS_PER_RING;

  // Two rings are held, so one can be sent while the next is found.
  logic       write_bank;
  logic       read_bank;
  logic [1:0] bank_full;
  logic [3:0] bank_count [2];
  logic [1:0] bank_saturated;
  logic [1:0] bank_clk;
  logic [6:0] entry_start [2][RUNS];
  logic [7:0] entry_length [2][RUNS];

  // Store the runs of a ring
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [6:0] start [RUNS];
    logic [7:0] length [RUNS];

    bie_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_valid && write_bank == 1'(bank)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    always_ff @(posedge bank_clk[bank]) begin
      start[store_index] <= store_start;
      length[store_index] <= store_length;
    end

    assign entry_start[bank] = start;
    assign entry_length[bank] = length;
  end

  // Release in increasing global angle
  // Quadrants q1 and q3 count global angles against the local ones, so they send their runs from the last.
  logic       reverse;
  logic [3:0] release_step;
  logic [3:0] count;
  logic [2:0] entry;
  logic [6:0] local_start;
  logic [7:0] local_length;
  logic       last_step;

  assign reverse = quad[0];
  assign count = bank_count[read_bank];
  assign entry = reverse ? 3'(count - 4'd1 - release_step) : 3'(release_step);
  assign local_start = entry_start[read_bank][entry];
  assign local_length = entry_length[read_bank][entry];
  assign last_step = release_step == count;

  assign record_valid = bank_full[read_bank];
  assign record_end = last_step;
  assign record_saturated = last_step && bank_saturated[read_bank];
  assign record_length = last_step ? 8'd0 : local_length;

  // Convert the start to a global angle
  always_comb begin
    if (last_step) begin
      record_start = 9'd0;
    end else begin
      case (quad)
        2'd0: record_start = {2'b00, local_start};
        2'd1: record_start = 9'd256 - 9'(local_start) - 9'(local_length);
        2'd2: record_start = {2'b10, local_start};
        default: record_start = 9'd0 - 9'(local_start) - 9'(local_length);
      endcase
    end
  end

  // Track the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      bank_full <= '0;
      bank_count[0] <= '0;
      bank_count[1] <= '0;
      bank_saturated <= '0;
      release_step <= '0;
    end else begin
      if (ring_done) begin
        bank_full[write_bank] <= 1'b1;
        bank_count[write_bank] <= ring_count;
        bank_saturated[write_bank] <= ring_saturated;
        write_bank <= ~write_bank;
      end
      if (record_pop && last_step) begin
        bank_full[read_bank] <= 1'b0;
        read_bank <= ~read_bank;
        release_step <= '0;
      end else if (record_pop) begin
        release_step <= release_step + 4'd1;
      end
    end
  end

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check that a ring is sent before its bank is needed again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted && (store_valid || ring_done)) begin
      assert (!bank_full[write_bank])
        else $error("run queue overrun: the ring before last has not been sent");
    end
  end

endmodule
