// Polar sampler

module rosario_quad_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic [7:0]  issue_index,
  input  logic [6:0]  pass_ring,
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [8:0]  write_address,
  output logic [3:0]  bank_men,
  output logic [3:0]  bank_wen,
  output logic [3:0]  bank_ren,
  output logic [35:0] bank_addr,
  output logic        read_valid,
  output logic        read_first,
  output logic [11:0] read_byte,
  output logic        read_u_odd,
  output logic        read_v_odd,
  output logic [5:0]  read_fx,
  output logic [5:0]  read_fy
);

  // Order the angles as head, tail, then the pass itself
  logic [6:0] angle_next;

  always_comb begin
    if (issue_index < 8'd7) begin
      angle_next = 7'(8'd6 - issue_index);
    end else if (issue_index < 8'd14) begin
      angle_next = 7'(8'd134 - issue_index);
    end else begin
      angle_next = 7'(issue_index - 8'd14);
    end
  end

  logic       angle_valid;
  logic       angle_first;
  logic [6:0] angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle_first <= 1'b0;
    end else begin
      angle_valid <= issue_valid;
      angle_first <= issue_first;
    end
  end

  always_ff @(posedge clk) begin
    angle <= angle_next;
  end

  // Look up cosine and sine
  logic [14:0] cos_next;
  logic [14:0] sin_next;

  rosario_quad_sampler_rom u_cos_rom (
    .angle (angle),
    .value (cos_next)
  );

  rosario_quad_sampler_rom u_sin_rom (
    .angle (~angle),
    .value (sin_next)
  );

  logic        table_valid;
  logic        table_first;
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic [6:0]  ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      ring <= '0;
    end else begin
      table_valid <= angle_valid;
      table_first <= angle_first;
      if (angle_first) begin
        ring <= pass_ring;
      end
    end
  end

  always_ff @(posedge clk) begin
    cos_value <= cos_next;
    sin_value <= sin_next;
  end

  // Scale by the ring
  logic        product_valid;
  logic        product_first;
  logic [21:0] product_x;
  logic [21:0] product_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= table_valid;
      product_first <= table_first;
    end
  end

  always_ff @(posedge clk) begin
    product_x <= 22'(ring) * 22'(cos_value);
    product_y <= 22'(ring) * 22'(sin_value);
  end

  // Clamp at the centre lines
  logic [21:0] point_x;
  logic [21:0] point_y;

  assign point_x = product_x < 22'd8192 ? 22'd0 : product_x - 22'd8192;
  assign point_y = product_y < 22'd8192 ? 22'd0 : product_y - 22'd8192;

  logic       point_valid;
  logic       point_first;
  logic [6:0] u0;
  logic [6:0] v0;
  logic [5:0] fx;
  logic [5:0] fy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
    end else begin
      point_valid <= product_valid;
      point_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    u0 <= point_x[20:14];
    fx <= point_x[13:8];
    v0 <= point_y[20:14];
    fy <= point_y[13:8];
  end

  // Form the word address and byte of each bank
  // A bank of even u holds column u0 or u0 + 1, whichever is even, and likewise for odd u and for rows.
  logic [5:0]  half_u [2];
  logic [5:0]  half_v [2];
  logic [8:0]  read_address [4];
  logic [2:0]  byte_next [4];

  assign half_u[0] = u0[6:1] + 6'(u0[0]);
  assign half_u[1] = u0[6:1];
  assign half_v[0] = v0[6:1] + 6'(v0[0]);
  assign half_v[1] = v0[6:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] = {half_v[bank / 2], half_u[bank % 2][5:3]};
      byte_next[bank] = half_u[bank % 2][2:0];
    end
  end

  // Load the bank port registers
  // Writes come only between passes, so a write simply replaces the read of its bank.
  logic [3:0] write_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = write_valid && write_bank == 2'(bank);
    end
  end

  // Skip a read that would return the bank's last word
  // The capture registers keep the last word read, so a point whose word address matches the bank's
  // last read leaves the bank idle, with A_MEN and A_REN both low. A cycle without a point or with a
  // write to the bank clears the held bit, which covers writes, BIST, reset and the gaps between passes.
  logic [8:0] last_address [4];
  logic [3:0] word_held;
  logic [3:0] read_new;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_new[bank] = point_valid && !write_hit[bank]
                       && !(word_held[bank] && read_address[bank] == last_address[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= '0;
    end else begin
      word_held <= ~write_hit & {4{point_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_new[bank]) begin
        last_address[bank] <= read_address[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      bank_men <= write_hit | read_new;
      bank_wen <= write_hit;
      bank_ren <= read_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[9*bank +: 9] <= write_hit[bank] ? write_address : read_address[bank];
    end
  end

  // Pass the interpolation terms on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= point_valid;
      read_first <= point_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_byte[3*bank +: 3] <= byte_next[bank];
    end
    read_u_odd <= u0[0];
    read_v_odd <= v0[0];
    read_fx <= fx;
    read_fy <= fy;
  end

  // Arm the checks once a reset has acted
  // The flag is two-state, so it powers up clear in simulation, and synthesis drops it
  // because only the checks read it.
  bit reset_acted;

  // Check that writes keep out of passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      assert (!(write_valid && point_valid))
        else $error("bank write during a pass");
    end
  end

  // Check the hold rule
  // A bank may hold its word only after a cycle with a point and no write to it, and a point may skip
  // a bank only where the held word has its address.
  bit [3:0] hold_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_allowed <= '0;
    end else begin
      hold_allowed <= ~write_hit & {4{point_valid}};
      if (reset_acted) begin
        for (int bank = 0; bank < 4; bank++) begin
          assert (!word_held[bank] || hold_allowed[bank])
            else $error("bank %0d holds its word after a cycle without a point or with a write", bank);
          assert (!(point_valid && !write_hit[bank] && !read_new[bank])
                  || (word_held[bank] && read_address[bank] == last_address[bank]))
            else $error("bank %0d skips a read without its word held", bank);
        end
      end
    end
  end

endmodule
