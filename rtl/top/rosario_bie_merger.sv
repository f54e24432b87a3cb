// Run merger

module rosario_bie_merger (
  input  logic        clk,
  input  logic        rst_n,

  // ring of the subtraction pass just started
  input  logic        ring_go,
  input  logic [6:0]  ring_number,
  input  logic [7:0]  ring_min_run,
  input  logic        ring_last,
  input  logic        empty_go,
  input  logic [3:0]  image_mold,
  output logic        ring_release,

  // head records of the four run ports, quadrant q at bit q
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_end,
  input  logic [3:0]  head_sat,
  input  logic [35:0] head_start,
  input  logic [31:0] head_length,
  output logic [3:0]  head_pop,

  // result queue
  output logic        push,
  output logic [31:0] push_data,
  output logic        push_last,

  // control block
  output logic        image_done,
  output logic [31:0] end_word
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CLOSE,
    ZERO,
    SATURATION,
    FINISH,
    RELEASE
  } state_t;

  state_t     state;
  logic [6:0] ring;
  logic [7:0] min_run;
  logic       last;
  logic [1:0] quadrant;
  logic [3:0] saturated;
  logic       pending_valid;
  logic [8:0] pending_start;
  logic [9:0] pending_length;
  logic [9:0] pending_end;
  logic       zero_valid;
  logic [9:0] zero_length;
  logic [7:0] saturated_rings;
  logic [15:0] run_words;

  // Select the head of the current quadrant
  logic       record_valid;
  logic       record_end;
  logic       record_sat;
  logic [8:0] record_start;
  logic [7:0] record_length;

  assign record_valid = head_valid[quadrant];
  assign record_end = head_end[quadrant];
  assign record_sat = head_sat[quadrant];
  assign record_start = head_start[9*quadrant +: 9];
  assign record_length = head_length[8*quadrant +: 8];

  always_comb begin
    head_pop = '0;
    head_pop[quadrant] = (state == READ) & record_valid;
  end

  // Decide joins and the wrap
  logic       joins;
  logic       wraps;
  logic       pending_long;
  logic [9:0] wrapped_length;
  logic       wrapped_long;
  logic       zero_long;

  assign joins = pending_valid & (pending_end == {1'b0, record_start});
  assign wraps = zero_valid & (pending_end == 10'd512);
  assign pending_long = pending_length >= {2'd0, min_run};
  assign wrapped_length = pending_length + zero_length;
  assign wrapped_long = wrapped_length >= {2'd0, min_run};
  assign zero_long = zero_length >= {2'd0, min_run};

  // Format result words
  function automatic logic [31:0] run_word(input logic [6:0] ring_value, input logic [8:0] start, input logic [9:0] length);
    return {2'b00, ring_value, start, length, 4'd0};
  endfunction

  function automatic logic [31:0] saturation_word(input logic [6:0] ring_value, input logic [1:0] quad);
    return {2'b01, ring_value, quad, 21'd0};
  endfunction

  logic [31:0] finish_word;
  logic [15:0] run_words_next;

  assign finish_word = {2'b10, 2'b00, saturated_rings, image_mold, run_words};
  assign run_words_next = (run_words == 16'hFFFF) ? run_words : run_words + 16'd1;

  // Walk the records of a ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ring <= '0;
      min_run <= '0;
      last <= 1'b0;
      quadrant <= '0;
      saturated <= '0;
      pending_valid <= 1'b0;
      pending_start <= '0;
      pending_length <= '0;
      pending_end <= '0;
      zero_valid <= 1'b0;
      zero_length <= '0;
      saturated_rings <= '0;
      run_words <= '0;
      push <= 1'b0;
      push_data <= '0;
      push_last <= 1'b0;
      image_done <= 1'b0;
      ring_release <= 1'b0;
    end else begin
      push <= 1'b0;
      push_last <= 1'b0;
      image_done <= 1'b0;
      ring_release <= 1'b0;
      case (state)
        IDLE: begin
          quadrant <= '0;
          saturated <= '0;
          pending_valid <= 1'b0;
          zero_valid <= 1'b0;
          if (ring_go) begin
            ring <= ring_number;
            min_run <= ring_min_run;
            last <= ring_last;
            state <= READ;
          end else if (empty_go) begin
            last <= 1'b1;
            state <= FINISH;
          end
        end

        READ: begin
          if (record_valid) begin
            if (record_end) begin
              saturated[quadrant] <= record_sat;
              quadrant <= quadrant + 2'd1;
              if (quadrant == 2'd3) begin
                state <= CLOSE;
              end
            end else if (joins) begin
              pending_length <= pending_length + {2'd0, record_length};
              pending_end <= pending_end + {2'd0, record_length};
            end else begin
              // Set aside a run that starts at 0 until the wrap is known
              if (pending_valid && pending_start == 9'd0) begin
                zero_valid <= 1'b1;
                zero_length <= pending_length;
              end else if (pending_valid && pending_long) begin
                push <= 1'b1;
                push_data <= run_word(ring, pending_start, pending_length);
                run_words <= run_words_next;
              end
              pending_valid <= 1'b1;
              pending_start <= record_start;
              pending_length <= {2'd0, record_length};
              pending_end <= {1'b0, record_start} + {2'd0, record_length};
            end
          end
        end

        CLOSE: begin
          if (|saturated) begin
            saturated_rings <= saturated_rings + 8'd1;
          end
          if (pending_valid && pending_start != 9'd0 && wraps) begin
            zero_valid <= 1'b0;
            if (wrapped_long) begin
              push <= 1'b1;
              push_data <= run_word(ring, pending_start, wrapped_length);
              run_words <= run_words_next;
            end
          end else if (pending_valid && pending_long) begin
            push <= 1'b1;
            push_data <= run_word(ring, pending_start, pending_length);
            run_words <= run_words_next;
          end
          state <= ZERO;
        end

        ZERO: begin
          if (zero_valid && zero_long) begin
            push <= 1'b1;
            push_data <= run_word(ring, 9'd0, zero_length);
            run_words <= run_words_next;
          end
          state <= SATURATION;
        end

        SATURATION: begin
          if (saturated[quadrant]) begin
            push <= 1'b1;
            push_data <= saturation_word(ring, quadrant);
          end
          quadrant <= quadrant + 2'd1;
          if (quadrant == 2'd3) begin
            state <= last ? FINISH : RELEASE;
          end
        end

        FINISH: begin
          push <= 1'b1;
          push_data <= finish_word;
          push_last <= 1'b1;
          image_done <= 1'b1;
          saturated_rings <= '0;
          run_words <= '0;
          state <= RELEASE;
        end

        RELEASE: begin
          ring_release <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign end_word = push_data;

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check that rings arrive one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted && (ring_go || empty_go)) begin
      assert (state == IDLE)
        else $error("ring started while the merger was busy");
    end
  end

endmodule
