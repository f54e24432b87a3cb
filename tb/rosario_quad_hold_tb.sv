// Partition read suppression testbench

`timescale 1ns / 1ps

package rosario_quad_hold_pkg;

  // Bank pin events of the last clock edge, set by the probes and taken at the falling edge
  bit         read_seen [4];
  logic [8:0] read_address [4];
  bit         write_seen [4];
  bit         write_pin_seen [4];
  bit         stray_seen [4];
  int         probes = 0;

  // Capture clock pulses of the last clock edge, set by the gate probes
  bit         pulse_seen [4];
  int         gate_probes = 0;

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
module rosario_quad_hold_probe (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic       read,
  input logic [8:0] address
);

  int bank = -1;

  // Find the bank number in the instance path
  initial begin
    bank = rosario_quad_hold_pkg::bank_in_path($sformatf("%m"), "u_bank");
    if (bank >= 0) begin
      rosario_quad_hold_pkg::probes++;
    end
  end

  // Note reads, writes and an A_REN without A_MEN
  always @(posedge clock) begin
    if (bank >= 0) begin
      if (enable === 1'b1 && write === 1'b1) begin
        rosario_quad_hold_pkg::write_seen[bank] = 1'b1;
      end
      if (write !== 1'b0) begin
        rosario_quad_hold_pkg::write_pin_seen[bank] = 1'b1;
      end
      if (enable === 1'b1 && read === 1'b1 && write === 1'b0) begin
        rosario_quad_hold_pkg::read_seen[bank] = 1'b1;
        rosario_quad_hold_pkg::read_address[bank] = address;
      end
      if (enable !== 1'b1 && read !== 1'b0) begin
        rosario_quad_hold_pkg::stray_seen[bank] = 1'b1;
      end
    end
  end

endmodule

// Capture clock probe
module rosario_quad_capture_probe (
  input logic gated_clock
);

  int bank = -1;

  // Take only the four capture gates, by the bank number of their generate scope
  initial begin
    bank = rosario_quad_hold_pkg::bank_in_path($sformatf("%m"), "g_capture");
    if (bank >= 0) begin
      rosario_quad_hold_pkg::gate_probes++;
    end
  end

  always @(posedge gated_clock) begin
    if (bank >= 0) begin
      rosario_quad_hold_pkg::pulse_seen[bank] = 1'b1;
    end
  end

endmodule

module rosario_quad_hold_tb;

  import rosario_quad_hold_pkg::*;

  localparam int HARMONICS = rosario_pkg::NUM_HARMONICS;
  localparam int POINTS = rosario_pkg::PASS_CYCLES;
  localparam int ROWS = 24;
  localparam int PASS_GAP = 20;
  localparam int SETTLE_CYCLES = 32;
  localparam int MAX_PRINTED_FAILS = 20;

  // Windows of an image, and record slots, three an image and one for the BIST pattern
  localparam int WINDOW_RING_1 = 0;
  localparam int WINDOW_WIDE = 1;
  localparam int WINDOW_BACK_TO_BACK = 2;
  localparam int RECORD_PATTERN = 6;
  localparam int RECORDS = 7;

  // Clock and reset
  logic clk = 0;
  logic rst_n = 0;
  real clk_period = 8.0;
  int seed = 1;

  // Partition ports
  logic [1:0]              cfg_quad = 2'd0;
  logic                    wr_valid = 0;
  logic                    wr_odd = 0;
  logic [6:0]              wr_row = 0;
  logic [2:0]              wr_col = 0;
  logic [63:0]             wr_data = 0;
  logic                    seq_start = 0;
  logic                    seq_subtract = 0;
  logic [6:0]              seq_ring = 0;
  logic                    seq_slot = 0;
  logic [8*HARMONICS-1:0]  seq_harmonic = 0;
  logic [31:0]             ref_entry = 0;
  logic                    prj_valid;
  logic [36*HARMONICS-1:0] prj_sum;
  logic                    cof_valid = 0;
  logic                    cof_slot = 0;
  logic [28*HARMONICS-1:0] cof_data = 0;
  logic                    edg_out_valid;
  logic                    edg_out_tail;
  logic [7:0]              edg_out_data;
  logic                    edg_in_valid = 0;
  logic                    edg_in_tail = 0;
  logic [7:0]              edg_in_data = 0;
  logic                    run_valid;
  logic                    run_ready = 0;
  logic                    run_end;
  logic                    run_sat;
  logic [8:0]              run_start;
  logic [7:0]              run_length;
  logic                    bist_en = 0;
  logic                    bist_men = 0;
  logic                    bist_wen = 0;
  logic                    bist_ren = 0;
  logic [8:0]              bist_addr = 0;
  logic [1:0]              bist_pattern = 0;
  logic                    bist_check = 0;
  logic                    bist_clear = 0;
  logic [3:0]              bist_fail;
  logic                    scan_en = 0;
  logic [7:0]              scan_in = 0;
  logic [7:0]              scan_out;

  rosario_quad dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_quad      (cfg_quad),
    .wr_valid      (wr_valid),
    .wr_odd        (wr_odd),
    .wr_row        (wr_row),
    .wr_col        (wr_col),
    .wr_data       (wr_data),
    .seq_start     (seq_start),
    .seq_subtract  (seq_subtract),
    .seq_ring      (seq_ring),
    .seq_slot      (seq_slot),
    .seq_harmonic  (seq_harmonic),
    .ref_entry     (ref_entry),
    .prj_valid     (prj_valid),
    .prj_sum       (prj_sum),
    .cof_valid     (cof_valid),
    .cof_slot      (cof_slot),
    .cof_data      (cof_data),
    .edg_out_valid (edg_out_valid),
    .edg_out_tail  (edg_out_tail),
    .edg_out_data  (edg_out_data),
    .edg_in_valid  (edg_in_valid),
    .edg_in_tail   (edg_in_tail),
    .edg_in_data   (edg_in_data),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_end       (run_end),
    .run_sat       (run_sat),
    .run_start     (run_start),
    .run_length    (run_length),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bank probes
  // The probes bind to the macro by module name, so they also find the banks in a flattened netlist.
  bind RM_IHPSG13_1P_512x64_c2_bm_bist rosario_quad_hold_probe u_hold_probe (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR)
  );

  // Bind to the kit's gate cell, not to its wrapper, because sign-off's mutant runs flatten the wrapper away
  bind sg13g2_slgcp_1 rosario_quad_capture_probe u_capture_probe (
    .gated_clock (GCLK)
  );

  // Results
  int errors = 0;
  int checks = 0;

  // Print every failed window, and the first few failed reads
  int read_errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void fail_read(string message);
    read_errors++;
    if (read_errors <= MAX_PRINTED_FAILS) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  // Print the first few failed capture gate and bank write checks
  int power_errors = 0;

  function automatic void fail_power(string message);
    power_errors++;
    if (power_errors <= MAX_PRINTED_FAILS) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  function automatic void note(string message);
    $display("[quad hold %0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("[quad hold] %0d checks, no errors", checks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "read suppression bench failed");
    end
  endfunction

  // Cycle count, one a rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Images in the local frame, written by local row and column
  logic [7:0] images [2][ROWS][128];
  int         wide_ring;

  function automatic string image_name(int image);
    if (image == 0) return "A";
    return "B";
  endfunction

  // Sampler table and the bank words that a ring needs
  function automatic int ring_cos(int angle);
    return $rtoi($floor(16384.0 * $cos(2.0 * 3.14159265358979 * (real'(angle) + 0.5) / 512.0) + 0.5));
  endfunction

  bit needed [4][512];

  function automatic void find_needed_words(int ring);
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 512; word++) begin
        needed[bank][word] = 1'b0;
      end
    end
    for (int angle = 0; angle < 128; angle++) begin
      int x;
      int y;
      x = ring * ring_cos(angle) - 8192;
      y = ring * ring_cos(127 - angle) - 8192;
      if (x < 0) x = 0;
      if (y < 0) y = 0;
      for (int corner = 0; corner < 4; corner++) begin
        int u;
        int v;
        u = (x >> 14) + corner % 2;
        v = (y >> 14) + corner / 2;
        needed[2 * (v % 2) + u % 2][(v / 2) * 8 + u / 16] = 1'b1;
      end
    end
  endfunction

  // Pass bookkeeping
  // Points of a pass come on POINTS consecutive edges, a fixed latency after its start pulse. The latency is taken
  // from the first read after the first pass start, where every bank must read.
  int  pass_start = -1;
  int  pass_ring = 0;
  int  pass_number = 0;
  int  latency = -1;
  bit  pass_after_gap;
  bit  held_known [4];
  int  held_word [4];
  int  pass_reads [4];
  bit  pass_read_words [4][512];
  bit  gap [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int  last_read [4];
  int  total_reads = 0;
  int  total_points = 0;

  // Queue a pass at the edge that takes its start pulse
  int waiting_starts [$];
  int waiting_rings [$];

  function automatic void queue_pass(int start, int ring);
    waiting_starts.push_back(start);
    waiting_rings.push_back(ring);
  endfunction

  function automatic void open_pass();
    pass_start = waiting_starts.pop_front();
    pass_ring = waiting_rings.pop_front();
    pass_number++;
    find_needed_words(pass_ring);
    for (int bank = 0; bank < 4; bank++) begin
      pass_reads[bank] = 0;
      for (int word = 0; word < 512; word++) begin
        pass_read_words[bank][word] = 1'b0;
      end
    end
  endfunction

  // Check the reads of a finished pass against the ring's words
  function automatic void close_pass();
    string counts;
    counts = "";
    for (int bank = 0; bank < 4; bank++) begin
      checks++;
      if (pass_reads[bank] >= POINTS) begin
        fail_read($sformatf("pass %0d ring %0d: bank %0d read %0d times for %0d points, so nothing was suppressed",
                            pass_number, pass_ring, bank, pass_reads[bank], POINTS));
      end
      for (int word = 0; word < 512; word++) begin
        if (pass_read_words[bank][word] && !needed[bank][word]) begin
          fail_read($sformatf("pass %0d ring %0d: bank %0d read word %0d, which no point of the ring uses",
                              pass_number, pass_ring, bank, word));
        end
        if (needed[bank][word] && !pass_read_words[bank][word]
            && !(held_known[bank] && held_word[bank] == word)) begin
          fail_read($sformatf("pass %0d ring %0d: bank %0d never read word %0d, which the ring uses",
                              pass_number, pass_ring, bank, word));
        end
      end
      counts = {counts, $sformatf(" %0d", pass_reads[bank])};
      total_reads += pass_reads[bank];
    end
    total_points += 4 * POINTS;
    if (pass_after_gap) begin
      note($sformatf("pass %0d ring %0d: bank reads%s of %0d points", pass_number, pass_ring, counts, POINTS));
    end else begin
      note($sformatf("pass %0d ring %0d, back to back: bank reads%s of %0d points",
                     pass_number, pass_ring, counts, POINTS));
    end
    pass_start = -1;
    if (waiting_starts.size() > 0) begin
      open_pass();
    end
  endfunction

  // Capture gate bookkeeping
  // A gate may open only on the edge after a read of its bank, or where the collar's compare is due. The compare
  // of a checked BIST read opens all four gates two edges after the bench drives the read, one edge for the pin
  // registers and one for the collar.
  bit [2:0] check_history = '0;
  bit       read_before [4];
  int       capture_pulses [4];
  int       compare_pulses [4];
  int       last_written_bank = -1;

  always @(posedge clk) begin
    check_history <= {check_history[1:0], bist_men && bist_ren && bist_check};
  end

  // Check bank reads at every edge
  // A point must read a bank whose held bit is clear, and must not read a bank again at the word it holds. The bit
  // is clear after a cycle with no point, after a write to that bank and after reset.
  always @(negedge clk) begin
    int point;
    bit in_pass;

    // Place the edge in its pass
    if (pass_start < 0 && waiting_starts.size() > 0) begin
      open_pass();
    end
    point = -1;
    if (pass_start >= 0 && latency < 0 && cycle > pass_start) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_seen[bank] && latency < 0) begin
          latency = cycle - pass_start;
          note($sformatf("first read %0d cycles after the pass start", latency));
        end
      end
    end
    if (pass_start >= 0 && latency >= 0) begin
      point = cycle - pass_start - latency;
    end
    in_pass = point >= 0 && point < POINTS;

    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        gap[bank] = 1'b1;
      end
    end else if (in_pass) begin
      if (point == 0) begin
        pass_after_gap = gap[0] | gap[1] | gap[2] | gap[3];
        for (int bank = 0; bank < 4; bank++) begin
          held_known[bank] = !gap[bank];
          held_word[bank] = last_read[bank];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        checks++;
        if (write_pin_seen[bank]) begin
          fail_power($sformatf("pass %0d ring %0d point %0d: bank %0d has A_WEN set while the pass's points run",
                               pass_number, pass_ring, point, bank));
        end
        if (read_seen[bank]) begin
          if (!gap[bank] && read_address[bank] == 9'(last_read[bank])) begin
            fail_read($sformatf("pass %0d ring %0d point %0d: bank %0d read word %0d again with no gap",
                                pass_number, pass_ring, point, bank, read_address[bank]));
          end
          pass_reads[bank]++;
          pass_read_words[bank][read_address[bank]] = 1'b1;
          last_read[bank] = int'(read_address[bank]);
          gap[bank] = 1'b0;
        end else if (gap[bank]) begin
          fail_read($sformatf("pass %0d ring %0d point %0d: bank %0d skipped a point after a gap",
                              pass_number, pass_ring, point, bank));
          gap[bank] = 1'b0;
        end
      end
      if (point == POINTS - 1) begin
        close_pass();
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_seen[bank]) begin
          fail_read($sformatf("bank %0d read word %0d with no point", bank, read_address[bank]));
        end
        gap[bank] = 1'b1;
      end
    end

    // Check each capture clock pulse against its reason
    for (int bank = 0; bank < 4; bank++) begin
      bit reason;
      reason = read_before[bank] || check_history[2];
      if (rst_n) begin
        checks++;
        if (pulse_seen[bank] && !reason) begin
          fail_power($sformatf("cycle %0d: bank %0d capture gate opened with %s", cycle, bank,
                               "no read of the bank on the edge before and no BIST compare due"));
        end
        if (!pulse_seen[bank] && reason) begin
          fail_power($sformatf("cycle %0d: bank %0d capture gate stayed shut after %s", cycle, bank,
                               read_before[bank] ? "a read of the bank" : "a checked BIST read"));
        end
        if (pulse_seen[bank]) begin
          capture_pulses[bank]++;
        end
        if (pulse_seen[bank] && check_history[2]) begin
          compare_pulses[bank]++;
        end
      end
      read_before[bank] = rst_n && read_seen[bank];
      pulse_seen[bank] = 1'b0;
    end

    // Skipped points lower both enables
    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && stray_seen[bank]) begin
        fail_read($sformatf("bank %0d: A_REN high or unknown without A_MEN", bank));
      end
      if (write_seen[bank]) begin
        last_written_bank = bank;
      end
      read_seen[bank] = 1'b0;
      write_seen[bank] = 1'b0;
      write_pin_seen[bank] = 1'b0;
      stray_seen[bank] = 1'b0;
    end
  end

  // Partition outputs of a window, one line an event, timed from the window start
  string captured [$];
  string records [RECORDS][$];
  int    window_start = 0;
  int    edge_count = 0;
  int    projection_count = 0;
  int    end_count = 0;

  // Neighbour edge samples, projection feedback and run handshake
  // Edge samples come back as the neighbours' with the top's two-register latency, and the coefficients are
  // those of four equal quadrants, returned three cycles after prj_valid as the combiner does.
  logic                    edge_valid_stage = 0;
  logic                    edge_tail_stage = 0;
  logic [7:0]              edge_data_stage = 0;
  int                      coefficient_delay = 0;
  logic [28*HARMONICS-1:0] coefficient_word = 0;
  logic                    coefficient_slot = 0;
  logic                    projection_slot = 0;

  function automatic logic [13:0] combine(logic [17:0] projection, logic [7:0] harmonic);
    int total;
    int coefficient;
    total = 4 * int'($signed(projection));
    coefficient = (total + 32) >>> 6;
    if (coefficient > 8191) coefficient = 8191;
    if (coefficient < -8192) coefficient = -8192;
    return (harmonic == 0) ? 14'd0 : 14'(coefficient);
  endfunction

  always @(negedge clk) begin
    int offset;
    offset = cycle - window_start;

    edg_in_valid = edge_valid_stage;
    edg_in_tail = edge_tail_stage;
    edg_in_data = edge_data_stage;
    edge_valid_stage = rst_n && edg_out_valid === 1'b1;
    edge_tail_stage = edg_out_tail;
    edge_data_stage = edg_out_data;

    cof_valid = 1'b0;
    if (coefficient_delay > 0) begin
      coefficient_delay--;
      if (coefficient_delay == 0) begin
        cof_valid = 1'b1;
        cof_slot = coefficient_slot;
        cof_data = coefficient_word;
      end
    end

    run_ready = rst_n && (offset % 2 == 0);

    if (rst_n) begin
      if (edg_out_valid !== 1'b0) begin
        edge_count++;
        captured.push_back($sformatf("%0d edge %s %02h", offset, edg_out_tail ? "tail" : "head", edg_out_data));
      end
      if (prj_valid !== 1'b0) begin
        projection_count++;
        captured.push_back($sformatf("%0d projection %h", offset, prj_sum));
        for (int place = 0; place < HARMONICS; place++) begin
          coefficient_word[28 * place +: 14] = combine(prj_sum[36 * place +: 18], seq_harmonic[8 * place +: 8]);
          coefficient_word[28 * place + 14 +: 14] = combine(prj_sum[36 * place + 18 +: 18],
                                                            seq_harmonic[8 * place +: 8]);
        end
        coefficient_slot = projection_slot;
        coefficient_delay = 3;
      end
      if (run_valid !== 1'b0 && run_ready) begin
        captured.push_back($sformatf("%0d run end %b sat %b start %0d length %0d",
                                     offset, run_end, run_sat, run_start, run_length));
        if (run_end === 1'b1) begin
          end_count++;
        end
      end
    end
  end

  // Inputs change at the falling edge, away from the flops' updates.
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_partition(string step);
    note($sformatf("reset, then %s", step));
    rst_n = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(4);
  endtask

  // Write one word of an image, by local row and by the port's column and parity, for one edge
  // The port takes global rows and columns, so the local frame is mirrored here as the quadrant asks.
  function automatic bit mirror_x();
    return cfg_quad == 2'd1 || cfg_quad == 2'd2;
  endfunction

  task automatic write_word(int image, int v, int column, int odd);
    bit mirror_y;
    mirror_y = cfg_quad == 2'd2 || cfg_quad == 2'd3;
    wr_valid = 1'b1;
    wr_odd = odd[0];
    wr_row = 7'(mirror_y ? 127 - v : v);
    wr_col = 3'(column);
    for (int index = 0; index < 8; index++) begin
      int x;
      x = 16 * column + 2 * index + odd;
      wr_data[8 * index +: 8] = images[image][v][mirror_x() ? 127 - x : x];
    end
    @(negedge clk);
  endtask

  // Write local rows 0 to ROWS-1 of an image
  task automatic write_image(int image);
    note($sformatf("write image %s, %0d rows", image_name(image), ROWS));
    for (int v = 0; v < ROWS; v++) begin
      for (int column = 0; column < 8; column++) begin
        for (int odd = 0; odd < 2; odd++) begin
          write_word(image, v, column, odd);
        end
      end
    end
    wr_valid = 1'b0;
    idle(4);
  endtask

  // Write word 0 of one local bank again with its own data
  // The write pins keep their last value after wr_valid falls, so they go on selecting this bank.
  task automatic rewrite_first_word(int image, int bank);
    write_word(image, bank / 2, mirror_x() ? 7 : 0, (bank % 2) ^ int'(mirror_x()));
    wr_valid = 1'b0;
    idle(4);
    checks++;
    if (last_written_bank != bank) begin
      fail($sformatf("a write of word 0 of bank %0d reached bank %0d", bank, last_written_bank));
    end
  endtask

  // Start one pass
  task automatic start_pass(int ring, bit subtract);
    seq_start = 1'b1;
    seq_subtract = subtract;
    seq_ring = 7'(ring);
    seq_slot = ring[0];
    if (!subtract) begin
      projection_slot = ring[0];
    end
    queue_pass(cycle + 1, ring);
    @(negedge clk);
    seq_start = 1'b0;
  endtask

  // Run a one-ring window and keep or compare its outputs
  task automatic run_window(int ring, bit back_to_back, int slot, bit keep, string name);
    int ends;
    int timeout;
    captured.delete();
    edge_count = 0;
    projection_count = 0;
    ends = end_count;
    window_start = cycle + 1;

    start_pass(ring, 1'b0);
    idle(POINTS - 1 + (back_to_back ? 0 : PASS_GAP));
    start_pass(ring, 1'b1);
    timeout = 0;
    while (end_count == ends && timeout < 4 * POINTS) begin
      @(negedge clk);
      timeout++;
    end
    idle(SETTLE_CYCLES);

    checks++;
    if (end_count == ends) begin
      fail($sformatf("%s: no end-of-ring record", name));
    end
    if (edge_count != 28 || projection_count != 1) begin
      fail($sformatf("%s: %0d edge samples and %0d projections, expected 28 and 1",
                     name, edge_count, projection_count));
    end

    if (keep) begin
      records[slot] = captured;
      note($sformatf("%s: kept %0d output events", name, captured.size()));
    end else begin
      compare_window(slot, name);
    end
  endtask

  task automatic compare_window(int slot, string name);
    int length;
    checks++;
    length = (captured.size() < records[slot].size()) ? captured.size() : records[slot].size();
    for (int index = 0; index < length; index++) begin
      if (captured[index] != records[slot][index]) begin
        fail($sformatf("%s: output %0d is '%s', the fresh run gave '%s'",
                       name, index, captured[index], records[slot][index]));
        return;
      end
    end
    if (captured.size() != records[slot].size()) begin
      fail($sformatf("%s: %0d output events, the fresh run gave %0d", name, captured.size(), records[slot].size()));
      return;
    end
    note($sformatf("%s: %0d output events match the fresh run", name, captured.size()));
  endtask

  function automatic bit records_differ(int first, int second);
    if (records[first].size() != records[second].size()) return 1'b1;
    for (int index = 0; index < records[first].size(); index++) begin
      if (records[first][index] != records[second][index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Run one window of an image
  task automatic image_window(int image, int window, bit keep, string suffix);
    int ring;
    string name;
    ring = (window == WINDOW_WIDE) ? wide_ring : 1;
    name = $sformatf("%s ring %0d", image_name(image), ring);
    if (window == WINDOW_BACK_TO_BACK) begin
      name = {name, " back to back"};
    end
    run_window(ring, window == WINDOW_BACK_TO_BACK, 3 * image + window, keep, {name, suffix});
  endtask

  task automatic keep_fresh(int image);
    reset_partition($sformatf("image %s alone", image_name(image)));
    write_image(image);
    for (int window = WINDOW_RING_1; window <= WINDOW_BACK_TO_BACK; window++) begin
      image_window(image, window, 1'b1, "");
    end
  endtask

  // Change the image between two windows at ring 1
  task automatic change_image(int first, int second);
    string after;
    after = $sformatf(" after %s", image_name(first));
    reset_partition($sformatf("image %s, then image %s", image_name(first), image_name(second)));
    write_image(first);
    image_window(first, WINDOW_WIDE, 1'b0, "");
    image_window(first, WINDOW_RING_1, 1'b0, "");
    write_image(second);
    image_window(second, WINDOW_RING_1, 1'b0, after);
    image_window(second, WINDOW_WIDE, 1'b0, after);
  endtask

  // BIST writes of the checkerboard background to the first words, then checked reads of them
  // The collar compares the capture registers, so the checked reads pass only where capture_due opens the gates.
  task automatic write_pattern(int words);
    note($sformatf("BIST writes and checks the checkerboard in words 0 to %0d", words - 1));
    bist_en = 1'b1;
    bist_pattern = 2'b10;
    idle(3);

    // Clear the fail bits
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;

    // Write the background
    for (int address = 0; address < words; address++) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(address);
      @(negedge clk);
      bist_men = 1'b0;
      bist_wen = 1'b0;
    end
    idle(2);

    // Read it back with the compare
    for (int address = 0; address < words; address++) begin
      bist_men = 1'b1;
      bist_ren = 1'b1;
      bist_check = 1'b1;
      bist_addr = 9'(address);
      @(negedge clk);
      bist_men = 1'b0;
      bist_ren = 1'b0;
      bist_check = 1'b0;
    end
    idle(6);
    checks++;
    if (bist_fail !== 4'b0000) begin
      fail($sformatf("BIST compare of the checkerboard failed, fail bits %b", bist_fail));
    end
    bist_en = 1'b0;
    idle(4);
  endtask

  // Clock
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(400us);
    fail("watchdog: the run did not finish in 400 us");
    finish_run();
  end

  // Run
  initial begin
    bit [31:0] state;

    #1;
    cfg_quad = 2'(seed % 4);
    wide_ring = 8 + seed % 13;
    note($sformatf("seed %0d, clk %0.2f ns, quadrant %0d, rings 1 and %0d", seed, clk_period, cfg_quad,
                   wide_ring));

    // Make two images that differ in every pixel
    state = 32'h9E37_79B9 ^ 32'(seed);
    for (int v = 0; v < ROWS; v++) begin
      for (int u = 0; u < 128; u++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        images[0][v][u] = state[7:0];
        images[1][v][u] = state[15:8];
        if (images[1][v][u] == images[0][v][u]) begin
          images[1][v][u] = ~images[0][v][u];
        end
      end
    end

    // Hold the ring's inputs for the whole run
    for (int place = 0; place < HARMONICS; place++) begin
      seq_harmonic[8 * place +: 8] = (place == 3) ? 8'd0 : 8'(1 + 3 * place);
    end
    ref_entry = {8'd3, 8'd24, 8'd24, 8'd128};

    // Keep fresh outputs of each image
    // Ring 1 reads word 0 of every bank at every point, because all its points lie within a pixel of the centre.
    // The last read of one window and the first read of the next therefore hit the same word in every bank, where
    // a held bit that is not cleared keeps the old image's word.
    keep_fresh(0);
    checks++;
    if (probes != 4) begin
      fail($sformatf("found %0d bank probes, expected 4", probes));
    end
    keep_fresh(1);
    for (int window = WINDOW_RING_1; window <= WINDOW_BACK_TO_BACK; window++) begin
      checks++;
      if (!records_differ(window, 3 + window)) begin
        fail("images A and B give the same outputs, so a stale word can't show");
      end
    end

    // Change the image in both orders
    change_image(0, 1);
    change_image(1, 0);

    // Passes back to back, images changed between windows with no reset
    note("back-to-back passes, images changed with no reset");
    image_window(0, WINDOW_BACK_TO_BACK, 1'b0, "");
    write_image(1);
    image_window(1, WINDOW_BACK_TO_BACK, 1'b0, " after A");
    write_image(0);
    image_window(0, WINDOW_BACK_TO_BACK, 1'b0, " after B");

    // Leave the write pins on each bank in turn before a window
    // A bank that decodes a write without wr_valid is then written, and not read, at every point of the pass.
    note("write pins left on each bank before a window");
    for (int bank = 0; bank < 4; bank++) begin
      rewrite_first_word(0, bank);
      image_window(0, WINDOW_RING_1, 1'b0, $sformatf(" after a write to bank %0d", bank));
    end

    // Banks changed by BIST alone
    // Only a cycle without a point clears the bit here, because BIST writes through the macro's own port.
    reset_partition("the BIST pattern alone");
    write_pattern(8);
    run_window(1, 1'b0, RECORD_PATTERN, 1'b1, "pattern ring 1");
    checks++;
    if (!records_differ(RECORD_PATTERN, WINDOW_RING_1)) begin
      fail("the BIST pattern and image A give the same outputs, so a stale word can't show");
    end
    reset_partition("image A, then the BIST pattern");
    write_image(0);
    image_window(0, WINDOW_RING_1, 1'b0, "");
    write_pattern(8);
    run_window(1, 1'b0, RECORD_PATTERN, 1'b0, "pattern ring 1 after A");

    // Capture gates found and opened by the compare
    checks++;
    if (gate_probes != 4) begin
      fail($sformatf("found %0d capture gate probes, expected 4", gate_probes));
    end
    for (int bank = 0; bank < 4; bank++) begin
      checks++;
      if (compare_pulses[bank] == 0) begin
        fail($sformatf("bank %0d: no BIST compare opened the capture gate", bank));
      end
      note($sformatf("bank %0d capture gate: %0d pulses, %0d of them for BIST compares", bank,
                     capture_pulses[bank], compare_pulses[bank]));
    end

    // Totals
    checks++;
    if (pass_number == 0 || total_reads >= total_points) begin
      fail($sformatf("%0d bank reads for %0d bank points", total_reads, total_points));
    end
    note($sformatf("%0d passes, %0d bank reads for %0d bank points (%0.1f%%)", pass_number, total_reads,
                   total_points, 100.0 * total_reads / total_points));
    finish_run();
  end

endmodule
