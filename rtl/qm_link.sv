// Link adapter for the partner die (die_id + LINK + 1) mod 4. The core side brings the link up
// with INIT messages, unpacks received TOKEN, DEPTH and CONFIRM messages into ledger operations
// and token results, and builds one message whenever the transmit FIFO has room. Every
// message but INIT and CREDIT spends a credit, which the partner returns as a running count of
// the receive-FIFO entries that it has read.
module qm_link
  import qm_pkg::*;
#(
  parameter int LINK = 0,
  parameter int COALESCE_QUEUES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  rx_clk,
  input  logic                  rx_rst,
  input  logic                  tx_clk,
  input  logic                  tx_rst,
  input  logic                  rx_valid,
  input  logic [31:0]           rx_data,
  output logic                  tx_valid,
  output logic [31:0]           tx_data,

  input  logic [1:0]            die_id,
  input  logic                  link_enable,
  output logic                  link_up,
  output logic                  epoch,
  output logic                  purge_req,
  output logic                  die_id_changed,
  input  logic                  purge_done,

  input  logic [1:0]            tok_valid,
  input  logic [1:0][6:0]       tok_id,
  input  logic [1:0][9:0]       tok_queue,
  input  logic [1:0]            tok_epoch,
  output logic [1:0]            tok_pop,
  input  logic [7:0]            admitted_count,

  output logic                  res_valid,
  output logic [6:0]            res_id,
  output logic                  res_accept,
  output logic                  res_epoch,
  input  logic                  res_ready,

  output logic [1:0]            op_valid,
  output logic [1:0]            op_check,
  output logic [1:0][9:0]       op_queue,
  output logic [1:0][15:0]      op_depth,
  output logic [1:0][6:0]       op_id,
  output logic [1:0]            op_epoch,
  input  logic [7:0]            op_ready,

  input  logic                  chk_valid,
  input  logic [6:0]            chk_id,
  input  logic                  chk_accept,
  input  logic                  chk_epoch,

  input  logic                  chg_valid,
  input  logic [9:0]            chg_queue,
  input  logic [15:0]           chg_depth,

  input  logic                  pair_valid,
  input  logic [9:0]            pair_queue0,
  input  logic [15:0]           pair_depth0,
  input  logic [9:0]            pair_queue1,
  input  logic [15:0]           pair_depth1,
  input  logic [7:0]            pair_count,
  input  logic                  pair_stale,
  output logic                  pair_taken,

  output logic                  proto_error,
  output logic                  window_drop
);

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_SYNC,
    LINK_UP
  } link_state_t;

  typedef enum logic [2:0] {
    SEND_NONE,
    SEND_INIT,
    SEND_PAIR,
    SEND_TOKEN,
    SEND_CONFIRM,
    SEND_DEPTH,
    SEND_CREDIT
  } send_t;

  logic [1:0] partner_die;

  assign partner_die = die_id + 2'(LINK + 1);

  // Receive lane and FIFO
  logic        lane_valid;
  logic [56:0] lane_data;
  logic        lane_ready;
  logic [5:0]  partner_read;
  logic        init_valid;
  logic [1:0]  init_die_id;
  logic        init_epoch;
  logic        init_ack;
  logic [5:0]  init_grant;
  logic        init_phase;
  logic        rxq_valid;
  logic [56:0] rxq_data;
  logic        rxq_pop;
  logic        rx_running;

  qm_lane_rx u_lane_rx (
    .rx_clk       (rx_clk),
    .rx_rst       (rx_rst),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fifo_valid   (lane_valid),
    .fifo_data    (lane_data),
    .fifo_ready   (lane_ready),
    .clk          (clk),
    .rst          (rst),
    .credit_count (partner_read),
    .init_valid   (init_valid),
    .init_die_id  (init_die_id),
    .init_epoch   (init_epoch),
    .init_ack     (init_ack),
    .init_grant   (init_grant),
    .init_phase   (init_phase)
  );

  qm_async_fifo #(
    .WIDTH (57),
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .wr_clk     (rx_clk),
    .wr_rst     (rx_rst),
    .test_mode  (test_mode),
    .wr_valid   (lane_valid),
    .wr_data    (lane_data),
    .wr_ready   (lane_ready),
    .wr_running (),
    .rd_clk     (clk),
    .rd_rst     (rst),
    .rd_valid   (rxq_valid),
    .rd_data    (rxq_data),
    .rd_pop     (rxq_pop),
    .rd_running (rx_running)
  );

  // Transmit FIFO and lane
  logic        txq_write;
  logic [61:0] txq_data;
  logic        txq_ready;
  logic        tx_running;
  logic        lane_tx_valid;
  logic [61:0] lane_tx_data;
  logic        lane_tx_pop;

  qm_async_fifo #(
    .WIDTH (62),
    .DEPTH (TX_FIFO_DEPTH)
  ) u_tx_fifo (
    .wr_clk     (clk),
    .wr_rst     (rst),
    .test_mode  (test_mode),
    .wr_valid   (txq_write),
    .wr_data    (txq_data),
    .wr_ready   (txq_ready),
    .wr_running (tx_running),
    .rd_clk     (tx_clk),
    .rd_rst     (tx_rst),
    .rd_valid   (lane_tx_valid),
    .rd_data    (lane_tx_data),
    .rd_pop     (lane_tx_pop),
    .rd_running ()
  );

  qm_lane_tx u_lane_tx (
    .tx_clk     (tx_clk),
    .tx_rst     (tx_rst),
    .fifo_valid (lane_tx_valid),
    .fifo_data  (lane_tx_data),
    .fifo_pop   (lane_tx_pop),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data)
  );

  // Link state
  link_state_t state;
  logic        sides_running;
  logic [1:0]  die_id_held;
  logic        partner_init;
  logic        restart;
  logic        go_down;
  logic        purge_finished;
  logic        seen;
  logic        announced;
  logic        ack_due;
  logic        ack_sent;
  logic [2:0]  up_delay;
  logic [4:0]  init_timer;
  logic        partner_epoch;
  logic [5:0]  partner_grant;
  logic        expected_phase;
  send_t       send;

  assign sides_running = rx_running && tx_running;
  assign partner_init = init_valid && init_die_id == partner_die;
  assign restart = state == LINK_UP && partner_init && !init_ack;
  assign die_id_changed = die_id != die_id_held;
  assign go_down = state != LINK_DOWN && (!sides_running || !link_enable || die_id_changed || restart);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINK_DOWN;
      epoch <= 1'b0;
      purge_req <= 1'b1;
      purge_finished <= 1'b0;
      die_id_held <= die_id;
      seen <= 1'b0;
      announced <= 1'b0;
      ack_due <= 1'b0;
      ack_sent <= 1'b0;
      up_delay <= 3'd0;
      init_timer <= 5'd0;
    end else begin
      die_id_held <= die_id;
      if (send == SEND_INIT) begin
        init_timer <= 5'(INIT_INTERVAL - 1);
      end else if (init_timer != 5'd0) begin
        init_timer <= init_timer - 5'd1;
      end

      if (go_down) begin
        state <= LINK_DOWN;
        epoch <= !epoch;
        purge_req <= 1'b1;
        purge_finished <= 1'b0;
      end else begin
        case (state)
          LINK_DOWN: begin
            if (purge_done) begin
              purge_req <= 1'b0;
              purge_finished <= 1'b1;
            end
            if (purge_finished && !purge_done && sides_running && link_enable) begin
              state <= LINK_SYNC;
              seen <= 1'b0;
              announced <= 1'b0;
              ack_due <= 1'b0;
              ack_sent <= 1'b0;
              init_timer <= 5'd0;
            end
          end
          LINK_SYNC: begin
            // The first INIT after a restart always carries ack 0, which starts a new receive phase
            // at the partner. INITs that arrive before it are left to the partner's next one.
            if (send == SEND_INIT) begin
              announced <= 1'b1;
            end
            if (partner_init && announced) begin
              seen <= 1'b1;
              if (init_ack) begin
                ack_due <= 1'b1;
              end
            end
            if (send == SEND_INIT && ack_due) begin
              ack_sent <= 1'b1;
              up_delay <= 3'd7;
            end
            if (ack_sent) begin
              up_delay <= up_delay - 3'd1;
              if (up_delay == 3'd0) begin
                state <= LINK_UP;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign link_up = state == LINK_UP;

  // The partner's epoch and restart phase come with its INITs
  always_ff @(posedge clk) begin
    if (rst) begin
      partner_epoch <= 1'b0;
      partner_grant <= 6'd0;
      expected_phase <= 1'b0;
    end else if (init_valid) begin
      if (partner_init) begin
        partner_epoch <= init_epoch;
        partner_grant <= init_grant;
      end
      if (!init_ack) begin
        expected_phase <= init_phase;
      end
    end
  end

  // Receive dispatch
  // A message is taken from the FIFO into msg_* in UP. Its items (tokens, reports or results)
  // leave one by one, and the next message is taken in the cycle the last item leaves.
  logic [2:0]       msg_type;
  logic [52:0]      msg_body;
  logic [5:0]       msg_left;
  logic [5:0]       msg_done;
  logic [5:0]       msg_left_next;
  logic             msg_load;
  logic             rxq_stale;
  logic [2:0]       rxq_type;
  logic [52:0]      rxq_body;
  logic [5:0]       load_left;
  logic             load_error;
  logic [5:0]       read_count;

  logic [1:0][9:0]  item_queue;
  logic [1:0][15:0] item_depth;
  logic [1:0][6:0]  item_id;
  logic [1:0]       item_local;
  logic [1:0]       item_op;
  logic [1:0]       item_reject;
  logic             same_bank;
  logic [2:0]       result_index;
  logic [7:0]       result_field;

  assign rxq_type = rxq_data[55:53];
  assign rxq_body = rxq_data[52:0];
  assign rxq_stale = rxq_data[56] != expected_phase;

  // Stale messages are dropped in SYNC and UP, every message in DOWN; current ones wait in SYNC.
  assign msg_left_next = msg_left & ~msg_done;
  assign msg_load = state == LINK_UP && rxq_valid && !rxq_stale && msg_left_next == '0;
  assign rxq_pop = msg_load || (rxq_valid && (state == LINK_DOWN || rxq_stale));

  always_comb begin
    load_left = '0;
    load_error = 1'b0;
    case (rxq_type)
      MSG_TOKEN: begin
        if (rxq_body[52] == partner_epoch) begin
          load_left = {4'd0, rxq_body[33], rxq_body[51]};
        end else begin
          load_error = 1'b1;
        end
      end
      MSG_CONFIRM: begin
        case (rxq_body[51:49])
          3'd1: load_left = 6'b000001;
          3'd2: load_left = 6'b000011;
          3'd3: load_left = 6'b000111;
          3'd4: load_left = 6'b001111;
          3'd5: load_left = 6'b011111;
          3'd6: load_left = 6'b111111;
          default: load_error = 1'b1;
        endcase
      end
      MSG_DEPTH: begin
        load_left = {4'd0, rxq_body[52], 1'b1};
      end
      default: begin
        load_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || state != LINK_UP) begin
      msg_left <= '0;
    end else if (msg_load) begin
      msg_left <= load_left;
    end else begin
      msg_left <= msg_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_load) begin
      msg_type <= rxq_type;
      msg_body <= rxq_body;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == LINK_DOWN) begin
      read_count <= '0;
    end else if (msg_load) begin
      read_count <= read_count + 6'd1;
    end
  end

  // Tokens and reports
  always_comb begin
    if (msg_type == MSG_TOKEN) begin
      item_queue[0] = msg_body[43:34];
      item_queue[1] = msg_body[25:16];
    end else begin
      item_queue[0] = msg_body[51:42];
      item_queue[1] = msg_body[25:16];
    end
    item_depth[0] = msg_body[41:26];
    item_depth[1] = msg_body[15:0];
    item_id[0] = msg_body[50:44];
    item_id[1] = msg_body[32:26];
    for (int item = 0; item < 2; item++) begin
      item_local[item] = item_queue[item][9:8] == die_id;
      item_reject[item] = msg_left[item] && msg_type == MSG_TOKEN && !item_local[item];
      item_op[item] = msg_left[item] && (msg_type == MSG_DEPTH || (msg_type == MSG_TOKEN && item_local[item]));
    end
  end

  // The second item waits while the first is still to go to the same bank.
  assign same_bank = ledger_bank(item_queue[0]) == ledger_bank(item_queue[1]);

  assign op_valid[0] = item_op[0];
  assign op_valid[1] = item_op[1] && !(item_op[0] && same_bank);
  assign op_check = {2{msg_type == MSG_TOKEN}};
  assign op_queue = item_queue;
  assign op_depth = item_depth;
  assign op_id = item_id;
  assign op_epoch = {epoch, epoch};

  // Results
  always_comb begin
    result_index = 3'd0;
    for (int index = 5; index >= 0; index--) begin
      if (msg_left[index]) begin
        result_index = 3'(index);
      end
    end
  end

  assign result_field = msg_body[48 - 8 * result_index -: 8];
  assign res_valid = msg_type == MSG_CONFIRM && msg_left != '0;
  assign res_id = result_field[7:1];
  assign res_accept = result_field[0];
  assign res_epoch = msg_body[52];

  always_comb begin
    msg_done = '0;
    if (msg_type == MSG_CONFIRM) begin
      for (int index = 0; index < 6; index++) begin
        msg_done[index] = res_ready && result_index == 3'(index);
      end
    end else begin
      for (int item = 0; item < 2; item++) begin
        msg_done[item] = item_reject[item] || (op_valid[item] && op_ready[ledger_bank(item_queue[item])]);
      end
      // The store takes one reject a cycle.
      msg_done[1] = msg_done[1] && !(item_reject[0] && item_reject[1]);
    end
  end

  // Result store
  logic            check_store;
  logic            reject_valid;
  logic [6:0]      reject_id;
  logic [1:0]      cancel_valid;
  logic [1:0]      cancel_pending;
  logic [2:0]      confirm_count;
  logic [5:0][7:0] confirm_results;
  logic            confirm_take;

  // A check issued before the link last went down carries the old epoch and is not stored.
  assign check_store = chk_valid && chk_epoch == epoch && state == LINK_UP;
  assign reject_valid = item_reject[0] || item_reject[1];
  assign reject_id = item_reject[0] ? item_id[0] : item_id[1];

  // A TOKEN for an id whose result is still pending replaces that result.
  assign cancel_valid[0] = msg_type == MSG_TOKEN && op_valid[0] && msg_done[0];
  assign cancel_valid[1] = msg_type == MSG_TOKEN && op_valid[1] && msg_done[1];

  qm_link_results u_results (
    .clk             (clk),
    .rst             (rst),
    .clear           (state != LINK_UP),
    .check_valid     (check_store),
    .check_id        (chk_id),
    .check_accept    (chk_accept),
    .reject_valid    (reject_valid),
    .reject_id       (reject_id),
    .cancel_valid    (cancel_valid),
    .cancel_id       (item_id),
    .cancel_pending  (cancel_pending),
    .confirm_count   (confirm_count),
    .confirm_results (confirm_results),
    .confirm_take    (confirm_take)
  );

  // Protocol errors
  always_ff @(posedge clk) begin
    if (rst) begin
      proto_error <= 1'b0;
    end else begin
      proto_error <= (msg_load && load_error)
                     || reject_valid
                     || (cancel_valid & cancel_pending) != 2'b00
                     || (init_valid && init_die_id != partner_die && state != LINK_DOWN);
    end
  end

  // Coalescing window
  logic             chg_held;
  logic [9:0]       chg_queue_held;
  logic [15:0]      chg_depth_held;
  logic [7:0]       sent_count;
  logic [1:0]       head_ready;
  logic [1:0][9:0]  head_queue;
  logic [1:0][15:0] head_depth;
  logic [1:0]       head_take;
  logic             window_full_drop;

  // The change is held for a cycle, which also lets its admission reach admitted_count.
  always_ff @(posedge clk) begin
    if (rst) begin
      chg_held <= 1'b0;
    end else begin
      chg_held <= chg_valid && state == LINK_UP;
    end
  end

  always_ff @(posedge clk) begin
    chg_queue_held <= chg_queue;
    chg_depth_held <= chg_depth;
  end

  qm_link_window #(
    .ENTRIES (COALESCE_QUEUES)
  ) u_window (
    .clk        (clk),
    .rst        (rst),
    .clear      (state != LINK_UP),
    .chg_valid  (chg_held),
    .chg_queue  (chg_queue_held),
    .chg_depth  (chg_depth_held),
    .chg_count  (admitted_count),
    .sent_count (sent_count),
    .drop       (window_full_drop),
    .head_ready (head_ready),
    .head_queue (head_queue),
    .head_depth (head_depth),
    .head_take  (head_take)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      window_drop <= 1'b0;
    end else begin
      window_drop <= window_full_drop;
    end
  end

  // Refresh pair
  logic pair_done_here;
  logic pair_reached;
  logic pair_down_seen;
  logic pair_ready;

  always_ff @(posedge clk) begin
    if (rst || !pair_valid) begin
      pair_done_here <= 1'b0;
      pair_reached <= 1'b0;
      pair_down_seen <= 1'b0;
    end else begin
      pair_done_here <= pair_done_here || pair_taken;
      pair_reached <= pair_reached || pair_count == sent_count || (pair_count - sent_count) >= 8'd128;
      pair_down_seen <= pair_down_seen || state != LINK_UP;
    end
  end

  // A pair read before the link last went down may count tokens that the purge took back.
  // The walk marks a pair that waited through a link down, and the flag covers the offer.
  assign pair_ready = pair_valid && !pair_done_here && (pair_reached || pair_stale || pair_down_seen);

  // Transmit
  logic [5:0] sent_messages;
  logic       credit_ok;
  logic [2:0] refresh_slot;
  logic       refresh_due;
  logic       token_turn;
  logic       token_ready;
  logic       confirm_ready;
  logic       depth_ready;
  logic       init_due;
  logic       spend;

  assign credit_ok = 6'(sent_messages - partner_read) < partner_grant;
  assign refresh_due = refresh_slot == 3'd7;
  assign token_ready = tok_valid[0];
  assign confirm_ready = confirm_count != 3'd0;
  assign depth_ready = head_ready[0];
  assign init_due = (init_timer == 5'd0 && !ack_due) || (ack_due && !ack_sent && init_timer < 5'(INIT_INTERVAL - 8));

  always_comb begin
    send = SEND_NONE;
    if (txq_ready && tx_running) begin
      if (state == LINK_SYNC) begin
        if (init_due && !ack_sent) begin
          send = SEND_INIT;
        end
      end else if (state == LINK_UP) begin
        if (credit_ok && refresh_due && pair_ready) begin
          send = SEND_PAIR;
        end else if (credit_ok && token_ready && (token_turn || !confirm_ready)) begin
          send = SEND_TOKEN;
        end else if (credit_ok && confirm_ready) begin
          send = SEND_CONFIRM;
        end else if (credit_ok && depth_ready) begin
          send = SEND_DEPTH;
        end else begin
          send = SEND_CREDIT;
        end
      end
    end
  end

  assign spend = send == SEND_PAIR || send == SEND_TOKEN || send == SEND_CONFIRM || send == SEND_DEPTH;
  assign txq_write = send != SEND_NONE;
  assign tok_pop = send == SEND_TOKEN ? {tok_valid[1], 1'b1} : 2'b00;
  assign confirm_take = send == SEND_CONFIRM;
  assign pair_taken = send == SEND_PAIR;
  assign head_take = send == SEND_DEPTH ? {head_ready[1], 1'b1} : 2'b00;

  always_ff @(posedge clk) begin
    if (rst || state != LINK_UP) begin
      sent_messages <= '0;
      refresh_slot <= 3'd0;
      token_turn <= 1'b1;
    end else begin
      sent_messages <= sent_messages + 6'(spend);
      if (send == SEND_PAIR) begin
        refresh_slot <= 3'd0;
      end else if (txq_write && !refresh_due) begin
        refresh_slot <= refresh_slot + 3'd1;
      end
      if (send == SEND_TOKEN) begin
        token_turn <= 1'b0;
      end else if (send == SEND_CONFIRM) begin
        token_turn <= 1'b1;
      end
    end
  end

  // Tokens sent, kept across link restarts to match admitted_count
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_count <= 8'd0;
    end else begin
      sent_count <= sent_count + 8'(tok_pop[0]) + 8'(tok_pop[1]);
    end
  end

  // Message word
  logic [52:0] body;
  logic [2:0]  message_type;

  always_comb begin
    body = '0;
    message_type = MSG_CREDIT;
    case (send)
      SEND_INIT: begin
        message_type = MSG_INIT;
        body[52:51] = die_id;
        body[50] = epoch;
        body[49] = seen;
        body[48:43] = 6'(CREDIT_GRANT);
      end
      SEND_PAIR: begin
        message_type = MSG_DEPTH;
        body[52] = 1'b1;
        body[51:42] = pair_queue0;
        body[41:26] = pair_depth0;
        body[25:16] = pair_queue1;
        body[15:0] = pair_depth1;
      end
      SEND_TOKEN: begin
        message_type = MSG_TOKEN;
        body[52] = tok_epoch[0];
        body[51] = 1'b1;
        body[50:44] = tok_id[0];
        body[43:34] = tok_queue[0];
        body[33] = tok_valid[1];
        body[32:26] = tok_id[1];
        body[25:16] = tok_queue[1];
      end
      SEND_CONFIRM: begin
        message_type = MSG_CONFIRM;
        body[52] = partner_epoch;
        body[51:49] = confirm_count;
        for (int index = 0; index < 6; index++) begin
          if (3'(index) < confirm_count) begin
            body[48 - 8 * index -: 8] = confirm_results[index];
          end
        end
      end
      SEND_DEPTH: begin
        message_type = MSG_DEPTH;
        body[52] = head_ready[1];
        body[51:42] = head_queue[0];
        body[41:26] = head_depth[0];
        body[25:16] = head_queue[1];
        body[15:0] = head_depth[1];
      end
      default: begin
      end
    endcase
  end

  // INIT carries a count of 0, since nothing is read before the link is up.
  assign txq_data = {message_type, send == SEND_INIT ? 6'd0 : read_count, body};

endmodule
