// Knurl notch harmonic place

module rosario_quad_notch_place (
  input  logic               clk,
  input  logic               accumulator_clk,
  input  logic [1:0]         slot_clk,
  input  logic [1:0]         quad,
  input  logic [7:0]         harmonic,
  input  logic               sample_continues,
  input  logic               sample_subtract,
  input  logic               sample_slot,
  input  logic [7:0]         sample_data,
  input  logic               stage1_first,
  input  logic [27:0]        cof_data,
  output logic signed [24:0] product_cos,
  output logic signed [24:0] product_sin,
  output logic [17:0]        prj_cos,
  output logic [17:0]        prj_sin
);

  // Derive local frame signs
  // SC and SS are folded into the table sign, so the same table value serves both passes.
  logic cos_flip;
  logic sin_flip;

  always_comb begin
    case (quad)
      2'd0: cos_flip = 1'b0;
      2'd1: cos_flip = harmonic[0];
      2'd2: cos_flip = harmonic[0];
      default: cos_flip = 1'b0;
    endcase
  end

  always_comb begin
    case (quad)
      2'd0: sin_flip = 1'b0;
      2'd1: sin_flip = !harmonic[0];
      2'd2: sin_flip = harmonic[0];
      default: sin_flip = 1'b1;
    endcase
  end

  // Step the phase counter
  // The table registers always hold the values for the sample expected next, which is angle 0
  // after a gap or after angle 127. This keeps the table lookup out of the coefficient loop.
  logic [9:0] phase;
  logic [9:0] phase_next;

  assign phase_next = sample_continues ? phase + {1'b0, harmonic, 1'b0} : {2'b00, harmonic};

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Fold the phase onto the quarter wave
  logic [8:0] offset;
  logic [8:0] mirror;
  logic [8:0] cos_index;
  logic [8:0] sin_index;

  assign offset = {1'b0, phase_next[7:0]};
  assign mirror = 9'd256 - offset;
  assign cos_index = phase_next[8] ? mirror : offset;
  assign sin_index = phase_next[8] ? offset : mirror;

  // Look up both tables
  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;

  rosario_quad_cosine_rom u_cos_rom (
    .index     (cos_index),
    .magnitude (cos_magnitude)
  );

  rosario_quad_cosine_rom u_sin_rom (
    .index     (sin_index),
    .magnitude (sin_magnitude)
  );

  // Apply quadrant and frame signs
  logic cos_negative;
  logic sin_negative;
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  assign cos_negative = phase_next[9] ^ phase_next[8] ^ cos_flip;
  assign sin_negative = phase_next[9] ^ sin_flip;

  always_ff @(posedge clk) begin
    table_cos <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    table_sin <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  end

  // Hold the coefficient slots
  // Keep each slot a register of its own, because an array written on two clocks reads as a memory.
  logic signed [13:0] slot0_cos;
  logic signed [13:0] slot0_sin;
  logic signed [13:0] slot1_cos;
  logic signed [13:0] slot1_sin;

  always_ff @(posedge slot_clk[0]) begin
    slot0_cos <= cof_data[13:0];
    slot0_sin <= cof_data[27:14];
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_cos <= cof_data[13:0];
    slot1_sin <= cof_data[27:14];
  end

  // Select multiplier operands
  logic signed [13:0] held_cos;
  logic signed [13:0] held_sin;
  logic signed [13:0] operand_cos;
  logic signed [13:0] operand_sin;

  assign held_cos = sample_slot ? slot1_cos : slot0_cos;
  assign held_sin = sample_slot ? slot1_sin : slot0_sin;
  assign operand_cos = sample_subtract ? held_cos : $signed({6'b0, sample_data});
  assign operand_sin = sample_subtract ? held_sin : $signed({6'b0, sample_data});

  // Multiply
  // The table never reaches -2048, so every product fits 25 bits.
  logic signed [25:0] full_cos;
  logic signed [25:0] full_sin;

  assign full_cos = operand_cos * table_cos;
  assign full_sin = operand_sin * table_sin;

  always_ff @(posedge clk) begin
    product_cos <= full_cos[24:0];
    product_sin <= full_sin[24:0];
  end

  // Accumulate the projection
  // Each sum starts at 256, so its upper 18 bits are the rounded value that leaves the notch.
  logic signed [26:0] accumulator_cos;
  logic signed [26:0] accumulator_sin;

  always_ff @(posedge accumulator_clk) begin
    accumulator_cos <= (stage1_first ? 27'sd256 : accumulator_cos) + 27'(product_cos);
    accumulator_sin <= (stage1_first ? 27'sd256 : accumulator_sin) + 27'(product_sin);
  end

  assign prj_cos = accumulator_cos[26:9];
  assign prj_sin = accumulator_sin[26:9];

endmodule
