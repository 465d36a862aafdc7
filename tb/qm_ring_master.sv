// Register ring master, one frame in the ring at a time
`timescale 1ns / 1ps
module qm_ring_master (
  input  logic       ring_clk,
  output logic       ring_in_frame,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_frame,
  input  logic [7:0] ring_out_data
);

  import qm_tb_pkg::*;

  logic [7:0] sent [7];
  logic [7:0] got [7];
  int got_count = 0;
  bit expecting = 0;
  bit frame_back = 0;
  int grace_until = 0;
  int frames = 0;
  int lost = 0;

  initial begin
    ring_in_frame = 0;
    ring_in_data = '0;
  end

  // Frames leaving the node
  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (got_count > 0 && got_count < 7 && now > grace_until)
        fail($sformatf("ring: a frame came out cut after %0d bytes", got_count));
      got[0] = ring_out_data;
      got_count = 1;
    end else if (got_count > 0 && got_count < 7) begin
      if (ring_out_frame !== 1'b0 && now > grace_until)
        fail("ring: ring_out_frame is unknown inside a frame");
      got[got_count] = ring_out_data;
      got_count++;
      if (got_count == 7) begin
        if (expecting)
          frame_back = 1;
        else if (now > grace_until)
          fail("ring: a frame came out while none was in the ring");
      end
    end
  end

  // One access, with status 0 when done, 1 when back not done, 2 when lost
  task automatic access(input bit read, input int target, input bit done_in, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] value, output int status);
    sent[0] = {read, target[1:0], done_in, 4'b0000};
    sent[1] = address[15:8];
    sent[2] = address[7:0];
    sent[3] = data[31:24];
    sent[4] = data[23:16];
    sent[5] = data[15:8];
    sent[6] = data[7:0];
    frame_back = 0;
    expecting = 1;
    got_count = 0;
    frames++;
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_frame <= (i == 0);
      ring_in_data <= sent[i];
      @(negedge ring_clk);
    end
    ring_in_frame <= 0;
    ring_in_data <= '0;
    for (int wait_cycles = 0; wait_cycles < 120 && !frame_back; wait_cycles++)
      @(negedge ring_clk);
    expecting = 0;
    value = '0;
    if (!frame_back) begin
      status = 2;
      lost++;
      return;
    end
    if (!passed(got[0][7:5] == sent[0][7:5] && got[0][3:0] == 0 && got[1] == sent[1] && got[2] == sent[2]))
      fail($sformatf("ring: frame %02h %02h %02h came back as %02h %02h %02h", sent[0], sent[1], sent[2], got[0], got[1],
                    got[2]));
    value = {got[3], got[4], got[5], got[6]};
    if (got[0][4] && !done_in) begin
      status = 0;
      if (!read)
        if (!passed(value == data))
          fail($sformatf("ring: write frame to 0x%04h came back with data 0x%08h, sent 0x%08h", address,
                                       value, data));
    end else begin
      status = 1;
      if (!passed(value == data))
        fail($sformatf("ring: frame to 0x%04h that was not carried out came back with data 0x%08h, sent 0x%08h",
                                     address, value, data));
    end
  endtask

endmodule
