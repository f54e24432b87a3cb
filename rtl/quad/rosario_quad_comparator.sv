// Residual comparator

module rosario_quad_comparator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] ref_entry,
  input  logic        residual_valid,
  input  logic [6:0]  residual_angle,
  input  logic [17:0] residual,
  output logic        store_valid,
  output logic [2:0]  store_index,
  output logic [6:0]  store_start,
  output logic [7:0]  store_length,
  output logic        ring_done,
  output logic [3:0]  ring_count,
  output logic        ring_saturated
);

  localparam int RUNS = rosario_pkg::RUNS_PER_RING;

  // Take the residual and the ring's reference
  // The reference is taken with angle 0 and not at the pass start, because two subtraction passes can follow each other.
  logic        input_valid;
  logic [6:0]  input_angle;
  logic [17:0] input_residual;
  logic        reference_load;
  logic        reference_clk;
  logic [31:0] reference;

  assign reference_load = residual_valid && residual_angle == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_angle <= residual_angle;
    input_residual <= residual;
  end

  bie_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_load),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= ref_entry;
  end

  // Compare with the limits
  logic [7:0]         mean;
  logic [7:0]         lower;
  logic [7:0]         upper;
  logic [7:0]         min_run;
  logic signed [18:0] deviation;
  logic               defect_next;

  assign mean = reference[7:0];
  assign lower = reference[15:8];
  assign upper = reference[23:16];
  assign min_run = reference[31:24];
  assign deviation = 19'(signed'(input_residual)) - signed'({7'd0, mean, 4'd0});
  assign defect_next = deviation > signed'({7'd0, upper, 4'd0}) || -deviation > signed'({7'd0, lower, 4'd0});

  logic       defect_valid;
  logic [6:0] defect_angle;
  logic       defect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defect_valid <= 1'b0;
      defect_angle <= '0;
      defect <= 1'b0;
    end else begin
      defect_valid <= input_valid;
      defect_angle <= input_angle;
      defect <= defect_next;
    end
  end

  // Follow the current run
  logic       in_run;
  logic [6:0] run_start;
  logic [7:0] run_length;
  logic       continuing;
  logic       run_closes;
  logic [6:0] closed_start;
  logic [7:0] closed_length;
  logic       reportable;
  logic [3:0] count_now;
  logic       saturated_now;

  assign continuing = in_run && defect_angle != 7'd0;
  assign count_now = defect_angle == 7'd0 ? 4'd0 : ring_count;
  assign saturated_now = defect_angle != 7'd0 && ring_saturated;

  // Close a run on the first clean angle after it, or at angle 127
  always_comb begin
    if (defect) begin
      run_closes = defect_angle == 7'd127;
      closed_start = continuing ? run_start : defect_angle;
      closed_length = continuing ? run_length + 8'd1 : 8'd1;
    end else begin
      run_closes = continuing;
      closed_start = run_start;
      closed_length = run_length;
    end
  end

  assign reportable = closed_length >= min_run || closed_start == 7'd0 || (defect && defect_angle == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
      run_start <= '0;
      run_length <= '0;
    end else if (defect_valid) begin
      in_run <= defect;
      if (defect) begin
        run_start <= closed_start;
        run_length <= closed_length;
      end
    end
  end

  // Keep the first runs of the ring and count the rest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_index <= '0;
      store_start <= '0;
      store_length <= '0;
      ring_count <= '0;
      ring_saturated <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      store_valid <= 1'b0;
      ring_done <= defect_valid && defect_angle == 7'd127;
      if (defect_valid) begin
        ring_count <= count_now;
        ring_saturated <= saturated_now;
        if (run_closes && reportable && count_now == 4'(RUNS)) begin
          ring_saturated <= 1'b1;
        end else if (run_closes && reportable) begin
          store_valid <= 1'b1;
          store_index <= 3'(count_now);
          store_start <= closed_start;
          store_length <= closed_length;
          ring_count <= count_now + 4'd1;
        end
      end
    end
  end

endmodule
