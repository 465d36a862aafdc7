// The free pool of a slice is a shift register of up to 16 rows, oldest first, so the two
// rows an append takes next come straight from flops. When the pool runs short, rows never
// used since reset come from the fresh-row counter. The fill level is also kept one-hot,
// because the admission decision arrives late and may only steer multiplexers here.
module qm_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        take,
  input  logic        take_two,
  input  logic        spill,

  input  logic        push_first_valid,
  input  logic [10:0] push_first_row,
  input  logic        push_second_valid,
  input  logic [10:0] push_second_row,

  output logic [10:0] first_row,
  output logic [10:0] second_row,
  output logic        has_one,
  output logic        has_two,
  output logic [10:0] oldest_row,
  output logic [4:0]  count,
  output logic        has_four
);

  localparam int DEPTH = qm_pkg::POOL_DEPTH;

  logic [DEPTH-1:0][10:0] entry;
  logic [DEPTH:0]         fill;
  logic [11:0] fresh_row;
  logic [11:0] fresh_plus_one, fresh_plus_two;
  logic        fresh_left_one, fresh_left_two, fresh_left_three;

  // Rows handed out next
  assign fresh_plus_one = fresh_row + 12'd1;
  assign fresh_plus_two = fresh_row + 12'd2;
  assign fresh_left_one = fresh_row <= 12'd2047;
  assign fresh_left_two = fresh_row <= 12'd2046;
  assign fresh_left_three = fresh_row <= 12'd2045;

  assign first_row = fill[0] ? fresh_row[10:0] : entry[0];
  assign second_row = fill[0] ? fresh_plus_one[10:0] : (fill[1] ? fresh_row[10:0] : entry[1]);
  assign oldest_row = entry[0];

  // Pops from the pool, the rest from the counter
  logic pop_one, pop_two;
  logic fresh_one, fresh_two;

  assign pop_two = take && take_two && !fill[0] && !fill[1];
  assign pop_one = (take && !take_two && !fill[0]) || (take && take_two && fill[1]) || (!take && spill);
  assign fresh_two = take && take_two && fill[0];
  assign fresh_one = take && ((!take_two && fill[0]) || (take_two && fill[1]));

  // Shift and push
  logic [DEPTH:0] first_place, second_place;
  logic [DEPTH-1:0][10:0] entry_next;

  assign first_place = pop_two ? (fill >> 2) : (pop_one ? (fill >> 1) : fill);
  assign second_place = first_place << 1;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push_first_valid && first_place[index]) begin
        entry_next[index] = push_first_row;
      end else if (push_second_valid && second_place[index]) begin
        entry_next[index] = push_second_row;
      end else if (pop_two && index + 2 < DEPTH) begin
        entry_next[index] = entry[index + 2];
      end else if (pop_one && index + 1 < DEPTH) begin
        entry_next[index] = entry[index + 1];
      end else begin
        entry_next[index] = entry[index];
      end
    end
  end

  // The rows change only on a push or a pop, so their flops run on a gated clock.
  logic pool_clk;

  qm_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (pop_one || pop_two || push_first_valid),
    .test_en (test_mode),
    .gclk    (pool_clk)
  );

  always_ff @(posedge pool_clk) begin
    entry <= entry_next;
  end

  // Fill level, counter and the flags the admission reads
  logic [DEPTH:0] fill_next;
  logic [2:0]     pushes;
  logic [11:0]    fresh_row_next;
  logic           fresh_left_one_next, fresh_left_two_next;

  assign pushes = 3'(push_first_valid) + 3'(push_second_valid);

  always_comb begin
    fill_next = first_place;
    if (pushes == 3'd1) begin
      fill_next = first_place << 1;
    end else if (pushes == 3'd2) begin
      fill_next = first_place << 2;
    end
  end

  always_comb begin
    fresh_row_next = fresh_row;
    fresh_left_one_next = fresh_left_one;
    fresh_left_two_next = fresh_left_two;
    if (fresh_two) begin
      fresh_row_next = fresh_plus_two;
      fresh_left_one_next = fresh_left_three;
      fresh_left_two_next = fresh_row <= 12'd2044;
    end else if (fresh_one) begin
      fresh_row_next = fresh_plus_one;
      fresh_left_one_next = fresh_left_two;
      fresh_left_two_next = fresh_left_three;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= (DEPTH + 1)'(1);
      count <= 5'd0;
      fresh_row <= 12'd0;
      has_one <= 1'b1;
      has_two <= 1'b1;
    end else begin
      fill <= fill_next;
      count <= count - 5'(pop_one) - 5'(2 * pop_two) + 5'(pushes);
      fresh_row <= fresh_row_next;
      has_one <= !fill_next[0] || fresh_left_one_next;
      has_two <= (!fill_next[0] && !fill_next[1]) || (fill_next[1] && fresh_left_one_next) || fresh_left_two_next;
    end
  end

  // Read from flops only, for the issue logic
  assign has_four = count >= 5'd4 || fresh_row <= 12'd2044;

  // Pool bounds
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (fill_next != '0) else $error("pool overflow");
      assert (!(push_second_valid && !push_first_valid)) else $error("second push without a first");
      assert (!(take && spill)) else $error("spill in an append cycle");
      assert (!(spill && fill[0])) else $error("spill from an empty pool");
    end
  end

endmodule
