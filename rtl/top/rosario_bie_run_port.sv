// Run record input buffer

module rosario_bie_run_port (
  input  logic       clk,
  input  logic       rst_n,

  // records from the boundary registers
  input  logic       run_valid,
  output logic       run_ready,
  input  logic       run_end,
  input  logic       run_sat,
  input  logic [8:0] run_start,
  input  logic [7:0] run_length,

  // head record to the merger
  output logic       head_valid,
  output logic       head_end,
  output logic       head_sat,
  output logic [8:0] head_start,
  output logic [7:0] head_length,
  input  logic       pop
);

  // A ready takes the record shown at the partition pins in the same cycle, and that record arrives
  // here two cycles after the ready left, through both boundary registers. The partition sees its
  // ready pin one cycle late and still shows a taken record in the next cycle, so ready is never
  // high in two cycles in a row and the record after a ready-low cycle is not taken.
  localparam int DEPTH = 2;

  logic [1:0] ready_history;
  logic [1:0] in_flight;
  logic [1:0] stored;
  logic       take;
  logic       write_pointer;
  logic       read_pointer;

  // Grant credit for free entries only
  assign in_flight = {1'b0, ready_history[0]} + {1'b0, ready_history[1]};
  assign run_ready = ~ready_history[0] & ((stored + in_flight) < 2'(DEPTH));
  assign take = run_valid & ready_history[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      ready_history <= {ready_history[0], run_ready};
      stored <= stored + {1'b0, take} - {1'b0, pop};
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Hold records
  logic [18:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= {run_end, run_sat, run_start, run_length};
    end
  end

  assign head_valid = stored != 2'd0;
  assign {head_end, head_sat, head_start, head_length} = entry[read_pointer];

endmodule
