// Four-state reset testbench

`timescale 1ns/1ps

module rosario_xreset_tb;

  // The core period is the part's: 8 ns for the 125 MHz part, 7.5 ns for the 133 MHz grade, given as CLK_PERIOD_NS
`ifndef CLK_PERIOD_NS
  `define CLK_PERIOD_NS 8.0
`endif
  localparam realtime CLK_PERIOD = `CLK_PERIOD_NS * 1ns;
  localparam realtime APB_PERIOD = 20ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 100;
  localparam int CONTROLS = 6;

  // Tester pins, idle from the start
  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        tap_trst_n = 1'b1;
  wire         pix_ready;
  wire         res_valid;
  wire         res_last;
  wire  [31:0] res_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;
  wire         tap_tdo;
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
    .res_ready  (1'b1),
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
    .tap_tms    (1'b1),
    .tap_tdi    (1'b0),
    .tap_tdo    (tap_tdo),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Run the three clocks out of phase
  initial begin
    #1.3ns;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #4.1ns;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    #7.7ns;
    forever #(TCK_PERIOD / 2) tap_tck = ~tap_tck;
  end

  // Control outputs and their values in and after reset
  // A value of x means that the port must only be known.
  wire [CONTROLS-1:0] control = {pix_ready, res_valid, apb_ready, apb_slverr, apb_irq, tap_tdo};
  localparam logic [CONTROLS-1:0] AFTER_RESET = 6'b00xx00;
  string names [CONTROLS] = '{"tap_tdo", "apb_irq", "apb_slverr", "apb_ready", "res_valid", "pix_ready"};

  int unknown_samples [CONTROLS];
  int wrong_samples [CONTROLS];
  int data_unknown;
  int samples;
  bit checking;

  // Sample every nanosecond once every reset has been asserted
  // Data buses count only while their valid is high.
  initial begin
    samples = 0;
    data_unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
      wrong_samples[i] = 0;
    end
    forever begin
      #1ns;
      if (checking) begin
        samples++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(control[i])) begin
            if (unknown_samples[i] == 0) begin
              $display("xreset: %s is %b at %0t", names[i], control[i], $realtime);
            end
            unknown_samples[i]++;
          end else if (AFTER_RESET[i] !== 1'bx && control[i] !== AFTER_RESET[i]) begin
            if (wrong_samples[i] == 0) begin
              $display("xreset: %s is %b at %0t, expected %b", names[i], control[i], $realtime, AFTER_RESET[i]);
            end
            wrong_samples[i]++;
          end
        end
        if (res_valid === 1'b1 && $isunknown({res_last, res_data})) begin
          data_unknown++;
        end
        if (apb_ready === 1'b1 && $isunknown(apb_rdata)) begin
          data_unknown++;
        end
      end
    end
  end

  // Assert each reset for its minimum length
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xreset: rst_n released at %0t", $realtime);
  endtask

  task automatic apb_reset();
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("xreset: apb_rst_n released at %0t", $realtime);
  endtask

  task automatic tap_reset();
    tap_trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    $display("xreset: tap_trst_n released at %0t", $realtime);
  endtask

  int unknown_ports;
  int wrong_ports;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    checking = 0;

    // Let the clocks run from X with no reset
    #(2 * TCK_PERIOD + 3.3ns);
    $display("xreset: outputs before reset: pix_ready %b res_valid %b apb_ready %b apb_slverr %b apb_irq %b tap_tdo %b",
             pix_ready, res_valid, apb_ready, apb_slverr, apb_irq, tap_tdo);

    // Assert all three resets together, each for its minimum length
    $display("xreset: resets asserted at %0t", $realtime);
    fork
      core_reset();
      apb_reset();
      tap_reset();
      begin
        #1ns;
        checking = 1;
      end
    join

    // Keep checking while the release synchronizers and the engine settle
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 0;

    // Report
    unknown_ports = 0;
    wrong_ports = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("xreset: %s now %b, unknown in %0d of %0d samples, wrong in %0d", names[i], control[i],
               unknown_samples[i], samples, wrong_samples[i]);
      unknown_ports += unknown_samples[i] != 0;
      wrong_ports += wrong_samples[i] != 0;
    end
    $display("xreset: data buses unknown while valid in %0d samples", data_unknown);
    $display("xreset: data buses now: res_data %s, res_last %b, apb_rdata %s, scan_out %s",
             $isunknown(res_data) ? "unknown" : "known", res_last, $isunknown(apb_rdata) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");
    $display("FIGURE xreset_unknown_outputs %0d of %0d control outputs, %0d with a wrong reset value", unknown_ports,
             CONTROLS, wrong_ports);
    if (unknown_ports == 0 && wrong_ports == 0 && data_unknown == 0 && samples > 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
    end
    $finish;
  end

endmodule
