// Memory BIST testbench from the TAP

`timescale 1ns/1ps

module rosario_bist_tb;

  import rosario_bist_fault_pkg::*;

  // The core period is the part's: 8 ns for the 125 MHz part, 7.5 ns for the 133 MHz grade, given as CLK_PERIOD_NS
`ifndef CLK_PERIOD_NS
  `define CLK_PERIOD_NS 8.0
`endif
  localparam realtime CLK_PERIOD = `CLK_PERIOD_NS * 1ns;
  localparam realtime APB_PERIOD = 20ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam logic [31:0] IDCODE = 32'h1B1E_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] BIST = 4'b0100;
  localparam int BIST_LENGTH = 20;
  localparam int BANKS = 18;
  localparam int ADDRESSES = 512;
  localparam int READS = 2 * 5 * ADDRESSES;
  localparam int WRITES = 2 * 5 * ADDRESSES;
  localparam int OPERATIONS = READS + WRITES;

  // Tester pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        tap_tck = 1'b1;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  wire         tap_tdo;
  wire         pix_ready;
  wire         res_valid;
  wire         res_last;
  wire  [31:0] res_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;
  wire  [7:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Count clk cycles and the partitions' BIST operations
  longint cycle = 0;
  int en_cycles [4] = '{default: 0};
  int men_cycles [4] = '{default: 0};
  int write_cycles [4] = '{default: 0};
  int read_cycles [4] = '{default: 0};
  longint en_first = -1;
  wire [3:0] pin_en = {dut.u_quad_ne.bist_en, dut.u_quad_nw.bist_en, dut.u_quad_sw.bist_en, dut.u_quad_se.bist_en};
  wire [3:0] pin_men = {dut.u_quad_ne.bist_men, dut.u_quad_nw.bist_men, dut.u_quad_sw.bist_men, dut.u_quad_se.bist_men};
  wire [3:0] pin_wen = {dut.u_quad_ne.bist_wen, dut.u_quad_nw.bist_wen, dut.u_quad_sw.bist_wen, dut.u_quad_se.bist_wen};
  wire [3:0] pin_ren = {dut.u_quad_ne.bist_ren, dut.u_quad_nw.bist_ren, dut.u_quad_sw.bist_ren, dut.u_quad_se.bist_ren};

  logic [3:0] en_previous = '0;
  logic [3:0] men_previous = '0;
  int en_rises [4] = '{default: 0};
  int idle_misses [4] = '{default: 0};

  // Check idle ports next to every bist_en change
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int q = 0; q < 4; q++) begin
      if (pin_en[q] === 1'b1) begin
        en_cycles[q]++;
      end
      if (pin_en[q] === 1'b1 && en_previous[q] === 1'b0) begin
        en_rises[q]++;
      end
      if (pin_en[q] !== en_previous[q] && (pin_men[q] !== 1'b0 || men_previous[q] !== 1'b0)) begin
        idle_misses[q]++;
      end
      if (pin_en[q] === 1'b1 && pin_men[q] === 1'b1) begin
        men_cycles[q]++;
        if (pin_wen[q] === 1'b1) begin
          write_cycles[q]++;
        end
        if (pin_ren[q] === 1'b1) begin
          read_cycles[q]++;
        end
      end
    end
    en_previous <= pin_en;
    men_previous <= pin_men;
    if (pin_en[0] === 1'b1) begin
      en_first = en_first < 0 ? cycle : en_first;
    end
  end

  // Tester side of the TAP
  int failures = 0;
  int tdo_samples = 0;
  int tdo_unknown = 0;
  int tdo_wrong = 0;
  longint edge_cycle;

  // Run one TCK cycle of the tester program
  // A cycle starts just after a rising edge of TCK. TMS and TDI change 10 ns into it, TCK falls at 25 ns, TDO is
  // strobed at 45 ns and the rising edge at 50 ns ends it.
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    #(TCK_PERIOD / 5);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD * 3 / 10);
    tap_tck = 1'b0;
    #(TCK_PERIOD * 2 / 5);
    tdo = tap_tdo;
    tdo_samples++;
    if (tdo !== 1'b0 && tdo !== 1'b1) begin
      if (tdo_unknown < 4) begin
        $display("bist: TDO reads %b at %0t", tdo, $realtime);
      end
      tdo_unknown++;
    end
    #(TCK_PERIOD / 10);
    tap_tck = 1'b1;
    edge_cycle = cycle;
  endtask

  // Apply one step of a sequence, one column a cycle, and compare TDO where the step expects a value
  // Columns are written in cycle order and may be grouped with blanks. An x in the TDO column is not compared.
  task automatic tap_step(input string step, input string tms, input string tdi, input string tdo,
                          output logic [31:0] read);
    string columns [3];
    logic bit_read;
    int count;

    columns = '{tms, tdi, tdo};
    foreach (columns[c]) begin
      columns[c] = plain_path(columns[c]);
    end
    count = columns[0].len();
    if (columns[1].len() != count || columns[2].len() != count || count > 32) begin
      $display("BIST FAIL: step %s has columns of %0d, %0d and %0d cycles", step, count, columns[1].len(),
               columns[2].len());
      failures++;
      return;
    end
    read = '0;
    for (int i = 0; i < count; i++) begin
      tap_cycle(columns[0][i] == "1", columns[1][i] == "1", bit_read);
      read[i] = bit_read;
      if (columns[2][i] != "x" && bit_read !== (columns[2][i] == "1")) begin
        if (tdo_wrong < 4) begin
          $display("bist: step %s cycle %0d TDO %b, expected %s", step, i + 1, bit_read, columns[2].substr(i, i));
        end
        tdo_wrong++;
      end
    end
  endtask

  // Write a value as a bit string, least significant bit first
  function automatic string bits_of(logic [31:0] value, int length);
    string text;

    text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, value[i] ? "1" : "0"};
    end
    return text;
  endfunction

  // Run one BIST from reset and check the fail bits
  logic [31:0] idcode;
  logic [31:0] status;
  logic [31:0] status_again;
  logic [31:0] unused;
  logic [17:0] expected_fail = '0;
  string bank_model;
  string run_name;
  string poll_tms;
  string poll_zeros;
  fault_t faults [$];
  longint capture_cycle;
  longint start_cycle;
  longint done_cycle;
  int polls;
  int max_polls;
  int wait_cycles;
  int running_seen;
  int banks_checked;

  initial begin
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "unnamed";
    end
    $display("bist_gates: clk period %.2f ns", CLK_PERIOD / 1ns);
    if (!$value$plusargs("bank_model=%s", bank_model) || (bank_model != "kit" && bank_model != "fault")) begin
      $display("BIST FAIL: +bank_model must be kit or fault");
      $finish;
    end
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    if (!$value$plusargs("max_polls=%d", max_polls)) begin
      max_polls = 400;
    end
    if (!$value$plusargs("wait_cycles=%d", wait_cycles)) begin
      wait_cycles = 0;
    end
    fault_list(faults);
    $display("bist: run %s with the %s bank model, %0d faults, expecting fail bits %05h", run_name, bank_model,
             faults.size(), expected_fail);

    // Reset the TAP with TMS high, releasing tap_trst_n 30 ns into the second cycle
    tap_cycle(1'b1, 1'b0, unused[0]);
    fork
      tap_cycle(1'b1, 1'b0, unused[1]);
      #(TCK_PERIOD * 3 / 5) tap_trst_n = 1'b1;
    join
    if (unused[1:0] !== 2'b00) begin
      $display("bist: step Reset TDO %b, expected 00", unused[1:0]);
      tdo_wrong++;
    end
    tap_step("Hold in reset", "11111", "00000", "00000", unused);
    tap_step("To idle", "0", "0", "0", unused);

    // Release the core and APB resets, each at a falling edge of its own clock
    // They are released in the background, so that TCK keeps its period.
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join_none
    $display("bist: TAP in Run-Test/Idle, core and APB resets released");

    // Check the fault list against the bank instances
    if (bank_model == "fault") begin
      if (banks != BANKS) begin
        $display("BIST FAIL: %0d instances of the fault bank model, expected %0d", banks, BANKS);
        failures++;
      end
      if (parse_errors != 0) begin
        $display("BIST FAIL: +bist_fault has %0d entries that don't parse", parse_errors);
        failures++;
      end
      foreach (faults[i]) begin
        if (!faults[i].valid) begin
          continue;
        end
        if (!name_hits.exists(faults[i].name)) begin
          $display("BIST FAIL: fault %s matches no bank", faults[i].name);
          failures++;
        end else begin
          $display("bist: fault %s bit %0d stuck at %b in %0d bank", faults[i].name, faults[i].bit_index,
                   faults[i].value, name_hits[faults[i].name]);
        end
      end
    end else if (banks != 0 || faults.size() != 0) begin
      $display("BIST FAIL: the kit bank model takes no faults");
      failures++;
    end

    // Read IDCODE, which the TAP reset selects
    tap_step("To shift", "100", "000", "000", unused);
    tap_step("Shift", "00000000 00000000 00000000 00000001", "00000000 00000000 00000000 00000000",
             bits_of(IDCODE, 32), idcode);
    tap_step("Update", "10", "00", "00", unused);
    $display("bist: IDCODE %08h", idcode);
    if (idcode !== IDCODE) begin
      $display("BIST FAIL: IDCODE %08h, expected %08h", idcode, IDCODE);
      failures++;
    end

    // Select BIST, which reads the instruction capture
    tap_step("To shift IR", "1100", "0000", "0000", unused);
    tap_step("Shift IR", "0001", bits_of(BIST, 4), bits_of(IR_CAPTURE, 4), unused);
    tap_step("Update IR", "10", "00", "00", unused);

    // Start BIST with bit 0 set, reading the status after the core reset
    poll_tms = {"0000000000000000000", "1"};
    poll_zeros = bits_of(0, BIST_LENGTH);
    tap_step("To shift DR", "100", "000", "000", unused);
    tap_step("Shift DR", poll_tms, bits_of(1, BIST_LENGTH), poll_zeros, status);
    tap_step("Update DR", "10", "00", "00", unused);
    start_cycle = edge_cycle;
    $display("bist: status before the start %05h, start raised at clk cycle %0d", status[19:0], start_cycle);

    // Wait in Run-Test/Idle where the run asks for it
    if (wait_cycles > 0) begin
      $display("bist: waiting %0d TCK cycles in Run-Test/Idle", wait_cycles);
      for (int i = 0; i < wait_cycles; i++) begin
        tap_cycle(1'b0, 1'b0, unused[0]);
        if (unused[0] !== 1'b0) begin
          tdo_wrong++;
        end
      end
    end

    // Poll until done
    polls = 0;
    running_seen = 0;
    done_cycle = -1;
    while (done_cycle < 0 && polls < max_polls) begin
      tap_step("To shift DR", "100", "000", "000", unused);
      capture_cycle = edge_cycle;
      tap_step("Shift DR", poll_tms, poll_zeros, "xxxxxxxxxxxxxxxxxxxx", status);
      tap_step("Update DR", "10", "00", "00", unused);
      polls++;
      if ($isunknown(status[19:0])) begin
        $display("BIST FAIL: status %b has unknown bits", status[19:0]);
        failures++;
        break;
      end
      running_seen += status[18];
      if (status[19]) begin
        done_cycle = capture_cycle;
      end
      if (polls % 16 == 0) begin
        $display("bist: poll %0d status %05h at clk cycle %0d", polls, status[19:0], capture_cycle);
      end
    end
    if (done_cycle < 0) begin
      $display("BIST FAIL: done not seen in %0d polls", polls);
      failures++;
    end
    $display("bist: done %s at poll %0d, status %05h, fail bits %05h", done_cycle < 0 ? "not seen" : "seen", polls,
             status[19:0], status[17:0]);
    if (wait_cycles == 0 && running_seen == 0) begin
      $display("BIST FAIL: the running bit was never read as 1");
      failures++;
    end
    if (done_cycle >= 0 && status[18] !== 1'b0) begin
      $display("BIST FAIL: running still set with done");
      failures++;
    end

    // Read the status again, which must hold
    tap_step("To shift DR", "100", "000", "000", unused);
    tap_step("Shift DR", poll_tms, poll_zeros, bits_of(status, BIST_LENGTH), status_again);
    tap_step("Update DR", "10", "00", "00", unused);
    if (status_again[19:0] !== status[19:0]) begin
      $display("BIST FAIL: second read %05h differs from %05h", status_again[19:0], status[19:0]);
      failures++;
    end

    // Compare the fail bits
    for (int i = 0; i < BANKS; i++) begin
      if (status[i] !== expected_fail[i]) begin
        $display("BIST FAIL: fail bit %0d reads %b, expected %b", i, status[i], expected_fail[i]);
        failures++;
      end
    end

    // Check the operations at the partition pins
    for (int q = 0; q < 4; q++) begin
      $display("bist: partition q%0d pins saw %0d cycles of bist_en, %0d operations, %0d writes, %0d reads", q,
               en_cycles[q], men_cycles[q], write_cycles[q], read_cycles[q]);
      if (men_cycles[q] != OPERATIONS || write_cycles[q] != WRITES || read_cycles[q] != READS) begin
        $display("BIST FAIL: partition q%0d, expected %0d writes and %0d reads", q, WRITES, READS);
        failures++;
      end
      if (en_rises[q] != 1 || idle_misses[q] != 0) begin
        $display("BIST FAIL: partition q%0d, bist_en rose %0d times, %0d changes next to an operation", q,
                 en_rises[q], idle_misses[q]);
        failures++;
      end
    end

    // Check each bank's operations where the fault model counts them
    banks_checked = 0;
    if (bank_model == "fault") begin
      foreach (reads[path]) begin
        banks_checked++;
        if (reads[path] != READS || writes[path] != WRITES) begin
          $display("BIST FAIL: %s took %0d writes and %0d reads, expected %0d and %0d", path, writes[path],
                   reads[path], WRITES, READS);
          failures++;
        end
        if (fault_of[path].len() > 0) begin
          $display("bist: %s has%s", path, fault_of[path]);
        end
      end
      $display("bist: %0d banks each took %0d writes and %0d reads", banks_checked, WRITES, READS);
    end

    // Report the run
    if (tdo_unknown != 0) begin
      $display("BIST FAIL: %0d of %0d TDO samples were X or Z", tdo_unknown, tdo_samples);
      failures++;
    end
    if (tdo_wrong != 0) begin
      $display("BIST FAIL: %0d TDO samples differ from the sequences", tdo_wrong);
      failures++;
    end
    $display("bist: %0d TDO samples, %0d unknown, %0d wrong", tdo_samples, tdo_unknown, tdo_wrong);
    $display("FIGURE bist_gates %s: %0d fail bits read %05h, expected %05h, %0d banks counted, start to done seen %s clk cycles, bist_en high %0d cycles from cycle %0d, %0d polls, %0d failures",
             run_name, BANKS, status[17:0], expected_fail, banks_checked,
             done_cycle < 0 ? "no" : $sformatf("%0d", done_cycle - start_cycle), en_cycles[0], en_first - start_cycle,
             polls, failures);
    if (failures == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("BIST FAIL: no end after 2 ms");
    $finish;
  end

endmodule
