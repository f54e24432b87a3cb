// Stipple median

module rosario_quad_median (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       sample_valid,
  input  logic       sample_first,
  input  logic [7:0] sample_data,
  input  logic       pass_subtract,
  input  logic       pass_slot,
  input  logic       edge_in_valid,
  input  logic       edge_in_tail,
  input  logic [7:0] edge_in_data,
  output logic       edge_out_valid,
  output logic       edge_out_tail,
  output logic [7:0] edge_out_data,
  output logic       median_valid,
  output logic [6:0] median_angle,
  output logic [7:0] median_data,
  output logic       median_subtract,
  output logic       median_slot
);

  localparam int EDGE = 7;
  localparam int WINDOW = 2 * EDGE + 1;
  localparam int STREAM = rosario_pkg::PASS_CYCLES;

  // Count the samples of a pass
  logic [7:0] position;
  logic [7:0] position_next;

  assign position_next = sample_first ? 8'd0 : position + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sample_valid) begin
      position <= position_next;
    end
  end

  // Send the head and tail samples
  assign edge_out_valid = sample_valid && position_next < 8'(2 * EDGE);
  assign edge_out_tail = position_next >= 8'(EDGE);
  assign edge_out_data = sample_data;

  // Store the neighbours' samples
  // Head and tail have buffers of their own, because the next pass's head can arrive before this pass's tail has been used.
  logic       head_write;
  logic       tail_write;
  logic       head_clk;
  logic       tail_clk;
  logic [2:0] head_count;
  logic [2:0] tail_count;
  logic [7:0] head_buffer [EDGE];
  logic [7:0] tail_buffer [EDGE];

  assign head_write = edge_in_valid && !edge_in_tail;
  assign tail_write = edge_in_valid && edge_in_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= '0;
      tail_count <= '0;
    end else begin
      if (head_write) begin
        head_count <= head_count == 3'(EDGE - 1) ? 3'd0 : head_count + 3'd1;
      end
      if (tail_write) begin
        tail_count <= tail_count == 3'(EDGE - 1) ? 3'd0 : tail_count + 3'd1;
      end
    end
  end

  bie_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  bie_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_buffer[head_count] <= edge_in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_buffer[tail_count] <= edge_in_data;
  end

  // Order the window input
  // The start neighbour's head goes in while the own tail goes out, and the end neighbour's tail follows the own samples.
  logic       head_feed;
  logic       own_feed;
  logic       tail_active;
  logic [2:0] tail_index;
  logic       feed_valid_next;
  logic [7:0] feed_data_next;
  logic [7:0] feed_index_next;
  logic [2:0] head_index;

  assign head_feed = sample_valid && position_next >= 8'(EDGE) && position_next < 8'(2 * EDGE);
  assign own_feed = sample_valid && position_next >= 8'(2 * EDGE);
  assign head_index = 3'(position_next - 8'(EDGE));
  assign feed_valid_next = head_feed || own_feed || tail_active;

  // Select the buffer entries
  logic [7:0] head_value;
  logic [7:0] tail_value;

  always_comb begin
    head_value = head_buffer[0];
    tail_value = tail_buffer[0];
    for (int i = 1; i < EDGE; i++) begin
      if (head_index == 3'(i)) begin
        head_value = head_buffer[i];
      end
      if (tail_index == 3'(i)) begin
        tail_value = tail_buffer[i];
      end
    end
  end

  always_comb begin
    if (tail_active) begin
      feed_data_next = tail_value;
      feed_index_next = 8'(STREAM - EDGE) + 8'(tail_index);
    end else if (own_feed) begin
      feed_data_next = sample_data;
      feed_index_next = position_next - 8'(EDGE);
    end else begin
      feed_data_next = head_value;
      feed_index_next = position_next - 8'(EDGE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_index <= '0;
    end else if (own_feed && position_next == 8'(STREAM - 1)) begin
      tail_active <= 1'b1;
      tail_index <= '0;
    end else if (tail_active) begin
      tail_active <= tail_index != 3'(EDGE - 1);
      tail_index <= tail_index + 3'd1;
    end
  end

  logic       feed_valid;
  logic [7:0] feed_data;
  logic [7:0] feed_index;
  logic       feed_subtract;
  logic       feed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_index <= '0;
      feed_subtract <= 1'b0;
      feed_slot <= 1'b0;
    end else begin
      feed_valid <= feed_valid_next;
      if (feed_valid_next) begin
        feed_index <= feed_index_next;
      end
      if (head_feed && head_index == 3'd0) begin
        feed_subtract <= pass_subtract;
        feed_slot <= pass_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    feed_data <= feed_data_next;
  end

  // Update the sorted window
  // This is a one-cycle loop, in which the oldest sample leaves and the new one enters by comparison with every entry.
  logic [7:0] history [WINDOW];
  logic [7:0] sorted [WINDOW];
  logic [7:0] oldest;
  logic [7:0] kept [WINDOW-1];
  logic [WINDOW-1:0] less_oldest;
  logic [WINDOW-1:0] less_new;
  logic [WINDOW-2:0] kept_less_new;
  logic [7:0] sorted_next [WINDOW];

  assign oldest = history[WINDOW-1];

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      less_oldest[i] = sorted[i] < oldest;
      less_new[i] = sorted[i] < feed_data;
    end

    // Remove the first entry equal to the oldest sample
    for (int i = 0; i < WINDOW - 1; i++) begin
      kept[i] = less_oldest[i] ? sorted[i] : sorted[i+1];
      kept_less_new[i] = less_oldest[i] ? less_new[i] : less_new[i+1];
    end

    // Insert the new sample after every kept entry below it
    sorted_next[0] = kept_less_new[0] ? kept[0] : feed_data;
    for (int i = 1; i < WINDOW - 1; i++) begin
      if (kept_less_new[i]) begin
        sorted_next[i] = kept[i];
      end else if (kept_less_new[i-1]) begin
        sorted_next[i] = feed_data;
      end else begin
        sorted_next[i] = kept[i-1];
      end
    end
    sorted_next[WINDOW-1] = kept_less_new[WINDOW-2] ? feed_data : kept[WINDOW-2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW; i++) begin
        history[i] <= '0;
        sorted[i] <= '0;
      end
    end else if (feed_valid) begin
      history[0] <= feed_data;
      for (int i = 1; i < WINDOW; i++) begin
        history[i] <= history[i-1];
      end
      for (int i = 0; i < WINDOW; i++) begin
        sorted[i] <= sorted_next[i];
      end
    end
  end

  // Release the medians of the own angles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      median_valid <= 1'b0;
      median_angle <= '0;
      median_subtract <= 1'b0;
      median_slot <= 1'b0;
    end else begin
      median_valid <= feed_valid && feed_index >= 8'(2 * EDGE);
      median_angle <= 7'(feed_index - 8'(2 * EDGE));
      median_subtract <= feed_subtract;
      median_slot <= feed_slot;
    end
  end

  assign median_data = sorted[EDGE];

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check the window input order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (!(tail_active && (head_feed || own_feed)))
        else $error("neighbour tail overlaps the next pass");
    end
  end

endmodule
