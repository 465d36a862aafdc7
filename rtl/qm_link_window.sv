// Coalescing window of one link. Entries are kept oldest first. A change for a queue that is
// already in the window rewrites that entry's depth and admitted-token count, any other change
// takes the next free entry or is dropped when the window is full. Up to two reports leave
// from the head in a cycle. An entry becomes ready once the link's sent-token count has reached
// its admitted count, and stays ready until it is rewritten.
module qm_link_window #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        chg_valid,
  input  logic [9:0]  chg_queue,
  input  logic [15:0] chg_depth,
  input  logic [7:0]  chg_count,
  input  logic [7:0]  sent_count,
  output logic        drop,

  output logic [1:0]       head_ready,
  output logic [1:0][9:0]  head_queue,
  output logic [1:0][15:0] head_depth,
  input  logic [1:0]       head_take
);

  localparam int INDEX_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_ready;
  logic [ENTRIES-1:0][9:0]  entry_queue;
  logic [ENTRIES-1:0][15:0] entry_depth;
  logic [ENTRIES-1:0][7:0]  entry_count;
  logic [INDEX_BITS-1:0]    used;

  logic [ENTRIES-1:0]       reached;
  logic [1:0]               removed;
  logic [INDEX_BITS-1:0]    kept;
  logic [ENTRIES-1:0]       match;
  logic                     merge;
  logic                     append;

  // Head
  assign head_ready[0] = entry_valid[0] && entry_ready[0];
  assign head_ready[1] = entry_valid[1] && entry_ready[1];
  assign head_queue[0] = entry_queue[0];
  assign head_queue[1] = entry_queue[1];
  assign head_depth[0] = entry_depth[0];
  assign head_depth[1] = entry_depth[1];

  // The second report leaves only with the first
  assign removed = head_take[1] ? 2'd2 : head_take[0] ? 2'd1 : 2'd0;
  assign kept = used - INDEX_BITS'(removed);

  // Counts differ by far less than half the range, so the sign of the difference decides. An
  // entry is judged from its registered count, a cycle after it was written.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      reached[index] = entry_ready[index] || !count_ahead(entry_count[index], sent_count);
    end
  end

  // Match among the entries that stay
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = entry_valid[index] && entry_queue[index] == chg_queue && index >= int'(removed);
    end
  end

  assign merge = chg_valid && match != '0;
  assign append = chg_valid && !merge && kept != INDEX_BITS'(ENTRIES);
  assign drop = chg_valid && !merge && kept == INDEX_BITS'(ENTRIES);

  // Shift, merge and append
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
      used <= '0;
    end else begin
      used <= kept + INDEX_BITS'(append);
      for (int index = 0; index < ENTRIES; index++) begin
        if (index + int'(removed) < ENTRIES) begin
          entry_valid[index] <= entry_valid[index + int'(removed)];
        end else begin
          entry_valid[index] <= 1'b0;
        end
        if (append && INDEX_BITS'(index) == kept) begin
          entry_valid[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic [9:0]  queue;
      logic [15:0] depth;
      logic [7:0]  count;
      logic        ready;
      logic        rewrite;

      if (index + int'(removed) < ENTRIES) begin
        queue = entry_queue[index + int'(removed)];
        depth = entry_depth[index + int'(removed)];
        count = entry_count[index + int'(removed)];
        ready = reached[index + int'(removed)];
        rewrite = chg_valid && match[index + int'(removed)];
      end else begin
        queue = entry_queue[index];
        depth = entry_depth[index];
        count = entry_count[index];
        ready = reached[index];
        rewrite = 1'b0;
      end

      if (append && INDEX_BITS'(index) == kept) begin
        rewrite = 1'b1;
        queue = chg_queue;
      end

      if (rewrite) begin
        depth = chg_depth;
        count = chg_count;
        ready = 1'b0;
      end

      entry_queue[index] <= queue;
      entry_depth[index] <= depth;
      entry_count[index] <= count;
      entry_ready[index] <= ready;
    end
  end

  function automatic logic count_ahead(input logic [7:0] count, input logic [7:0] sent);
    logic [7:0] difference;
    difference = count - sent;
    count_ahead = difference != 8'd0 && !difference[7];
  endfunction

endmodule
