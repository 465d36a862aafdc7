// Refresh walk: reads the local depths of queues 0 to 1,023 in pairs and offers each pair to the
// links until every link that is up has sent it
module qm_refresh (
  input  logic            clk,
  input  logic            rst,
  output logic            ref_valid,
  output logic [9:0]      ref_queue,
  input  logic            ref_ready,
  input  logic            refd_valid,
  input  logic [9:0]      refd_queue,
  input  logic [15:0]     refd_depth,
  input  logic [2:0][7:0] admitted_count,
  input  logic [2:0]      link_up,
  output logic            pair_valid,
  output logic [9:0]      pair_queue0,
  output logic [15:0]     pair_depth0,
  output logic [9:0]      pair_queue1,
  output logic [15:0]     pair_depth1,
  output logic [2:0][7:0] pair_count,
  input  logic [2:0]      pair_taken
);

  logic [8:0] pair;
  logic       second;
  logic       waiting;
  logic [2:0] sent;
  logic       pair_sent;

  assign ref_queue = {pair, second};
  assign pair_queue0 = {pair, 1'b0};
  assign pair_queue1 = {pair, 1'b1};

  // A link that goes down no longer holds the walk, but a pair waits while every link is down.
  assign pair_sent = pair_valid && link_up != 3'd0 && (sent | pair_taken | ~link_up) == 3'b111;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      second <= 1'b0;
      ref_valid <= 1'b0;
      waiting <= 1'b0;
      pair_valid <= 1'b0;
      sent <= '0;
    end else begin
      if (ref_valid && ref_ready) begin
        ref_valid <= 1'b0;
        waiting <= 1'b1;
      end else if (!ref_valid && !waiting && !pair_valid) begin
        ref_valid <= 1'b1;
      end

      if (refd_valid && waiting) begin
        waiting <= 1'b0;
        second <= !second;
        pair_valid <= second;
      end

      if (pair_sent) begin
        pair_valid <= 1'b0;
        sent <= '0;
        pair <= pair + 9'd1;
      end else if (pair_valid) begin
        sent <= sent | pair_taken;
      end
    end
  end

  // The counts are taken at the pair's second read, which also covers the first.
  always_ff @(posedge clk) begin
    if (refd_valid && waiting && second) begin
      pair_count <= admitted_count;
    end
  end

  always_ff @(posedge clk) begin
    if (refd_valid && waiting) begin
      if (refd_queue[0]) begin
        pair_depth1 <= refd_depth;
      end else begin
        pair_depth0 <= refd_depth;
      end
    end
  end

endmodule
