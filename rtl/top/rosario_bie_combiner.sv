// Harmonic combiner and edge routing

module rosario_bie_combiner #(
  parameter int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [8*NUM_HARMONICS-1:0]  harmonic,
  input  logic                        prj_slot,
  input  logic [3:0]                  prj_valid,
  input  logic [36*NUM_HARMONICS-1:0] prj_sum_q0,
  input  logic [36*NUM_HARMONICS-1:0] prj_sum_q1,
  input  logic [36*NUM_HARMONICS-1:0] prj_sum_q2,
  input  logic [36*NUM_HARMONICS-1:0] prj_sum_q3,
  output logic                        cof_valid,
  output logic                        cof_slot,
  output logic [28*NUM_HARMONICS-1:0] cof_data,
  input  logic [3:0]                  edg_valid_in,
  input  logic [3:0]                  edg_tail_in,
  input  logic [31:0]                 edg_data_in,
  output logic [3:0]                  edg_valid_out,
  output logic [3:0]                  edg_tail_out,
  output logic [31:0]                 edg_data_out
);

  localparam int VALUES = 2 * NUM_HARMONICS;

  // Register the inputs
  // The sum registers load in every cycle and are read only behind the valid bit.
  logic              input_valid;
  logic              input_slot;
  logic signed [17:0] input_sum [4][VALUES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_slot <= 1'b0;
    end else begin
      input_valid <= prj_valid[0];
      input_slot <= prj_slot;
    end
  end

  for (genvar value = 0; value < VALUES; value++) begin : g_input
    always_ff @(posedge clk) begin
      input_sum[0][value] <= prj_sum_q0[18*value +: 18];
      input_sum[1][value] <= prj_sum_q1[18*value +: 18];
      input_sum[2][value] <= prj_sum_q2[18*value +: 18];
      input_sum[3][value] <= prj_sum_q3[18*value +: 18];
    end
  end

  // Add the four quadrants
  logic               total_valid;
  logic               total_slot;
  logic signed [19:0] total [VALUES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_slot <= 1'b0;
    end else begin
      total_valid <= input_valid;
      total_slot <= input_slot;
    end
  end

  for (genvar value = 0; value < VALUES; value++) begin : g_total
    always_ff @(posedge clk) begin
      total[value] <= (20'(input_sum[0][value]) + 20'(input_sum[1][value])) + (20'(input_sum[2][value]) + 20'(input_sum[3][value]));
    end
  end

  // Scale, round and saturate
  for (genvar value = 0; value < VALUES; value++) begin : g_scale
    logic signed [20:0] rounded;
    logic signed [14:0] scaled;
    logic               unused_place;

    assign rounded = 21'(total[value]) + 21'sd32;
    assign scaled = rounded[20:6];
    assign unused_place = harmonic[8*(value/2) +: 8] == 8'd0;

    logic signed [13:0] coefficient;

    always_ff @(posedge clk) begin
      if (unused_place) begin
        coefficient <= 14'sd0;
      end else if (scaled > 15'sd8191) begin
        coefficient <= 14'sd8191;
      end else if (scaled < -15'sd8192) begin
        coefficient <= -14'sd8192;
      end else begin
        coefficient <= scaled[13:0];
      end
    end

    assign cof_data[14*value +: 14] = coefficient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cof_valid <= 1'b0;
      cof_slot <= 1'b0;
    end else begin
      cof_valid <= total_valid;
      cof_slot <= total_slot;
    end
  end

  // Route edge samples
  // A head goes to the start neighbour (3 - q) and a tail to the end neighbour (q xor 1).
  for (genvar quad = 0; quad < 4; quad++) begin : g_edge
    localparam int START_NEIGHBOUR = 3 - quad;
    localparam int END_NEIGHBOUR = quad ^ 1;

    logic head_arrives;
    logic tail_arrives;

    assign head_arrives = edg_valid_in[START_NEIGHBOUR] && !edg_tail_in[START_NEIGHBOUR];
    assign tail_arrives = edg_valid_in[END_NEIGHBOUR] && edg_tail_in[END_NEIGHBOUR];

    logic       valid;
    logic       tail;
    logic [7:0] data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        tail <= 1'b0;
      end else begin
        valid <= head_arrives || tail_arrives;
        tail <= tail_arrives;
      end
    end

    always_ff @(posedge clk) begin
      data <= tail_arrives ? edg_data_in[8*END_NEIGHBOUR +: 8] : edg_data_in[8*START_NEIGHBOUR +: 8];
    end

    assign edg_valid_out[quad] = valid;
    assign edg_tail_out[quad] = tail;
    assign edg_data_out[8*quad +: 8] = data;
  end

  // Check that the partitions run in lock step
  // The check starts at the first reset, because the state before it is arbitrary and rst_n
  // is already high. The flag is two-state so that it powers up clear in simulation, and
  // synthesis drops it because only the assertion reads it.
  bit reset_acted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (prj_valid == 4'b0000 || prj_valid == 4'b1111)
        else $error("projection sums arrived out of step");
    end
  end

endmodule
