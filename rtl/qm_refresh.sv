// Refresh walk: reads the local depths of queues 0 to 1,023 in pairs and offers each pair to the
// links until every link that is up has sent it. The next pair is read while the current one is
// offered, so a link finds a new pair ready at its next refresh slot.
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

  logic [8:0]       read_pair;
  logic             second;
  logic             waiting;
  logic             next_valid;
  logic [8:0]       next_pair;
  logic [15:0]      next_depth0;
  logic [15:0]      next_depth1;
  logic [2:0][7:0]  next_count;
  logic [8:0]       pair;
  logic [2:0]       sent;
  logic             pair_sent;
  logic             advance;

  assign ref_queue = {read_pair, second};
  assign pair_queue0 = {pair, 1'b0};
  assign pair_queue1 = {pair, 1'b1};

  // A link that goes down no longer holds the walk, but a pair waits while every link is down.
  assign pair_sent = pair_valid && link_up != 3'd0 && (sent | pair_taken | ~link_up) == 3'b111;
  // A new pair goes on offer a cycle after the last one left, so that each link sees the pair change.
  assign advance = next_valid && !pair_valid;

  // Reads into the next pair
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= '0;
      second <= 1'b0;
      ref_valid <= 1'b0;
      waiting <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (ref_valid && ref_ready) begin
        ref_valid <= 1'b0;
        waiting <= 1'b1;
      end else if (!ref_valid && !waiting && !next_valid) begin
        ref_valid <= 1'b1;
      end

      if (refd_valid && waiting) begin
        waiting <= 1'b0;
        second <= !second;
        if (second) begin
          read_pair <= read_pair + 9'd1;
        end
      end

      if (refd_valid && waiting && second) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  // The counts are taken at the pair's second read, which also covers the first.
  always_ff @(posedge clk) begin
    if (refd_valid && waiting) begin
      if (refd_queue[0]) begin
        next_depth1 <= refd_depth;
        next_count <= admitted_count;
        next_pair <= read_pair;
      end else begin
        next_depth0 <= refd_depth;
      end
    end
  end

  // The pair on offer
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      sent <= '0;
    end else if (advance) begin
      pair_valid <= 1'b1;
      sent <= '0;
    end else if (pair_sent) begin
      pair_valid <= 1'b0;
      sent <= '0;
    end else if (pair_valid) begin
      sent <= sent | pair_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair <= next_pair;
      pair_depth0 <= next_depth0;
      pair_depth1 <= next_depth1;
      pair_count <= next_count;
    end
  end

endmodule
