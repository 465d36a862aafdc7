// Result store of one link at the owner: one entry per token id, so that a TOKEN can always be
// taken from the receive FIFO. A picker chooses one pending result a cycle, in id order from a
// rotating pointer, and moves it a cycle later into the CONFIRM being built, which holds up to
// six.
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
  logic [7:0]   pointer;
  logic [127:0] upper;
  logic         upper_found;
  logic [6:0]   upper_id;
  logic         any_found;
  logic [6:0]   any_id;
  logic         pick;
  logic [6:0]   pick_id;
  logic         move;
  logic [6:0]   move_id;
  logic [2:0]   slot;

  assign cancel_pending[0] = pending[cancel_id[0]];
  assign cancel_pending[1] = pending[cancel_id[1]];

  // Picker
  // The result picked last cycle is still pending here. The pointer has passed it, so only a
  // wrap to the lowest ids could find it again, and a wrap waits for a cycle with no move.
  always_comb begin
    for (int index = 0; index < 128; index++) begin
      upper[index] = pending[index] && 8'(index) >= pointer;
    end
  end

  qm_find_first #(
    .WIDTH (128)
  ) u_upper (
    .vector (upper),
    .found  (upper_found),
    .index  (upper_id)
  );

  qm_find_first #(
    .WIDTH (128)
  ) u_any (
    .vector (pending),
    .found  (any_found),
    .index  (any_id)
  );

  // A taken CONFIRM frees all six places in the same cycle.
  assign slot = confirm_take ? 3'd0 : confirm_count;
  assign pick = (upper_found || (any_found && !move)) && 3'(slot + 3'(move)) < 3'd6;
  assign pick_id = upper_found ? upper_id : any_id;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      move <= 1'b0;
      pointer <= 8'd0;
    end else begin
      move <= pick;
      if (pick) begin
        pointer <= 8'(pick_id) + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      move_id <= pick_id;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if ((check_valid && check_id == 7'(index)) || (reject_valid && reject_id == 7'(index))) begin
          pending[index] <= 1'b1;
        end else if ((move && move_id == 7'(index)) || (cancel_valid[0] && cancel_id[0] == 7'(index))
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
    end else begin
      confirm_count <= slot + 3'(move);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < 6; place++) begin
      if (move && slot == 3'(place)) begin
        confirm_results[place] <= {move_id, accept[move_id]};
      end
    end
  end

endmodule
