// Receive lane. We capture each beat in one row of flops at the pins and pair a first beat
// (bit 31 set) with the next valid beat that has bit 31 clear. Every completed message sets
// the target of a credit count that steps by one per rx_clk cycle and crosses to core_clk in
// Gray code. An INIT is held in registers for the core side behind a toggle, and every other
// message but CREDIT is offered to the receive FIFO as {phase, type, body}. The phase flips at
// every INIT with ack 0, so the core side can tell the partner's messages from before its
// last restart from those after it.
module qm_lane_rx (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,

  output logic        fifo_valid,
  output logic [56:0] fifo_data,
  input  logic        fifo_ready,

  input  logic        clk,
  input  logic        rst,
  output logic [5:0]  credit_count,
  output logic        init_valid,
  output logic [1:0]  init_die_id,
  output logic        init_epoch,
  output logic        init_ack,
  output logic [5:0]  init_grant,
  output logic        init_phase
);

  import qm_pkg::*;

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        first_held;
  logic [30:0] first_beat;
  logic [56:0] message;
  logic [2:0]  message_type;
  logic [5:0]  message_credit;
  logic        complete;
  logic        init_load;
  logic [5:0]  credit_target;
  logic [5:0]  credit_stepped;
  logic [5:0]  credit_gray;
  logic [2:0]  awake;
  logic        init_toggle;
  logic        phase;

  logic [5:0]  credit_gray_sync;
  logic        running_sync;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        running_before;
  logic        rx_reset;

  // The reset is asserted at a clock edge, so the credit count never leaves a mixed Gray code.
  always_ff @(posedge rx_clk) begin
    rx_reset <= rx_rst;
  end

  // Capture row
  always_ff @(posedge rx_clk) begin
    capture_valid <= rx_valid;
    capture_data <= rx_data;
  end

  // Beat pairing
  // The FIFO itself refuses a write while it is full or stopped, which drops the message, so
  // fifo_ready needs no logic here.
  assign message_type = first_beat[30:28];
  assign message_credit = first_beat[27:22];
  assign complete = capture_valid && !capture_data[31] && first_held;
  assign init_load = complete && message_type == MSG_INIT;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      first_held <= 1'b0;
      fifo_valid <= 1'b0;
    end else begin
      if (capture_valid) begin
        first_held <= capture_data[31];
      end
      fifo_valid <= complete && message_type != MSG_INIT && message_type != MSG_CREDIT;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (capture_valid && capture_data[31]) begin
      first_beat <= capture_data[30:0];
    end
  end

  // The whole FIFO word is registered when its message completes and stays until the next one
  // completes, two cycles later at the earliest. The FIFO writes it on a gated clock in the cycle
  // after, so the word never changes at the edge that writes it.
  always_ff @(posedge rx_clk) begin
    if (complete) begin
      message <= {phase, first_beat[30:28], first_beat[21:0], capture_data[30:0]};
    end
  end

  assign fifo_data = message;

  // Restart phase
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      phase <= 1'b0;
    end else if (init_load && !first_beat[18]) begin
      phase <= !phase;
    end
  end

  // Credit count
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      credit_target <= '0;
      credit_stepped <= '0;
    end else begin
      if (complete) begin
        credit_target <= message_credit;
      end
      if (init_load) begin
        credit_stepped <= message_credit;
      end else if (credit_stepped != credit_target) begin
        credit_stepped <= credit_stepped + 6'd1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    credit_gray <= credit_stepped ^ (credit_stepped >> 1);
  end

  // Only a reset or an INIT moves the count by more than one step
  assert property (@(posedge rx_clk) disable iff (rx_reset)
    $past(!rx_reset && !init_load, 2) |-> $countones(credit_gray ^ $past(credit_gray)) <= 1)
    else $error("credit Gray code moved by more than one bit");

  // INIT holding registers
  always_ff @(posedge rx_clk) begin
    if (init_load) begin
      init_die_id <= first_beat[21:20];
      init_epoch <= first_beat[19];
      init_ack <= first_beat[18];
      init_grant <= first_beat[17:12];
      init_phase <= phase ^ !first_beat[18];
    end
  end

  // Restart sequence
  // The toggle is cleared two cycles after the lane stops, and the core side sees the lane
  // running again two cycles after that. Both steps are longer than a core_clk period, so the
  // core side follows the cleared toggle without taking it for an INIT.
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      awake <= '0;
    end else begin
      awake <= {awake[1:0], 1'b1};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset) begin
      if (!awake[0]) begin
        init_toggle <= 1'b0;
      end else if (init_load) begin
        init_toggle <= ~init_toggle;
      end
    end
  end

  // Core side
  qm_sync #(
    .WIDTH (6)
  ) u_credit_sync (
    .clk (clk),
    .d   (credit_gray),
    .q   (credit_gray_sync)
  );

  qm_sync #(
    .WIDTH (2)
  ) u_init_sync (
    .clk (clk),
    .d   ({awake[2], init_toggle}),
    .q   ({running_sync, toggle_sync})
  );

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      credit_count[index] = ^(credit_gray_sync >> index);
    end
  end

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    running_before <= running_sync;
  end

  // A toggle change in the first cycle of running_sync may be the restart's clearing
  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= running_sync && running_before && toggle_sync != toggle_seen;
    end
  end

endmodule
