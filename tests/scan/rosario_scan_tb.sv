// Scan shift testbench

`timescale 1ns/1ps

module rosario_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_LOCKUPS = 16;
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam realtime STROBE_LEAD = 5ns;
  localparam int WALK_START = 16;
  localparam int WALK_END = 48;
  localparam logic [3:0] SCAN_MODE = 4'b0101;

  // Tester pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         tap_tdo;
  wire  [7:0]  scan_out;
  wire         pix_ready;
  wire         res_valid;
  wire         res_last;
  wire  [31:0] res_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;

  // Run apb_clk in phase with clk, as the shift mode's constraints assume
  wire apb_clk = clk;

  rosario_bie dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (1'b0),
    .pix_ready  (pix_ready),
    .pix_sof    (1'b0),
    .pix_data   (64'd0),
    .pix_mold   (4'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_last   (res_last),
    .res_data   (res_data),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_addr   (14'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Flops and lockup latches of each chain, by their place in the chain list
  wire [MAX_LENGTH-1:0] tap [CHAINS];
  wire [MAX_LOCKUPS-1:0] lockup_tap [CHAINS];

  rosario_scan_taps u_taps (
    .chain_0  (tap[0]),
    .chain_1  (tap[1]),
    .chain_2  (tap[2]),
    .chain_3  (tap[3]),
    .chain_4  (tap[4]),
    .chain_5  (tap[5]),
    .chain_6  (tap[6]),
    .chain_7  (tap[7]),
    .lockup_0 (lockup_tap[0]),
    .lockup_1 (lockup_tap[1]),
    .lockup_2 (lockup_tap[2]),
    .lockup_3 (lockup_tap[3]),
    .lockup_4 (lockup_tap[4]),
    .lockup_5 (lockup_tap[5]),
    .lockup_6 (lockup_tap[6]),
    .lockup_7 (lockup_tap[7])
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Results by chain
  int length [CHAINS];
  int lockups [CHAINS];
  int lockup_position [CHAINS][MAX_LOCKUPS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int walk_seen [CHAINS];
  int flop_misses [CHAINS];
  int flop_unknowns [CHAINS];
  int lockup_misses [CHAINS];
  int longest;
  int shortest;
  int position_loads;
  int loads;
  int stream_start;
  int fill_cycles;
  int zeros [CHAINS];
  int total_cycles;
  int failures;
  int flops_checked;
  int lockups_checked;
  int checks;
  logic readback;

  // Bit t of the stream into a chain
  // Loads come first, each of longest cycles. Load k below position_loads puts bit k of its position into every flop,
  // and each later load puts one bit of the chain number into every flop, so that no two flops see the same values.
  // Then comes 0011 repeated, turned by the chain number, until it fills the longest chain. A walking one in zeros
  // follows, and its arrival after at least WALK_START zeros fixes the length exactly.
  function automatic logic stream_bit(int chain, int t);
    int load;
    int position;
    if (t < stream_start) begin
      load = t / longest;
      position = longest - 1 - t % longest;
      return load < position_loads ? position[load] : chain[load - position_loads];
    end
    t -= stream_start;
    if (t < fill_cycles) begin
      return ((t + chain) % 4) >= 2;
    end
    return t == fill_cycles + WALK_START + 2 * chain;
  endfunction

  // Check every flop and lockup latch against the stream at the start of a cycle
  // A latch is open while the clock is low, so it holds the bit of the flop ahead of it, or of scan_in at position -1.
  task automatic check_flops(input int cycle, input string what);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < length[c]; k++) begin
        expected = stream_bit(c, cycle - 1 - k);
        flops_checked++;
        if (tap[c][k] !== expected) begin
          if (flop_misses[c] < 4) begin
            $display("scan: %s chain %0d flop %0d holds %b, expected %b", what, c, k, tap[c][k], expected);
          end
          flop_misses[c]++;
          if (tap[c][k] !== 1'b0 && tap[c][k] !== 1'b1) begin
            flop_unknowns[c]++;
          end
        end
      end
      for (int m = 0; m < lockups[c]; m++) begin
        expected = stream_bit(c, cycle - 1 - lockup_position[c][m]);
        lockups_checked++;
        if (lockup_tap[c][m] !== expected) begin
          if (lockup_misses[c] < 2) begin
            $display("scan: %s chain %0d lockup latch %0d holds %b, expected %b", what, c, m, lockup_tap[c][m], expected);
          end
          lockup_misses[c]++;
        end
      end
    end
    checks++;
    $display("scan: %s checked, %0d flop and %0d latch values so far", what, flops_checked, lockups_checked);
  endtask

  // Step the TAP once, sampling TDO at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #(TCK_PERIOD / 2);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input logic [7:0] tms_bits, input int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      tap_step(tms_bits[i], 1'b0, unused);
    end
  endtask

  // Select SCAN_MODE, write its bit and read it back
  task automatic enter_test_mode(output logic readback);
    logic unused;

    // Load the instruction, least significant bit first
    tap_move(8'b0000_0011, 4);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, SCAN_MODE[i], unused);
    end
    tap_move(8'b0000_0001, 2);

    // Write test mode
    tap_move(8'b0000_0001, 3);
    tap_step(1'b1, 1'b1, unused);
    tap_move(8'b0000_0001, 2);

    // Capture it again and read it on TDO
    tap_move(8'b0000_0001, 3);
    tap_step(1'b1, 1'b1, readback);
    tap_move(8'b0000_0001, 2);
  endtask

  initial begin
    failures = 0;
    flops_checked = 0;
    lockups_checked = 0;
    checks = 0;
    longest = 0;
    shortest = MAX_LENGTH;

    // Read the chain lengths and latch positions
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", c);
        $finish;
      end
      if (!$value$plusargs($sformatf("lockups%0d=%%d", c), lockups[c]) || lockups[c] < 0 || lockups[c] > MAX_LOCKUPS) begin
        $display("SCAN FAIL: no usable +lockups%0d", c);
        $finish;
      end
      for (int m = 0; m < lockups[c]; m++) begin
        if (!$value$plusargs($sformatf("lockup%0d_%0d=%%d", c, m), lockup_position[c][m])
            || lockup_position[c][m] < -1 || lockup_position[c][m] >= length[c]) begin
          $display("SCAN FAIL: no usable +lockup%0d_%0d", c, m);
          $finish;
        end
      end
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
      zeros[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      compared[c] = 0;
      walk_seen[c] = -1;
      flop_misses[c] = 0;
      flop_unknowns[c] = 0;
      lockup_misses[c] = 0;
    end
    position_loads = longest > 1 ? $clog2(longest) : 1;
    loads = position_loads + $clog2(CHAINS);
    stream_start = loads * longest;
    fill_cycles = (longest + 3) / 4 * 4;
    total_cycles = stream_start + fill_cycles + WALK_END + longest;
    $display("scan: chains of %0d to %0d flops, %0d loads of %0d cycles, %0d shift cycles in all", shortest, longest,
             loads, longest, total_cycles);

    // Release the TAP with TMS high and reach Run-Test/Idle
    #(3 * TCK_PERIOD);
    tap_trst_n = 1'b1;
    tap_move(8'b0001_1111, 6);

    // Enter test mode through the TAP
    enter_test_mode(readback);
    if (readback !== 1'b1) begin
      $display("SCAN FAIL: SCAN_MODE reads back %b, expected 1", readback);
      failures++;
    end
    $display("scan: test mode set through the TAP, read back %b", readback);

    // Release the core and APB resets, which pass straight through in test mode
    @(negedge clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Shift the loads and streams through every chain
    // Inputs change at the falling edge, and scan_out is strobed just before the rising edge.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_en = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_bit(c, cycle);
      end
      #(SHIFT_PERIOD / 2 - STROBE_LEAD);

      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            unknowns[c]++;
          end else if (scan_out[c] !== stream_bit(c, cycle - length[c])) begin
            if (mismatches[c] < 2) begin
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", c, cycle, scan_out[c],
                       stream_bit(c, cycle - length[c]));
            end
            mismatches[c]++;
          end
        end
        if (cycle >= stream_start + fill_cycles && walk_seen[c] < 0 && scan_out[c] === 1'b1 && zeros[c] >= WALK_START) begin
          walk_seen[c] = cycle - (stream_start + fill_cycles + WALK_START + 2 * c);
        end
        zeros[c] = scan_out[c] === 1'b0 ? zeros[c] + 1 : 0;
      end

      // Check every flop after each load, and once the stream fills the chains
      if (cycle > 0 && cycle <= stream_start && cycle % longest == 0) begin
        check_flops(cycle, $sformatf("load %0d", cycle / longest - 1));
      end
      if (cycle == stream_start + fill_cycles) begin
        check_flops(cycle, "fill");
      end

      if (cycle % 4096 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, total_cycles);
      end
      @(negedge clk);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d walking one after %0d cycles, %0d bits compared, %0d wrong, %0d unknown, %0d flop values wrong (%0d unknown), %0d latch values wrong",
               c, length[c], walk_seen[c], compared[c], mismatches[c], unknowns[c], flop_misses[c], flop_unknowns[c],
               lockup_misses[c]);
      if (walk_seen[c] != length[c] || mismatches[c] != 0 || unknowns[c] != 0 || flop_misses[c] != 0
          || lockup_misses[c] != 0) begin
        $display("SCAN FAIL: chain %0d", c);
        failures++;
      end
    end
    if (checks != loads + 1) begin
      $display("SCAN FAIL: %0d flop checks made, expected %0d", checks, loads + 1);
      failures++;
      checks = checks > 0 ? checks : 1;
    end
    $display("FIGURE scan_shift %0d chains of %0d to %0d flops, %0d flops and %0d latches checked after each of %0d loads and the fill (%0d and %0d values), %0d shift cycles, %0d failures",
             CHAINS, shortest, longest, flops_checked / checks, lockups_checked / checks, loads, flops_checked,
             lockups_checked, total_cycles, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
