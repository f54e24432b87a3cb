// Result queue

module rosario_bie_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words from the merger
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic [5:0]  count,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data
);

  // The output register holds one word, so the array holds one word less than the queue.
  localparam int DEPTH = rosario_pkg::RESULT_QUEUE_DEPTH;
  localparam int ENTRIES = DEPTH - 1;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] stored;
  logic       pop;
  logic       load_output;
  logic       bypass;
  logic       array_write;
  logic       array_read;

  assign pop = res_valid & res_ready;
  assign load_output = ~res_valid | pop;
  assign bypass = load_output & (stored == 6'd0) & push;
  assign array_write = push & ~bypass;
  assign array_read = load_output & (stored != 6'd0);

  // Count words and step pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + {5'd0, push} - {5'd0, pop};
      stored <= stored + {5'd0, array_write} - {5'd0, array_read};
      if (array_write) begin
        write_pointer <= (write_pointer == 6'(ENTRIES - 1)) ? 6'd0 : write_pointer + 6'd1;
      end
      if (array_read) begin
        read_pointer <= (read_pointer == 6'(ENTRIES - 1)) ? 6'd0 : read_pointer + 6'd1;
      end
    end
  end

  // Store words behind one clock gate per entry
  // Keep each entry a register of its own, because an array written on many clocks reads as a memory.
  logic [ENTRIES-1:0][32:0] entry_word;
  logic [ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_enable;

    assign entry_enable = array_write & (write_pointer == 6'(e));

    bie_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [32:0] word;

    always_ff @(posedge entry_clk[e]) begin
      word <= {push_last, push_data};
    end

    assign entry_word[e] = word;
  end

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load_output) begin
      res_valid <= array_read | push;
    end
  end

  always_ff @(posedge clk) begin
    if (array_read) begin
      {res_last, res_data} <= entry_word[read_pointer];
    end else if (bypass) begin
      {res_last, res_data} <= {push_last, push_data};
    end
  end

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check the reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted && push && !pop) begin
      assert (count < 6'(DEPTH))
        else $error("result queue overflow");
    end
  end

endmodule
