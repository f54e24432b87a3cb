// Pass control

module rosario_quad_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       seq_start,
  input  logic       seq_subtract,
  input  logic [6:0] seq_ring,
  input  logic       seq_slot,
  output logic       issue_valid,
  output logic       issue_first,
  output logic [7:0] issue_index,
  output logic [6:0] pass_ring,
  output logic       pass_subtract,
  output logic       pass_slot
);

  localparam logic [7:0] LAST_INDEX = 8'(rosario_pkg::PASS_CYCLES - 1);

  // Step the sample index through a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else if (seq_start) begin
      issue_valid <= 1'b1;
      issue_index <= '0;
    end else if (issue_valid && issue_index == LAST_INDEX) begin
      issue_valid <= 1'b0;
    end else if (issue_valid) begin
      issue_index <= issue_index + 8'd1;
    end
  end

  assign issue_first = issue_valid && issue_index == 8'd0;

  // Hold the pass attributes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_ring <= '0;
      pass_subtract <= 1'b0;
      pass_slot <= 1'b0;
    end else if (seq_start) begin
      pass_ring <= seq_ring;
      pass_subtract <= seq_subtract;
      pass_slot <= seq_slot;
    end
  end

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check pass spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted && seq_start) begin
      assert (!issue_valid || issue_index == LAST_INDEX)
        else $error("pass started less than a pass length after the previous one");
    end
  end

endmodule
