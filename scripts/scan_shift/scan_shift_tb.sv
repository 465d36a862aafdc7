// Scan shift test of the stitched gypsum_qm netlist in shift mode.
// Every chain is shifted for its own length plus a margin from a random pattern, and each bit that comes out
// of scan_out after exactly the chain's length must equal the bit shifted in, inverted once per flop, since
// the kit's scan flops have only an inverted output. The lengths come from the stitching report.
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MARGIN = 64;
  localparam time HALF_PERIOD = 5ns;

  // Ports
  logic        core_clk;
  logic        core_rst_n = 1'b1;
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
  logic        rx_clk0;
  logic        rx_rst0_n = 1'b1;
  logic        rx0_valid = 1'b0;
  logic [31:0] rx0_data = '0;
  wire         tx0_fclk;
  wire         tx0_valid;
  wire  [31:0] tx0_data;
  logic        rx_clk1;
  logic        rx_rst1_n = 1'b1;
  logic        rx1_valid = 1'b0;
  logic [31:0] rx1_data = '0;
  wire         tx1_fclk;
  wire         tx1_valid;
  wire  [31:0] tx1_data;
  logic        rx_clk2;
  logic        rx_rst2_n = 1'b1;
  logic        rx2_valid = 1'b0;
  logic [31:0] rx2_data = '0;
  wire         tx2_fclk;
  wire         tx2_valid;
  wire  [31:0] tx2_data;
  logic        tx_clk;
  logic        tx_rst_n = 1'b1;
  logic        ring_clk;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  gypsum_qm dut (.*);

  // Every clock shifts at 100 MHz, in phase, since no chain crosses a domain
  logic shift_clock = 1'b0;
  assign core_clk = shift_clock;
  assign rx_clk0 = shift_clock;
  assign rx_clk1 = shift_clock;
  assign rx_clk2 = shift_clock;
  assign tx_clk = shift_clock;
  assign ring_clk = shift_clock;

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit shifted_in [CHAINS][$];
  int report;
  string report_file;

  initial begin
    int cycles;
    int failed;

    if (!$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "scan_shift: no +report=FILE");
    end
    report = $fopen(report_file, "w");
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fwrite(report, "scan_shift: FAIL: no length for chain %0d\n", chain);
        $fclose(report);
        $fatal(1, "scan_shift: no +chain%0d_length=N", chain);
      end
      cycles = (length[chain] + MARGIN > cycles) ? length[chain] + MARGIN : cycles;
      first_mismatch[chain] = -1;
    end

    // Shift
    // Inputs change while the clock is low, and scan_out is read just before they change again.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        shifted_in[chain].push_back(value);
        scan_in[chain] = value;
      end
      #HALF_PERIOD shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = shifted_in[chain][edge_count - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count;
            end
          end
        end
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || !checked[chain]) begin
        failed++;
      end
    end
    $fwrite(report, "scan_shift: %s\n", failed ? "FAIL" : "PASS");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        $fwrite(report, "chain %0d: %0d flops, %0d of %0d bits wrong, first after shift %0d\n",
          chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $fwrite(report, "chain %0d: %0d flops, %0d bits returned\n", chain, length[chain], checked[chain]);
      end
    end
    $fclose(report);
    if (failed) begin
      $error("scan_shift: %0d of %0d chains did not return their pattern", failed, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains returned their pattern", CHAINS);
    end
    $finish;
  end

endmodule
