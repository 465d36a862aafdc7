// Unit testbench of the ring node: a die id caught half-changed by its ring_clk synchronizer
`timescale 1ns / 1ps
module qm_ring_die_id_tb;

  logic             ring_clk = 0;
  logic             ring_rst = 1;
  logic             clk = 0;
  logic             rst = 1;
  logic             ring_in_frame = 0;
  logic [7:0]       ring_in_data = '0;
  logic             ring_out_frame;
  logic [7:0]       ring_out_data;
  logic [1:0]       die_id;
  logic [2:0]       link_enable;
  logic [7:0][15:0] thresh;
  logic [7:0][15:0] thresh_de;
  logic             inject_arm;
  logic             inject_double;
  logic [5:0]       inject_bit;
  logic [1:0]       inject_slice;
  logic             qry_valid;
  logic [9:0]       qry_queue;

  qm_ring dut (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_frame      (ring_in_frame),
    .ring_in_data       (ring_in_data),
    .ring_out_frame     (ring_out_frame),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst                (rst),
    .die_id             (die_id),
    .link_enable        (link_enable),
    .thresh             (thresh),
    .thresh_de          (thresh_de),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_slice       (inject_slice),
    .inject_done        (1'b0),
    .qry_valid          (qry_valid),
    .qry_queue          (qry_queue),
    .qry_done           (1'b0),
    .qry_entry          (64'd0),
    .link_up            (3'd0),
    .sweep_done         (1'b1),
    .ecc_corrected      (1'b0),
    .ecc_uncorrected    (1'b0),
    .ecc_find           (1'b0),
    .ecc_find_refill    (1'b0),
    .ecc_find_pointer   (13'd0),
    .seq_error          (1'b0),
    .admit_bytes_valid  (1'b0),
    .refuse_bytes_valid (1'b0),
    .bytes              (16'd0),
    .proto_error        (3'd0),
    .window_drop        (3'd0),
    .chg_lost           (1'b0)
  );

  // Clocks
  initial forever #5.0 ring_clk = ~ring_clk;

  initial begin
    #0.3;
    forever #0.625 clk = ~clk;
  end

  // Verdict
  int fail_count = 0;
  int check_count = 0;

  function automatic void check(bit condition, string text);
    check_count++;
    if (!condition) begin
      fail_count++;
      $error("BENCH FAIL %s", text);
    end
  endfunction

  // Frames leaving the node
  logic [7:0] got [7];
  int         got_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      got[0] = ring_out_data;
      got_count = 1;
    end else if (got_count > 0 && got_count < 7) begin
      got[got_count] = ring_out_data;
      got_count++;
    end
  end

  // Ring edges counted from the one that takes byte 0 of the frame being sent
  int frame_edge = -1;

  always @(posedge ring_clk) begin
    if (frame_edge >= 0)
      frame_edge++;
  end

  // One frame through the node; done reports the done bit that came back
  task automatic frame(input bit read, input int target, input logic [15:0] address, input logic [31:0] data,
                       output bit done, output logic [31:0] value);
    logic [7:0] sent [7];
    sent[0] = {read, target[1:0], 1'b0, 4'b0000};
    sent[1] = address[15:8];
    sent[2] = address[7:0];
    sent[3] = data[31:24];
    sent[4] = data[23:16];
    sent[5] = data[15:8];
    sent[6] = data[7:0];
    got_count = 0;
    @(negedge ring_clk);
    frame_edge = 0;
    for (int i = 0; i < 7; i++) begin
      ring_in_frame <= (i == 0);
      ring_in_data <= sent[i];
      @(negedge ring_clk);
    end
    ring_in_frame <= 0;
    ring_in_data <= '0;
    for (int waited = 0; waited < 60 && got_count < 7; waited++)
      @(negedge ring_clk);
    frame_edge = -1;
    check(got_count == 7, $sformatf("the frame to 0x%04h for die %0d did not come back", address, target));
    check(got[0][7:5] == sent[0][7:5] && got[1] == sent[1] && got[2] == sent[2],
          $sformatf("frame %02h %02h %02h came back as %02h %02h %02h", sent[0], sent[1], sent[2], got[0], got[1], got[2]));
    done = got[0][4];
    value = {got[3], got[4], got[5], got[6]};
  endtask

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_THRESH = 16'h0010;
  localparam logic [31:0] THRESH_RESET = 32'h1000_2000;

  bit          done;
  logic [31:0] value;

  initial begin
    // Both resets, then the node is die 0
    repeat (3) @(negedge ring_clk);
    ring_rst = 0;
    @(negedge clk);
    rst = 0;
    repeat (4) @(negedge ring_clk);

    // Die 3, taken by a frame for die 0 and settled in the ring domain
    frame(0, 0, ADDR_CTRL, 32'h0000_001F, done, value);
    check(done && die_id == 2'd3, $sformatf("CTRL write for die 0 came back done %0d, die_id %0d, expected done 1 and 3",
                                              done, die_id));
    repeat (20) @(negedge ring_clk);
    frame(1, 3, ADDR_CTRL, '0, done, value);
    check(done && value == 32'h0000_001F, $sformatf("CTRL read for die 3 came back done %0d with 0x%08h, expected done 1 and 0x0000001F",
                                                     done, value));
    repeat (20) @(negedge ring_clk);

    // A short core reset takes die_id from 3 back to 0 just before ring edge 6 of a frame for die 2.
    // The synchronizer's first stage is caught mid-change at edge 6, so for the cycle after edge 7 its
    // output shows 2 (bit 1 of the old id, bit 0 of the new), while the frame is in its decide cycle.
    $display("TEST ring_die_id_mixed: die_id 3 -> 0 by a core reset, synchronizer output forced to 2 for one ring_clk cycle while a frame for die 2 is decided");
    fork
      frame(0, 2, ADDR_THRESH + 16'd2, 32'h0123_0456, done, value);
      begin
        wait (frame_edge == 5);
        #2.0;
        @(negedge clk);
        rst = 1;
        repeat (4) @(negedge clk);
        rst = 0;
      end
      begin
        wait (frame_edge == 7);
        #0.5;
        check(dut.ring_die_id == 2'd0, $sformatf("synchronizer output %0d after ring edge 7, expected the new id 0", dut.ring_die_id));
        force dut.ring_die_id = 2'b10;
        @(posedge ring_clk);
        #0.5;
        release dut.ring_die_id;
      end
    join
    check(die_id == 2'd0, $sformatf("die_id %0d after the core reset, expected 0", die_id));
    check(!done, $sformatf("TEST ring_die_id_mixed: the node took a frame for die 2 while the core held die id 3, then 0 (frame done %0d, expected 0)",
                           done));
    check(value == 32'h0123_0456, $sformatf("TEST ring_die_id_mixed: the frame for die 2 left with data 0x%08h, expected 0x01230456 unchanged",
                                            value));
    check({thresh_de[2], thresh[2]} == THRESH_RESET,
          $sformatf("TEST ring_die_id_mixed: THRESH 2 holds 0x%08h after a frame for die 2, expected 0x%08h", {thresh_de[2], thresh[2]},
                    THRESH_RESET));

    // Once settled the node is die 0 again
    repeat (20) @(negedge ring_clk);
    frame(1, 0, ADDR_CTRL, '0, done, value);
    check(done && value == 32'h0000_001C, $sformatf("CTRL read for die 0 came back done %0d with 0x%08h, expected done 1 and 0x0000001C",
                                                     done, value));
    frame(1, 3, ADDR_CTRL, '0, done, value);
    check(!done, "a frame for die 3 was taken after die_id went back to 0");

    if (fail_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks of %0d", fail_count, check_count);
    $finish;
  end

  initial begin
    #20000;
    $error("BENCH FAIL watchdog: the unit bench did not finish in 20 us");
    $finish;
  end

endmodule
