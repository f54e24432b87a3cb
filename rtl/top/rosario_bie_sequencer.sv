// Ring sequencer

module rosario_bie_sequencer #(
  parameter int NUM_HARMONICS = rosario_pkg::NUM_HARMONICS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // image from the pixel writer
  input  logic                       image_loaded,
  input  logic [3:0]                 image_mold,
  input  logic [6:0]                 image_first,
  input  logic [6:0]                 image_last,

  // reference store
  output logic                       engine_read,
  output logic [10:0]                engine_index,
  input  logic                       engine_valid,
  input  logic [31:0]                engine_rdata,

  // partitions and combiner
  output logic                       seq_start,
  output logic                       seq_subtract,
  output logic [6:0]                 seq_ring,
  output logic                       seq_slot,
  output logic [8*NUM_HARMONICS-1:0] seq_harmonic,
  output logic [31:0]                ref_entry,
  input  logic                       prj_valid,
  output logic                       prj_slot,

  // merger and result queue
  output logic                       ring_go,
  output logic [6:0]                 ring_number,
  output logic [7:0]                 ring_min_run,
  output logic                       ring_last,
  output logic                       empty_go,
  input  logic                       ring_release,
  input  logic [5:0]                 queue_count
);

  localparam int PASS_CYCLES = rosario_pkg::PASS_CYCLES;
  localparam int QUEUE_DEPTH = rosario_pkg::RESULT_QUEUE_DEPTH;
  localparam int RING_WORDS = 4 * (rosario_pkg::RUNS_PER_RING + 1);

  // The partition reads ref_entry for 200 cycles after a subtraction pass starts.
  localparam int REF_HOLD_CYCLES = 200;

  typedef enum logic [2:0] {
    IDLE,
    HARMONIC_LOW,
    HARMONIC_HIGH,
    WINDOW,
    EMPTY,
    PASSES
  } state_t;

  state_t     state;
  logic [6:0] first_ring;
  logic [6:0] last_ring;
  logic [6:0] next_projection;
  logic [6:0] next_subtraction;
  logic       projection_due;
  logic       read_pending;
  logic       ref_loaded;
  logic [7:0] pass_timer;
  logic [7:0] ref_timer;
  logic [5:0] reserved;

  // Clip the ring window to 1 to 126
  logic [6:0] window_first;
  logic [6:0] window_last;

  assign window_first = (image_first == 7'd0) ? 7'd1 : image_first;
  assign window_last = (image_last == 7'd127) ? 7'd126 : image_last;

  // Time the passes
  // Both timers saturate, so the first pass of an image never waits on the last image.
  logic go_projection;
  logic go_subtraction;
  logic go;

  assign go = go_projection | go_subtraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_timer <= 8'hFF;
      ref_timer <= 8'hFF;
    end else begin
      if (go) begin
        pass_timer <= 8'd1;
      end else if (pass_timer != 8'hFF) begin
        pass_timer <= pass_timer + 8'd1;
      end
      if (go_subtraction) begin
        ref_timer <= 8'd1;
      end else if (ref_timer != 8'hFF) begin
        ref_timer <= ref_timer + 8'd1;
      end
    end
  end

  // Check room in the result queue
  logic       last_subtraction;
  logic [5:0] need;
  logic [6:0] committed;
  logic       room;

  assign last_subtraction = next_subtraction == last_ring;
  assign need = last_subtraction ? 6'(RING_WORDS + 1) : 6'(RING_WORDS);
  assign committed = {1'b0, queue_count} + {1'b0, reserved} + {1'b0, need};
  assign room = committed <= 7'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (go_subtraction) begin
      reserved <= reserved + need;
    end else if (ring_release) begin
      reserved <= '0;
    end
  end

  // Start passes in the order P(f), P(f+1), S(f), P(f+2), S(f+1), ... S(l)
  logic pass_time;

  assign pass_time = pass_timer >= 8'(PASS_CYCLES);
  assign go_projection = (state == PASSES) & pass_time & projection_due;
  assign go_subtraction = (state == PASSES) & pass_time & ~projection_due & ref_loaded & room;

  // Read the reference entry of the next subtraction pass once the last one is free to change
  logic read_ref;

  assign read_ref = (state == PASSES) & ~ref_loaded & ~read_pending & (ref_timer >= 8'(REF_HOLD_CYCLES));

  always_comb begin
    engine_read = 1'b0;
    engine_index = {image_mold, 7'd0};
    case (state)
      HARMONIC_LOW: begin
        engine_read = ~read_pending;
      end
      HARMONIC_HIGH: begin
        engine_read = ~read_pending;
        engine_index = {image_mold, 7'd127};
      end
      PASSES: begin
        engine_read = read_ref;
        engine_index = {image_mold, next_subtraction};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      first_ring <= '0;
      last_ring <= '0;
      next_projection <= '0;
      next_subtraction <= '0;
      projection_due <= 1'b0;
      read_pending <= 1'b0;
      ref_loaded <= 1'b0;
      empty_go <= 1'b0;
    end else begin
      empty_go <= 1'b0;
      if (engine_read) begin
        read_pending <= 1'b1;
      end else if (engine_valid) begin
        read_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (image_loaded) begin
            first_ring <= window_first;
            last_ring <= window_last;
            state <= HARMONIC_LOW;
          end
        end

        HARMONIC_LOW: begin
          if (engine_valid) begin
            state <= (NUM_HARMONICS > 4) ? HARMONIC_HIGH : WINDOW;
          end
        end

        HARMONIC_HIGH: begin
          if (engine_valid) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          next_projection <= first_ring;
          next_subtraction <= first_ring;
          projection_due <= 1'b1;
          ref_loaded <= 1'b0;
          state <= (first_ring > last_ring) ? EMPTY : PASSES;
        end

        EMPTY: begin
          if (queue_count != 6'(QUEUE_DEPTH) && reserved == 6'd0) begin
            empty_go <= 1'b1;
            state <= IDLE;
          end
        end

        PASSES: begin
          if (engine_valid) begin
            ref_loaded <= 1'b1;
          end
          if (go_projection) begin
            next_projection <= next_projection + 7'd1;
            projection_due <= (next_projection == first_ring) && (next_projection != last_ring);
          end
          if (go_subtraction) begin
            next_subtraction <= next_subtraction + 7'd1;
            projection_due <= next_projection <= last_ring;
            ref_loaded <= 1'b0;
            if (last_subtraction) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the harmonic numbers for the image
  // Ring 0 holds numbers 1 to 4 and ring 127 numbers 5 to 8.
  logic [63:0] harmonic_numbers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic_numbers <= '0;
    end else if (engine_valid && state == HARMONIC_LOW) begin
      harmonic_numbers[31:0] <= engine_rdata;
    end else if (engine_valid && state == HARMONIC_HIGH) begin
      harmonic_numbers[63:32] <= engine_rdata;
    end
  end

  assign seq_harmonic = harmonic_numbers[8*NUM_HARMONICS-1:0];

  // Hold the reference entry for the subtraction pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_entry <= '0;
    end else if (engine_valid && state == PASSES) begin
      ref_entry <= engine_rdata;
    end
  end

  // Drive the pass bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      seq_subtract <= 1'b0;
      seq_ring <= '0;
      seq_slot <= 1'b0;
    end else begin
      seq_start <= go;
      if (go_projection) begin
        seq_subtract <= 1'b0;
        seq_ring <= next_projection;
        seq_slot <= next_projection[0];
      end else if (go_subtraction) begin
        seq_subtract <= 1'b1;
        seq_ring <= next_subtraction;
        seq_slot <= next_subtraction[0];
      end
    end
  end

  // Follow the slot of the projection sums
  // Projection rings rise by one from pass to pass, so the slot toggles with every set of sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prj_slot <= 1'b0;
    end else if (state == WINDOW) begin
      prj_slot <= first_ring[0];
    end else if (prj_valid) begin
      prj_slot <= ~prj_slot;
    end
  end

  // Tell the merger which ring comes next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_go <= 1'b0;
      ring_number <= '0;
      ring_min_run <= '0;
      ring_last <= 1'b0;
    end else begin
      ring_go <= go_subtraction;
      if (go_subtraction) begin
        ring_number <= next_subtraction;
        ring_min_run <= ref_entry[31:24];
        ring_last <= last_subtraction;
      end
    end
  end

endmodule
