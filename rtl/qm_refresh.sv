// Refresh walk: reads the local depths of queues 0 to 1,023 in pairs and offers each pair to the
// links until every link that is up has sent it. The two reads of a pair go to the ledger back to
// back, and up to two pairs are read ahead of the one on offer. A slot is only 12.8 core cycles at
// 800 MHz, so the next pair must already be waiting when the last link takes the current one.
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
  output logic [2:0]      pair_stale,
  input  logic [2:0]      pair_taken
);

  logic [8:0]           read_pair;
  logic                 second;
  logic                 read_taken;
  logic [1:0]           ahead;
  logic [1:0]           ahead_next;
  logic [1:0]           filled;
  logic [15:0]          ahead_depth0 [2];
  logic [15:0]          ahead_depth1 [2];
  logic [2:0][7:0]      ahead_count [2];
  logic [2:0]           ahead_stale [2];
  logic [8:0]           next_pair;
  logic [8:0]           pair;
  logic [2:0]           sent;
  logic                 pair_sent;
  logic                 advance;

  assign ref_queue = {read_pair, second};
  assign pair_queue0 = {pair, 1'b0};
  assign pair_queue1 = {pair, 1'b1};

  // A link that goes down no longer holds the walk, but a pair waits while every link is down.
  assign pair_sent = pair_valid && link_up != 3'd0 && (sent | pair_taken | ~link_up) == 3'b111;
  // A new pair goes on offer a cycle after the last one left, so that each link sees the pair change.
  assign advance = filled[next_pair[0]] && !pair_valid;

  // Reads
  // A pair read ahead waits in the entry named by its lowest bit. At most two pairs are started and
  // not yet on offer, so a pair never lands in an entry that is still waiting.
  assign read_taken = ref_valid && ref_ready;
  assign ahead_next = ahead + 2'(read_taken && !second) - 2'(advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= '0;
      second <= 1'b0;
      ahead <= '0;
      ref_valid <= 1'b0;
    end else begin
      if (read_taken) begin
        second <= !second;
        if (second) begin
          read_pair <= read_pair + 9'd1;
        end
      end
      ahead <= ahead_next;
      ref_valid <= (read_taken ? !second : second) || ahead_next != 2'd2;
    end
  end

  // Answers, in the order of the reads
  // The counts are taken at the pair's second answer, which also covers the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (refd_valid && refd_queue[0] && refd_queue[1] == 1'(entry)) begin
          filled[entry] <= 1'b1;
        end else if (advance && next_pair[0] == 1'(entry)) begin
          filled[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (refd_valid && refd_queue[1] == 1'(entry)) begin
        if (refd_queue[0]) begin
          ahead_depth1[entry] <= refd_depth;
          ahead_count[entry] <= admitted_count;
        end else begin
          ahead_depth0[entry] <= refd_depth;
        end
      end
    end
  end

  // A link that is down while a pair waits here may have its unsent tokens purged, which
  // lowers its admitted count below the pair's. The mark tells that link not to wait for it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (refd_valid && refd_queue[0] && refd_queue[1] == 1'(entry)) begin
        ahead_stale[entry] <= ~link_up;
      end else begin
        ahead_stale[entry] <= ahead_stale[entry] | ~link_up;
      end
    end
  end

  // The pair on offer
  always_ff @(posedge clk) begin
    if (rst) begin
      next_pair <= '0;
      pair_valid <= 1'b0;
      sent <= '0;
    end else if (advance) begin
      next_pair <= next_pair + 9'd1;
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
      pair_depth0 <= ahead_depth0[next_pair[0]];
      pair_depth1 <= ahead_depth1[next_pair[0]];
      pair_count <= ahead_count[next_pair[0]];
      pair_stale <= ahead_stale[next_pair[0]] | ~link_up;
    end
  end

endmodule
