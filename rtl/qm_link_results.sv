// Result store of one link at the owner: one entry per token id, so that a TOKEN can always be
// taken from the receive FIFO. A picker moves one pending result a cycle, in id order from a
// rotating pointer, into the CONFIRM being built, which holds up to six.
module qm_link_results (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,

  input  logic            check_valid,
  input  logic [6:0]      check_id,
  input  logic            check_accept,
  input  logic            reject_valid,
  input  logic [6:0]      reject_id,
  input  logic [1:0]      cancel_valid,
  input  logic [1:0][6:0] cancel_id,
  output logic [1:0]      cancel_pending,

  output logic [2:0]      confirm_count,
  output logic [5:0][7:0] confirm_results,
  input  logic            confirm_take
);

  logic [127:0] pending;
  logic [127:0] accept;
  logic [6:0]   pointer;
  logic [127:0] upper;
  logic         upper_any;
  logic         any;
  logic [6:0]   pick_id;
  logic         pick;
  logic [2:0]   slot;

  assign cancel_pending[0] = pending[cancel_id[0]];
  assign cancel_pending[1] = pending[cancel_id[1]];

  // Picker
  always_comb begin
    for (int index = 0; index < 128; index++) begin
      upper[index] = pending[index] && index >= int'(pointer);
    end
  end

  assign upper_any = upper != '0;
  assign any = pending != '0;

  always_comb begin
    pick_id = 7'd0;
    for (int index = 127; index >= 0; index--) begin
      if (upper_any ? upper[index] : pending[index]) begin
        pick_id = 7'(index);
      end
    end
  end

  // A taken CONFIRM frees all six places in the same cycle.
  assign slot = confirm_take ? 3'd0 : confirm_count;
  assign pick = any && slot != 3'd6;

  // Entries
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if ((check_valid && check_id == 7'(index)) || (reject_valid && reject_id == 7'(index))) begin
          pending[index] <= 1'b1;
        end else if ((pick && pick_id == 7'(index)) || (cancel_valid[0] && cancel_id[0] == 7'(index))
                     || (cancel_valid[1] && cancel_id[1] == 7'(index))) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (check_valid && check_id == 7'(index)) begin
        accept[index] <= check_accept;
      end else if (reject_valid && reject_id == 7'(index)) begin
        accept[index] <= 1'b0;
      end
    end
  end

  // CONFIRM being built
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      confirm_count <= 3'd0;
      pointer <= 7'd0;
    end else begin
      confirm_count <= slot + 3'(pick);
      if (pick) begin
        pointer <= pick_id + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      confirm_results[slot] <= {pick_id, accept[pick_id]};
    end
  end

endmodule
