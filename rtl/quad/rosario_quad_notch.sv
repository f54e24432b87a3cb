// Knurl notch

module rosario_quad_notch #(
  parameter int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  quad,
  input  logic [8*NUM_HARMONICS-1:0]  harmonic,
  input  logic                        sample_valid,
  input  logic [6:0]                  sample_angle,
  input  logic [7:0]                  sample_data,
  input  logic                        sample_subtract,
  input  logic                        sample_slot,
  output logic                        prj_valid,
  output logic [36*NUM_HARMONICS-1:0] prj_sum,
  input  logic                        cof_valid,
  input  logic                        cof_slot,
  input  logic [28*NUM_HARMONICS-1:0] cof_data,
  output logic                        residual_valid,
  output logic [6:0]                  residual_angle,
  output logic signed [17:0]          residual
);

  localparam int TERMS = 2 * NUM_HARMONICS + 1;
  localparam int GROUPS = (TERMS + 3) / 4;

  // Mark pass ends
  logic sample_first;
  logic sample_last;
  logic sample_continues;

  assign sample_first = sample_angle == 7'd0;
  assign sample_last = sample_angle == 7'd127;
  assign sample_continues = sample_valid && !sample_last;

  // Register the sample
  logic       stage1_project;
  logic       stage1_subtract;
  logic       stage1_first;
  logic       stage1_last;
  logic [7:0] stage1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_project <= 1'b0;
      stage1_subtract <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_project <= sample_valid && !sample_subtract;
      stage1_subtract <= sample_valid && sample_subtract;
      stage1_first <= sample_first;
      stage1_last <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= sample_data;
  end

  // Gate the accumulators, the adder tree and the slots
  logic       accumulator_clk;
  logic       tree_clk;
  logic [1:0] slot_clk;

  bie_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage1_project),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  bie_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (stage1_subtract),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_gate
    bie_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (cof_valid && cof_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );
  end

  // Build the harmonic places
  logic signed [24:0] product [2*NUM_HARMONICS];

  for (genvar place = 0; place < NUM_HARMONICS; place++) begin : g_place
    rosario_quad_notch_place u_place (
      .clk              (clk),
      .accumulator_clk  (accumulator_clk),
      .slot_clk         (slot_clk),
      .quad             (quad),
      .harmonic         (harmonic[8*place +: 8]),
      .sample_continues (sample_continues),
      .sample_subtract  (sample_subtract),
      .sample_slot      (sample_slot),
      .sample_data      (sample_data),
      .stage1_first     (stage1_first),
      .cof_data         (cof_data[28*place +: 28]),
      .product_cos      (product[2*place]),
      .product_sin      (product[2*place+1]),
      .prj_cos          (prj_sum[36*place +: 18]),
      .prj_sin          (prj_sum[36*place+18 +: 18])
    );
  end

  // Collect the tree terms
  // The products enter inverted, and the leaf 32768 m + 1023 + 2H makes up for the inversion and the
  // rounding, so the upper bits of the total are R without a final subtraction.
  logic signed [24:0] term [4*GROUPS];

  for (genvar index = 0; index < 4*GROUPS; index++) begin : g_term
    if (index < 2*NUM_HARMONICS) begin : g_product
      assign term[index] = ~product[index];
    end else if (index == 2*NUM_HARMONICS) begin : g_leaf
      assign term[index] = $signed({2'b00, stage1_data, 15'(1023 + 2*NUM_HARMONICS)});
    end else begin : g_pad
      assign term[index] = '0;
    end
  end

  // Sum groups of four
  logic signed [26:0] group_sum [GROUPS];
  logic signed [26:0] group_term [4];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge tree_clk) begin
      group_sum[group] <= (27'(term[4*group]) + 27'(term[4*group+1])) + (27'(term[4*group+2]) + 27'(term[4*group+3]));
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group_term
    if (group < GROUPS) begin : g_used
      assign group_term[group] = group_sum[group];
    end else begin : g_unused
      assign group_term[group] = '0;
    end
  end

  // Form the residual
  logic signed [28:0] total;
  logic               stage2_subtract;
  logic               stage2_first;

  assign total = (29'(group_term[0]) + 29'(group_term[1])) + (29'(group_term[2]) + 29'(group_term[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_subtract <= 1'b0;
      stage2_first <= 1'b0;
    end else begin
      stage2_subtract <= stage1_subtract;
      stage2_first <= stage1_first;
    end
  end

  always_ff @(posedge clk) begin
    residual <= total[28:11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_angle <= 7'd0;
    end else begin
      residual_valid <= stage2_subtract;
      if (stage2_subtract) begin
        residual_angle <= stage2_first ? 7'd0 : residual_angle + 7'd1;
      end
    end
  end

  // Flag the finished projection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prj_valid <= 1'b0;
    end else begin
      prj_valid <= stage1_project && stage1_last;
    end
  end

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else begin
      reset_acted <= reset_acted;
    end
  end

  // Check pass continuity
  // The phase counters assume that a pass never pauses or skips an angle.
  property pass_continues;
    @(posedge clk) disable iff (!rst_n || !reset_acted)
    sample_valid && !sample_first |->
      $past(sample_valid) && $past(sample_angle) == sample_angle - 7'd1
      && $past(sample_subtract) == sample_subtract && $past(sample_slot) == sample_slot;
  endproperty

  assert property (pass_continues)
    else $error("notch pass paused or skipped an angle");

  // Check coefficient return
  logic [1:0] projection_ends;
  logic [1:0] slot_written;

  assign projection_ends = {2{sample_valid && !sample_subtract && sample_last}} & {sample_slot, !sample_slot};
  assign slot_written = {2{cof_valid}} & {cof_slot, !cof_slot};

  assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
    |$past(projection_ends, 8) |-> ($past(projection_ends, 8) & ~(slot_written | $past(slot_written, 1)
      | $past(slot_written, 2) | $past(slot_written, 3) | $past(slot_written, 4) | $past(slot_written, 5)
      | $past(slot_written, 6) | $past(slot_written, 7))) == 2'b00)
    else $error("coefficients came later than 8 cycles after the projection");

endmodule
