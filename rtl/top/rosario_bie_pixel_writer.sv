// Pixel writer

module rosario_bie_pixel_writer (
  input  logic        clk,
  input  logic        rst_n,

  // camera words
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic [63:0] pix_data,
  input  logic [3:0]  pix_mold,

  // control block
  input  logic [6:0]  ring_first,
  input  logic [6:0]  ring_last,
  input  logic        ref_invalid,
  input  logic        bist_request,
  input  logic        bist_active,
  output logic        engine_busy,
  input  logic        image_done,

  // image to the sequencer
  output logic        image_loaded,
  output logic [3:0]  image_mold,
  output logic [6:0]  image_first,
  output logic [6:0]  image_last,

  // bank writes, wr_valid bit q for quadrant q
  output logic [3:0]  wr_valid,
  output logic        wr_odd,
  output logic [6:0]  wr_row,
  output logic [2:0]  wr_col,
  output logic [63:0] wr_data
);

  logic        accept;
  logic        start;
  logic [12:0] word_index;
  logic        loading;
  logic        loading_next;
  logic        inspecting;
  logic        inspecting_next;
  logic        last_word;
  logic [63:0] first_word;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] odd_pending;
  logic        odd_due;
  logic        loaded_due;
  logic [3:0]  quadrant;

  assign accept = pix_valid & pix_ready;
  assign start = accept & pix_sof;

  // Count words of the image
  // A start of image restarts the count at word 0, also in mid-image.
  logic [12:0] word_number;

  assign word_number = start ? 13'd0 : word_index;
  assign last_word = accept & (loading | start) & (word_number == 13'd8191);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (accept & (loading | start)) begin
      word_index <= word_number + 13'd1;
    end
  end

  // Track loading and inspection
  assign loading_next = (loading | start) & ~last_word;
  assign inspecting_next = inspecting ? ~image_done : last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      inspecting <= 1'b0;
    end else begin
      loading <= loading_next;
      inspecting <= inspecting_next;
    end
  end

  // An image that starts in this cycle counts as busy at once, so BIST can never begin under it.
  assign engine_busy = loading | inspecting | start;

  // Drive pix_ready
  // BIST waits for an image that is already loading, but no new image may start while it is requested.
  logic pix_ready_next;

  assign pix_ready_next = ~ref_invalid & ~bist_active & ~inspecting_next & ~(bist_request & ~loading_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= pix_ready_next;
    end
  end

  // Sample mold and ring window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_mold <= '0;
      image_first <= '0;
      image_last <= '0;
    end else if (start) begin
      image_mold <= pix_mold;
      image_first <= ring_first;
      image_last <= ring_last;
    end
  end

  // Hold the first word of a pair
  // The load ignores the handshake of the even word to keep the word count off this wide enable.
  // A word that is not accepted is replaced before the pair completes.
  always_ff @(posedge clk) begin
    if (start | ~word_index[0]) begin
      first_word <= pix_data;
    end
  end

  // Split the pair by x parity
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      even_word[8*i +: 8] = first_word[16*i +: 8];
      even_word[32 + 8*i +: 8] = pix_data[16*i +: 8];
      odd_word[8*i +: 8] = first_word[16*i + 8 +: 8];
      odd_word[32 + 8*i +: 8] = pix_data[16*i + 8 +: 8];
    end
  end

  // Select the owning quadrant
  // Row bit 7 selects the south half (q0, q1) and column word bit 4 the east half (q0, q3).
  logic south;
  logic east;

  assign south = word_number[12];
  assign east = word_number[4];
  assign quadrant[0] = south & east;
  assign quadrant[1] = south & ~east;
  assign quadrant[2] = ~south & ~east;
  assign quadrant[3] = ~south & east;

  // Write even x first, then odd x
  logic pair_done;

  assign pair_done = accept & (loading | start) & word_number[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      odd_due <= 1'b0;
      loaded_due <= 1'b0;
      image_loaded <= 1'b0;
    end else begin
      odd_due <= pair_done;
      loaded_due <= last_word;
      image_loaded <= loaded_due;
      if (pair_done) begin
        wr_valid <= quadrant;
      end else if (!odd_due) begin
        wr_valid <= '0;
      end
    end
  end

  // Load the write bus in every cycle and qualify it by wr_valid alone
  // Row and column are kept for the odd word, because no pair can complete in the next cycle.
  always_ff @(posedge clk) begin
    odd_pending <= odd_word;
    wr_odd <= odd_due;
    if (!odd_due) begin
      wr_row <= word_number[11:5];
      wr_col <= word_number[3:1];
    end
    wr_data <= odd_due ? odd_pending : even_word;
  end

endmodule
