// Shared constants

package rosario_pkg;

  localparam int NUM_HARMONICS = 5;
  localparam int RUNS_PER_RING = 8;
  localparam int PASS_CYCLES = 142;
  localparam int PRJ_WIDTH = 18;
  localparam int COF_WIDTH = 14;
  localparam int RESIDUAL_WIDTH = 18;
  localparam int RESULT_QUEUE_DEPTH = 40;
  localparam logic [31:0] IDCODE = 32'h1B1E_0001;
  localparam logic [31:0] ID_REGISTER = 32'h0B1E_0001;

endpackage
