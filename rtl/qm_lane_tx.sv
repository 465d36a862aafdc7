// Transmit lane: the two beats of each message from one row of launch flops
module qm_lane_tx (
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        fifo_valid,
  input  logic [61:0] fifo_data,
  output logic        fifo_pop,
  output logic        tx_valid,
  output logic [31:0] tx_data
);

  logic second_beat;
  logic tx_reset;

  // The reset is asserted at a clock edge, so a lane in reset never launches a half-cleared beat.
  always_ff @(posedge tx_clk) begin
    tx_reset <= tx_rst;
  end

  // A message leaves the FIFO with its second beat. Should the FIFO stop between the beats,
  // the first beat goes out alone and the partner drops it at the next first beat.
  assign fifo_pop = second_beat && fifo_valid;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      second_beat <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      second_beat <= fifo_valid && !second_beat;
      tx_valid <= fifo_valid;
    end
  end

  // Launch row, data low while valid is low
  always_ff @(posedge tx_clk) begin
    if (tx_reset || !fifo_valid) begin
      tx_data <= '0;
    end else if (second_beat) begin
      tx_data <= {1'b0, fifo_data[30:0]};
    end else begin
      tx_data <= {1'b1, fifo_data[61:31]};
    end
  end

endmodule
