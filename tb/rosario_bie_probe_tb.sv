// Top-level capture gate and bank write probes

`timescale 1ns / 1ps

package rosario_bie_probe_pkg;

  // Quadrants in the order of the top's buses (SE, SW, NW, NE), which is also their cfg_quad
  localparam int QUADRANTS = 4;
  localparam int BANKS = 4;

  // Bank pin events of the last clock edge, set by the probes and taken at the falling edge
  bit         read_seen [QUADRANTS][BANKS];
  bit         bist_read_seen [QUADRANTS][BANKS];
  bit         write_seen [QUADRANTS][BANKS];
  logic [8:0] write_address [QUADRANTS][BANKS];
  int         bank_probes = 0;

  // Capture clock pulses of the last clock edge
  bit         pulse_seen [QUADRANTS][BANKS];
  int         gate_probes = 0;

  function automatic string quadrant_name(int quadrant);
    case (quadrant)
      0: return "u_quad_se";
      1: return "u_quad_sw";
      2: return "u_quad_nw";
      default: return "u_quad_ne";
    endcase
  endfunction

  // Find the partition instance in an instance path, -1 outside the partitions
  function automatic int quadrant_in_path(string path);
    for (int quadrant = 0; quadrant < QUADRANTS; quadrant++) begin
      string name;
      name = quadrant_name(quadrant);
      for (int index = 0; index + name.len() <= path.len(); index++) begin
        if (path.substr(index, index + name.len() - 1) == name) begin
          return quadrant;
        end
      end
    end
    return -1;
  endfunction

  // Find a bank number 0 to 3 in an instance path, after the given scope name
  function automatic int bank_in_path(string path, string scope);
    for (int index = 0; index + scope.len() < path.len(); index++) begin
      if (path.substr(index, index + scope.len() - 1) == scope) begin
        for (int place = index + scope.len(); place < path.len(); place++) begin
          if (path[place] >= "0" && path[place] <= "9") begin
            return (path[place] <= "3") ? int'(path[place]) - int'("0") : -1;
          end
        end
      end
    end
    return -1;
  endfunction

endpackage

// Bank pin probe
module rosario_bie_bank_probe (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address,
  input logic       bist_enable,
  input logic       bist_read
);

  int quadrant = -1;
  int bank = -1;

  // Take only the sixteen pixel banks, by their partition and wrapper names
  initial begin
    string path;
    path = $sformatf("%m");
    quadrant = rosario_bie_probe_pkg::quadrant_in_path(path);
    bank = rosario_bie_probe_pkg::bank_in_path(path, "u_bank");
    if (quadrant >= 0 && bank >= 0) begin
      rosario_bie_probe_pkg::bank_probes++;
    end else begin
      quadrant = -1;
    end
  end

  // Note reads, write strobes and BIST reads
  // A write strobe counts when A_WEN is high or unknown, with or without A_MEN.
  always @(posedge clock) begin
    if (quadrant >= 0) begin
      if (enable === 1'b1 && read === 1'b1 && write === 1'b0) begin
        rosario_bie_probe_pkg::read_seen[quadrant][bank] = 1'b1;
      end
      if (write !== 1'b0) begin
        rosario_bie_probe_pkg::write_seen[quadrant][bank] = 1'b1;
        rosario_bie_probe_pkg::write_address[quadrant][bank] = address;
      end
      if (bist_enable === 1'b1 && bist_read === 1'b1) begin
        rosario_bie_probe_pkg::bist_read_seen[quadrant][bank] = 1'b1;
      end
    end
  end

endmodule

// Capture clock probe
module rosario_bie_capture_probe (
  input logic gated_clock
);

  int quadrant = -1;
  int bank = -1;

  // Take only the four capture gates of each partition, by their generate scope
  initial begin
    string path;
    path = $sformatf("%m");
    quadrant = rosario_bie_probe_pkg::quadrant_in_path(path);
    bank = rosario_bie_probe_pkg::bank_in_path(path, "g_capture");
    if (quadrant >= 0 && bank >= 0) begin
      rosario_bie_probe_pkg::gate_probes++;
    end else begin
      quadrant = -1;
    end
  end

  always @(posedge gated_clock) begin
    if (quadrant >= 0) begin
      rosario_bie_probe_pkg::pulse_seen[quadrant][bank] = 1'b1;
    end
  end

endmodule

module rosario_bie_probe_tb;

  import rosario_bie_probe_pkg::*;

  localparam int IMAGE_WORDS = 8192;
  localparam int WRITE_LATENCY_LIMIT = 12;
  localparam int MAX_PRINTED_FAILS = 20;

  // Top-level bench, unchanged, with the design at bench.dut
  rosario_bie_tb bench ();

  // Bank and gate probes
  // The probes bind to the macro and to the kit's gate cell by module name, because the mutant runs flatten the
  // partitions and their wrappers away and keep only these cells, under their full instance names.
  bind RM_IHPSG13_1P_512x64_c2_bm_bist rosario_bie_bank_probe u_probe_bank (
    .clock       (A_CLK),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR),
    .bist_enable (A_BIST_MEN),
    .bist_read   (A_BIST_REN)
  );

  bind sg13g2_slgcp_1 rosario_bie_capture_probe u_probe_capture (
    .gated_clock (GCLK)
  );

  // Top ports
  logic clk;
  logic rst_n;
  logic pix_valid;
  logic pix_ready;
  logic pix_sof;

  assign clk = bench.dut.clk;
  assign rst_n = bench.dut.rst_n;
  assign pix_valid = bench.dut.pix_valid;
  assign pix_ready = bench.dut.pix_ready;
  assign pix_sof = bench.dut.pix_sof;

  // Results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED_FAILS) begin
      $display("BENCH FAIL at %0.1f ns: probe: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[probe %0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  // Arm the checks once a reset has acted, because the state before it is arbitrary
  bit reset_seen = 1'b0;
  longint edges = 0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Expected bank writes of each quadrant, in order, from the camera words
  typedef struct {
    int     bank;
    int     address;
    longint edge_number;
  } bank_write_t;

  bank_write_t expected [QUADRANTS][$];
  int          writes_matched = 0;
  int          images_loaded = 0;
  longint      image_note_edge = -1;

  // Queue the two bank writes of a word pair, even x first, in the owning quadrant's local frame
  // The quadrant and the mirror follow the pixel writer and the partition's write port: the row's bit 7 selects the
  // south half and the column word's bit 4 the east half, and cfg_quad mirrors x in SW and NW and y in NW and NE.
  function automatic void queue_pair(logic [12:0] word_number);
    int     quadrant;
    logic   mirror_x;
    logic   mirror_y;
    logic [6:0] row;
    logic [2:0] column;
    bank_write_t entry;
    quadrant = word_number[12] ? (word_number[4] ? 0 : 1) : (word_number[4] ? 3 : 2);
    mirror_x = quadrant[0] ^ quadrant[1];
    mirror_y = quadrant[1];
    row = word_number[11:5];
    column = word_number[3:1];
    for (int odd = 0; odd < 2; odd++) begin
      entry.bank = int'({row[0] ^ mirror_y, odd[0] ^ mirror_x});
      entry.address = int'({row[6:1] ^ {6{mirror_y}}, column ^ {3{mirror_x}}});
      entry.edge_number = edges;
      expected[quadrant].push_back(entry);
    end
  endfunction

  // Count camera words as the pixel writer does
  // A start of image restarts the count, also in mid-image, and words outside an image are not counted.
  logic [12:0] word_index = '0;
  bit          loading = 1'b0;

  always @(posedge clk) begin
    bit accept;
    bit start;
    bit counted;
    bit last_word;
    logic [12:0] word_number;
    edges++;
    if (rst_n !== 1'b1) begin
      word_index = '0;
      loading = 1'b0;
      for (int quadrant = 0; quadrant < QUADRANTS; quadrant++) begin
        expected[quadrant].delete();
      end
    end else begin
      accept = pix_valid === 1'b1 && pix_ready === 1'b1;
      start = accept && pix_sof === 1'b1;
      word_number = start ? 13'd0 : word_index;
      counted = accept && (loading || start);
      last_word = counted && word_number == 13'(IMAGE_WORDS - 1);
      if (counted) begin
        word_index = word_number + 13'd1;
        if (word_number[0]) begin
          queue_pair(word_number);
        end
      end
      loading = (loading || start) && !last_word;
      if (last_word) begin
        images_loaded++;
        image_note_edge = edges + 2 * WRITE_LATENCY_LIMIT;
      end
    end
  end

  // Capture gate bookkeeping
  // A gate may open only on the edge after a read of its bank or after a BIST read, as the bank pins show them. At
  // the top every BIST read is checked, and the pins carry it one register after the partition's inputs, so the
  // compare's capture_due opens the gates on the next edge, as a read of the bank does.
  bit read_before [QUADRANTS][BANKS];
  bit bist_before [QUADRANTS][BANKS];
  int read_pulses = 0;
  int bist_pulses = 0;

  // Judge the last edge
  always @(negedge clk) begin
    bit live;
    live = reset_seen && rst_n === 1'b1;

    for (int quadrant = 0; quadrant < QUADRANTS; quadrant++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        string place;
        place = $sformatf("%s bank %0d", quadrant_name(quadrant), bank);

        // Check each capture clock pulse against its reason
        if (live) begin
          bit reason;
          reason = read_before[quadrant][bank] || bist_before[quadrant][bank];
          if (pulse_seen[quadrant][bank] && !reason) begin
            fail($sformatf("%s capture gate opened with no read of the bank and no BIST read on the edge before",
                           place));
          end
          if (!pulse_seen[quadrant][bank] && reason) begin
            fail($sformatf("%s capture gate stayed shut after %s", place,
                           read_before[quadrant][bank] ? "a read of the bank" : "a BIST read"));
          end
          if (pulse_seen[quadrant][bank] && read_before[quadrant][bank]) begin
            read_pulses++;
          end
          if (pulse_seen[quadrant][bank] && bist_before[quadrant][bank]) begin
            bist_pulses++;
          end
        end
        read_before[quadrant][bank] = live && read_seen[quadrant][bank];
        bist_before[quadrant][bank] = live && bist_read_seen[quadrant][bank];

        // Match each write strobe to the quadrant's next camera word
        if (live && write_seen[quadrant][bank]) begin
          if (expected[quadrant].size() == 0) begin
            fail($sformatf("%s written at word %0d with no camera word for it", place,
                           write_address[quadrant][bank]));
          end else begin
            bank_write_t next;
            next = expected[quadrant].pop_front();
            if (next.bank != bank || next.address != int'(write_address[quadrant][bank])) begin
              fail($sformatf("%s written at word %0d, where the quadrant's next camera word goes to bank %0d word %0d",
                             place, write_address[quadrant][bank], next.bank, next.address));
            end else begin
              writes_matched++;
            end
          end
        end

        pulse_seen[quadrant][bank] = 1'b0;
        read_seen[quadrant][bank] = 1'b0;
        bist_read_seen[quadrant][bank] = 1'b0;
        write_seen[quadrant][bank] = 1'b0;
      end

      // Check that no camera word is left behind
      while (live && expected[quadrant].size() > 0
             && edges - expected[quadrant][0].edge_number > WRITE_LATENCY_LIMIT) begin
        bank_write_t lost;
        lost = expected[quadrant].pop_front();
        fail($sformatf("the camera word for %s bank %0d word %0d was not written within %0d cycles",
                       quadrant_name(quadrant), lost.bank, lost.address, WRITE_LATENCY_LIMIT));
      end
    end

    if (edges == image_note_edge) begin
      note($sformatf("image %0d loaded: %0d bank writes matched, %0d capture pulses for reads and %0d for BIST reads",
                     images_loaded, writes_matched, read_pulses, bist_pulses));
    end
  end

  // Check that the probes found every bank and gate
  initial begin
    #1;
    note($sformatf("%0d bank probes and %0d capture gate probes in the partitions", bank_probes, gate_probes));
    if (bank_probes != QUADRANTS * BANKS || gate_probes != QUADRANTS * BANKS) begin
      fail($sformatf("found %0d bank probes and %0d capture gate probes, expected %0d of each", bank_probes,
                     gate_probes, QUADRANTS * BANKS));
    end
  end

  // Fail a run that left a check with nothing to judge
  // The bench's own verdict is its last line, so this prints only on failure.
  final begin
    if (writes_matched == 0 || read_pulses == 0 || bist_pulses == 0) begin
      fail($sformatf("nothing to judge: %0d bank writes matched, %0d capture pulses for reads and %0d for BIST reads",
                     writes_matched, read_pulses, bist_pulses));
    end
    if (errors > MAX_PRINTED_FAILS) begin
      $display("BENCH FAIL: probe: %0d failures in all, the first %0d printed", errors, MAX_PRINTED_FAILS);
    end
  end

endmodule
