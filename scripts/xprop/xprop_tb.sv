// Four-state reset test of gypsum_qm: every clock runs at its own period, every reset is held and released
// with the inputs idle, and from a few cycles after the release no control output may be unknown.
// enq_resp_admit only counts while enq_resp_valid is high.
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_TIME = 200ns;
  localparam realtime SETTLE_TIME = 50ns;
  localparam realtime RUN_TIME = 3000ns;
  localparam realtime SAMPLE_STEP = 100ps;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [47:0] enq_desc = '0;
  wire         enq_ready;
  wire         enq_resp_valid;
  wire         enq_resp_admit;
  wire  [12:0] enq_resp_ptr;
  logic        deq_valid = 1'b0;
  logic [9:0]  deq_queue = '0;
  wire         deq_ready;
  wire         deq_resp_valid;
  wire  [28:0] deq_resp_data;
  logic        deq_free_valid = 1'b0;
  logic [12:0] deq_free_ptr = '0;
  wire         deq_free_ready;
  logic        rx_clk0 = 1'b0;
  logic        rx_rst0_n = 1'b0;
  logic        rx0_valid = 1'b0;
  logic [31:0] rx0_data = '0;
  wire         tx0_fclk;
  wire         tx0_valid;
  wire  [31:0] tx0_data;
  logic        rx_clk1 = 1'b0;
  logic        rx_rst1_n = 1'b0;
  logic        rx1_valid = 1'b0;
  logic [31:0] rx1_data = '0;
  wire         tx1_fclk;
  wire         tx1_valid;
  wire  [31:0] tx1_data;
  logic        rx_clk2 = 1'b0;
  logic        rx_rst2_n = 1'b0;
  logic        rx2_valid = 1'b0;
  logic [31:0] rx2_data = '0;
  wire         tx2_fclk;
  wire         tx2_valid;
  wire  [31:0] tx2_data;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  gypsum_qm dut (.*);

  // Clocks, each at its functional period; the lane clocks start apart since they come from other dies
  initial begin
    #0.1ns forever #0.625ns core_clk = ~core_clk;
  end
  initial begin
    #0.2ns forever #0.5ns rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.35ns forever #0.5ns rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0.45ns forever #0.5ns rx_clk2 = ~rx_clk2;
  end
  initial begin
    #0.3ns forever #0.5ns tx_clk = ~tx_clk;
  end
  initial begin
    #1ns forever #5ns ring_clk = ~ring_clk;
  end

  // Control outputs
  localparam int CONTROLS = 12;
  string names [CONTROLS] = '{"enq_ready", "enq_resp_valid", "enq_resp_admit", "deq_ready", "deq_free_ready",
    "deq_resp_valid", "tx0_valid", "tx1_valid", "tx2_valid", "tx0_fclk", "tx1_fclk", "tx2_fclk"};
  logic [CONTROLS-1:0] controls;
  assign controls = {tx2_fclk, tx1_fclk, tx0_fclk, tx2_valid, tx1_valid, tx0_valid, deq_resp_valid,
    deq_free_ready, deq_ready, enq_resp_valid === 1'b1 ? enq_resp_admit : 1'b0, enq_resp_valid, enq_ready};
  logic ring_control;
  assign ring_control = ring_out_frame;

  realtime first_unknown [CONTROLS + 1];
  int unknown_samples [CONTROLS + 1];
  int report;
  string report_file;

  initial begin
    int failed;

    if (!$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "xprop: no +report=FILE");
    end
    report = $fopen(report_file, "w");
    $timeformat(-9, 1, " ns", 10);

    // Reset
    #RESET_TIME;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst0_n = 1'b1;
    rx_rst1_n = 1'b1;
    rx_rst2_n = 1'b1;
    ring_rst_n = 1'b1;
    #SETTLE_TIME;

    // Idle run, sampled between all clock edges
    while ($realtime < RESET_TIME + SETTLE_TIME + RUN_TIME) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (!unknown_samples[index]) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
      if ($isunknown(ring_control)) begin
        if (!unknown_samples[CONTROLS]) begin
          first_unknown[CONTROLS] = $realtime;
        end
        unknown_samples[CONTROLS]++;
      end
      #SAMPLE_STEP;
    end

    // Report
    failed = 0;
    for (int index = 0; index <= CONTROLS; index++) begin
      failed += unknown_samples[index] != 0;
    end
    $fwrite(report, "xprop: %s\n", failed ? "FAIL" : "PASS");
    $fwrite(report, "reset released at %0t, outputs sampled every %0t from %0t to %0t\n", RESET_TIME, SAMPLE_STEP,
      RESET_TIME + SETTLE_TIME, RESET_TIME + SETTLE_TIME + RUN_TIME);
    for (int index = 0; index <= CONTROLS; index++) begin
      string name;
      name = index < CONTROLS ? names[index] : "ring_out_frame";
      if (unknown_samples[index]) begin
        $fwrite(report, "%s: unknown in %0d samples, first at %0t\n", name, unknown_samples[index], first_unknown[index]);
      end else begin
        $fwrite(report, "%s: known\n", name);
      end
    end
    $fclose(report);
    if (failed) begin
      $error("xprop: %0d control outputs were unknown after reset", failed);
    end else begin
      $display("xprop: every control output was known after reset");
    end
    $finish;
  end

endmodule
