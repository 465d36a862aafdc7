// One partner die at the far end of a link
`timescale 1ns / 1ps
module qm_partner_die #(
  parameter int  LINK     = 0,
  parameter real PHASE_NS = 0.3
) (
  output logic        rx_clk,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        tx_fclk,
  input  logic        tx_valid,
  input  logic [31:0] tx_data
);

  import qm_tb_pkg::*;

  localparam int S_DOWN   = 0;
  localparam int S_SYNC   = 1;
  localparam int S_UPWAIT = 2;
  localparam int S_UP     = 3;

  // Settings the tests change
  bit enabled = 0;
  int die = 1;
  int dut_die = 0;
  int depth_permille = 0;
  int token_permille = 0;
  int own_dequeue_permille = 0;
  int depth_bank = -1;
  int max_local = 8;
  int token_queues[$];
  int accept_mode = 0;
  int reject_permille = 0;
  int reject_queue = -1;
  int partner_thresh = 16'hFFFF;
  int grant = 32;
  bit hold_results = 0;
  int results_release = 0;
  bit verdicts[$];
  bit hold_tokens = 0;
  int check_delay = 6;
  int read_gap = 0;
  bit hold_reads = 0;
  bit refresh_on = 1;
  bit stale_mode = 0;
  bit release_stale = 0;
  int frame_grace_until = 20;
  int die_grace_until = 0;

  // Link end
  int state = S_DOWN;
  bit rx_up = 0;
  bit epoch = 0;
  bit seen = 0;
  bit send_ack1 = 0;
  bit acked = 0;
  int init_timer = 0;
  int down_timer = 0;
  int upwait_timer = 0;
  int sent_count = 0;
  int dut_credit = 0;
  int dut_grant = 32;
  int read_count = 0;
  bit dut_epoch = 0;
  bit dut_epoch_known = 0;
  bit dut_init_seen = 0;
  int last_dut_msg = -100;
  int pcycle = 0;
  int since_refresh = 0;
  int refresh_ptr = 0;
  bit turn_confirm = 0;
  logic [61:0] fifo[$];
  int read_wait = 0;

  // Ledger view and traffic of this die
  int plocal[1024];
  int pshadow[1024];
  bit dirty[1024];
  int dirty_list[$];
  int guard_until[1024];
  qm_result results[$];
  qm_own_token own_by_id[128];
  qm_own_token own_unsent[$];
  int own_confirmed[$];
  int own_outstanding = 0;
  int tokens_sent = 0;
  int tokens_answered = 0;
  int results_sent = 0;
  int rejects_sent = 0;
  int stale_sent = 0;
  int inits_seen = 0;
  qm_rand rnd;

  // Raw beats for protocol cases, valid in bit 33 and a credit cost in bit 32
  logic [33:0] raw_beats[$];

  // Lane figures
  bit rate_arm_rx = 0;
  bit rate_arm_tx = 0;
  int rate_rx_left = 0;
  int rate_tx_left = 0;
  int rate_rx_msgs = 0;
  int rate_tx_msgs = 0;
  int rx_msgs_total = 0;
  int tx_msgs_total = 0;
  int fclk_edges = 0;

  // Receive framing
  bit holding = 0;
  logic [31:0] held = '0;
  logic [61:0] current = '0;
  bit second_beat = 0;

  initial begin
    rnd = new(LINK + 17);
    for (int q = 0; q < 1024; q++) begin
      plocal[q] = 0;
      pshadow[q] = 0;
      dirty[q] = 0;
      guard_until[q] = 0;
    end
    for (int id = 0; id < 128; id++)
      own_by_id[id] = null;
    rx_valid = 0;
    rx_data = '0;
    rx_clk = 0;
    #(PHASE_NS);
    forever #0.5 rx_clk = ~rx_clk;
  end

  function automatic void seed(int value);
    rnd = new(value * 7 + LINK * 131 + 5);
  endfunction

  // Restart of this end, which flips our epoch and drops everything in flight
  function automatic void go_down(bit core_reset);
    state = S_DOWN;
    down_timer = 12;
    rx_up = 0;
    epoch = ~epoch;
    seen = 0;
    acked = 0;
    dut_init_seen = 0;
    dut_epoch_known = 0;
    send_ack1 = 0;
    fifo.delete();
    sent_count = 0;
    dut_credit = 0;
    read_count = 0;
    since_refresh = 0;
    if (stale_mode) begin
      foreach (results[i])
        results[i].stale = 1;
    end else begin
      results.delete();
    end
    for (int id = 0; id < 128; id++) begin
      if (own_by_id[id] != null) begin
        model.partner_token_lost(own_by_id[id].op);
        if (!core_reset)
          change_local(own_by_id[id].queue, -1);
        own_by_id[id] = null;
      end
    end
    own_unsent.delete();
    own_outstanding = 0;
    if (core_reset) begin
      for (int q = 0; q < 1024; q++) begin
        plocal[q] = 0;
        pshadow[q] = 0;
        dirty[q] = 0;
      end
      dirty_list.delete();
      own_confirmed.delete();
    end
  endfunction

  // Partner core reset, seen by the block as an unacknowledged INIT
  function automatic void partner_reset();
    model.down_event(LINK, now, now + 200);
    go_down(1);
  endfunction

  function automatic void change_local(int queue, int delta);
    plocal[queue] += delta;
    if (plocal[queue] < 0)
      plocal[queue] = 0;
    if (!dirty[queue]) begin
      dirty[queue] = 1;
      dirty_list.push_back(queue);
    end
  endfunction

  function automatic bit unsent_token_for(int queue);
    foreach (own_unsent[i])
      if (own_unsent[i].queue == queue)
        return 1;
    return 0;
  endfunction

  function automatic bit may_report(int queue);
    return guard_until[queue] <= now && !unsent_token_for(queue);
  endfunction

  function automatic int lowest_free_id();
    for (int id = 0; id < 128; id++)
      if (own_by_id[id] == null)
        return id;
    return -1;
  endfunction

  function automatic int pick_queue();
    int queue;
    queue = rnd.below(1024);
    if (depth_bank >= 0)
      queue = (queue & ~(7 << 3)) | (depth_bank << 3);
    return queue;
  endfunction

  // Our own traffic
  function automatic void generate_traffic();
    if (depth_permille > 0 && rnd.chance(depth_permille)) begin
      int queue;
      queue = pick_queue();
      if (plocal[queue] >= max_local)
        change_local(queue, -1);
      else if (plocal[queue] == 0 || rnd.chance(550))
        change_local(queue, 1);
      else
        change_local(queue, -1);
    end
    if (token_permille > 0 && token_queues.size() > 0 && own_unsent.size() < 8 && rnd.chance(token_permille)) begin
      int id;
      id = lowest_free_id();
      if (id >= 0) begin
        qm_own_token t;
        t = new();
        t.id = id;
        t.queue = token_queues[rnd.below(token_queues.size())];
        t.epoch = epoch;
        t.sent = 0;
        own_by_id[id] = t;
        own_unsent.push_back(t);
        own_outstanding++;
        change_local(t.queue, 1);
      end
    end
    if (own_dequeue_permille > 0 && own_confirmed.size() > 0 && rnd.chance(own_dequeue_permille)) begin
      int index;
      index = rnd.below(own_confirmed.size());
      change_local(own_confirmed[index], -1);
      own_confirmed.delete(index);
    end
  endfunction

  // Messages from the block
  function automatic void take_credit(logic [5:0] count);
    int ahead;
    ahead = (int'(count) - dut_credit) & 63;
    if (ahead > 32)
      fail($sformatf("link %0d: the block's credit count went back from %0d to %0d", LINK, dut_credit, count));
    if (((sent_count - int'(count)) & 63) > 32)
      fail($sformatf("link %0d: the block's credit count %0d is ahead of the %0d messages sent", LINK, count,
                     sent_count & 63));
    dut_credit = count;
  endfunction

  function automatic void framing_fault(string text);
    if (now > frame_grace_until)
      fail($sformatf("lane tx%0d: %s", LINK, text));
  endfunction

  function automatic void handle_init(logic [61:0] m);
    int sender;
    sender = m[52:51];
    inits_seen++;
    if (!passed(m[48:43] == 6'd32))
      fail($sformatf("link %0d: INIT grants %0d credits, not 32", LINK, m[48:43]));
    if (!passed(m[58:53] == 0))
      fail($sformatf("link %0d: INIT carries credit count %0d, not 0", LINK, m[58:53]));
    if (sender != dut_die) begin
      if (now > die_grace_until)
        fail($sformatf("link %0d: INIT names die %0d, the block is die %0d", LINK, sender, dut_die));
      return;
    end
    case (state)
      S_SYNC: begin
        seen = 1;
        dut_init_seen = 1;
        dut_epoch = m[50];
        dut_epoch_known = 1;
        if (m[49] && !rx_up) begin
          rx_up = 1;
          send_ack1 = 1;
        end
      end
      S_UP: begin
        if (!m[49]) begin
          if (now > model.restart_until[LINK])
            fail($sformatf("link %0d: the block restarted the link (INIT with ack 0) with no cause", LINK));
          go_down(0);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void handle_message(logic [61:0] m);
    logic [2:0] kind;
    kind = m[61:59];
    last_dut_msg = pcycle;
    case (kind)
      M_INIT: handle_init(m);
      M_CREDIT: begin
        if (!passed(m[52:0] == 0))
          fail($sformatf("link %0d: CREDIT message with a body 0x%014h", LINK, m[52:0]));
        if (rx_up)
          take_credit(m[58:53]);
      end
      M_TOKEN, M_CONFIRM, M_DEPTH: begin
        if (!rx_up) begin
          if (dut_init_seen)
            fail($sformatf("link %0d: message of type %0d before the link is up", LINK, kind));
          return;
        end
        take_credit(m[58:53]);
        if (fifo.size() >= grant)
          fail($sformatf("link %0d: receive FIFO overflow, the block sent beyond the %0d credits granted", LINK, grant));
        else
          fifo.push_back(m);
      end
      default: fail($sformatf("link %0d: message of unknown type %0d (0x%016h)", LINK, kind, m));
    endcase
  endfunction

  // Work of our own core side on a message from the FIFO
  function automatic void process(logic [61:0] m);
    case (m[61:59])
      M_TOKEN: begin
        if (!passed(m[15:0] == 0))
          fail($sformatf("link %0d: TOKEN with bits [15:0] = 0x%04h", LINK, m[15:0]));
        if (dut_epoch_known)
          if (!passed(m[52] == dut_epoch))
            fail($sformatf("link %0d: TOKEN epoch %0d, the block's INIT gave %0d", LINK, m[52],
                                              dut_epoch));
        for (int t = 0; t < 2; t++) begin
          bit valid;
          int id, queue;
          valid = (t == 0) ? m[51] : m[33];
          id = (t == 0) ? m[50:44] : m[32:26];
          queue = (t == 0) ? m[43:34] : m[25:16];
          if (valid)
            take_token(id, queue, m[52]);
        end
      end
      M_CONFIRM: begin
        int count;
        count = m[51:49];
        if (!passed(count >= 1 && count <= 6))
          fail($sformatf("link %0d: CONFIRM with count %0d", LINK, count));
        for (int i = 0; i < count && i < 6; i++) begin
          logic [7:0] result;
          result = m[48 - 8 * i -: 8];
          take_result(result[7:1], result[0], m[52]);
        end
      end
      M_DEPTH: begin
        take_depth(m[51:42], m[41:26]);
        if (m[52])
          take_depth(m[25:16], m[15:0]);
      end
      default: ;
    endcase
  endfunction

  function automatic void take_token(int id, int queue, bit token_epoch);
    qm_cell target;
    qm_result r;
    bit accept;
    foreach (results[i])
      if (!results[i].stale && results[i].id == id)
        fail($sformatf("link %0d: token id %0d arrived again while its check is still queued here", LINK, id));
    target = model.token_received(LINK, id, queue, token_epoch);
    if (queue_owner(queue) != die)
      fail($sformatf("link %0d: TOKEN for queue 0x%03h reached die %0d, which does not own it", LINK, queue, die));
    accept = 1;
    if (accept_mode == 1 && plocal[queue] + pshadow[queue] + 1 > partner_thresh)
      accept = 0;
    if (queue == reject_queue)
      accept = 0;
    if (reject_permille > 0 && rnd.chance(reject_permille))
      accept = 0;
    // Scripted checks, one verdict a token in arrival order
    if (verdicts.size() > 0)
      accept = verdicts.pop_front();
    if (accept) begin
      if (pshadow[queue] < 65535)
        pshadow[queue]++;
    end else begin
      guard_until[queue] = now + SETTLE_MSG + 50;
      change_local(queue, 0);
    end
    r = new();
    r.id = id;
    r.accept = accept;
    r.epoch = token_epoch;
    r.ready_at = now + check_delay + rnd.below(4);
    r.stale = 0;
    r.target = target;
    results.push_back(r);
  endfunction

  function automatic void take_result(int id, bit accept, bit result_epoch);
    qm_own_token t;
    t = own_by_id[id];
    if (t == null || !t.sent) begin
      fail($sformatf("link %0d: CONFIRM for token id %0d, which is not outstanding here", LINK, id));
      return;
    end
    if (!passed(result_epoch == t.epoch))
      fail($sformatf("link %0d: CONFIRM of id %0d carries epoch %0d, the token had %0d", LINK, id,
                                             result_epoch, t.epoch));
    model.partner_token_result(LINK, t.op, t.queue, accept, t.t_sent);
    tokens_answered++;
    own_by_id[id] = null;
    own_outstanding--;
    if (accept)
      own_confirmed.push_back(t.queue);
    else
      change_local(t.queue, -1);
  endfunction

  function automatic void take_depth(int queue, int depth);
    model.dut_depth_report(LINK, queue, depth);
    pshadow[queue] = depth;
  endfunction

  // Next message of our own
  function automatic logic [61:0] token_message();
    logic [52:0] body;
    body = '0;
    body[52] = epoch;
    for (int t = 0; t < 2; t++) begin
      qm_own_token tok;
      if (own_unsent.size() == 0)
        break;
      tok = own_unsent.pop_front();
      tok.sent = 1;
      tok.t_sent = now;
      tok.op = model.partner_token_sent(LINK, tok.queue);
      tokens_sent++;
      if (t == 0) begin
        body[51] = 1;
        body[50:44] = tok.id;
        body[43:34] = tok.queue;
      end else begin
        body[33] = 1;
        body[32:26] = tok.id;
        body[25:16] = tok.queue;
      end
    end
    return make_msg(M_TOKEN, read_count[5:0], body);
  endfunction

  // The tokens waiting in own_unsent, sent at once as raw beats, ahead of what build() would send
  function automatic void send_tokens_now();
    logic [61:0] m;
    while (own_unsent.size() > 0) begin
      m = token_message();
      raw_beats.push_back({2'b11, 1'b1, m[61:31]});
      raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    end
  endfunction

  function automatic bit result_ready(qm_result r);
    if (r.stale)
      return state == S_UP && release_stale;
    return r.ready_at <= now && (!hold_results || results_release > 0);
  endfunction

  // Held results, last checked first
  function automatic void reverse_results();
    qm_result order[$];
    foreach (results[i])
      order.push_front(results[i]);
    results = order;
  endfunction

  function automatic bit results_ready();
    return results.size() > 0 && result_ready(results[0]);
  endfunction

  function automatic logic [61:0] confirm_message();
    logic [52:0] body;
    int count;
    bit first_epoch;
    body = '0;
    count = 0;
    first_epoch = results[0].epoch;
    while (count < 6 && results.size() > 0 && result_ready(results[0]) && results[0].epoch == first_epoch) begin
      qm_result r;
      r = results.pop_front();
      body[48 - 8 * count -: 8] = {r.id[6:0], r.accept};
      if (r.stale)
        stale_sent++;
      else
        model.result_sent(LINK, r.target, r.accept);
      if (hold_results && results_release > 0)
        results_release--;
      results_sent++;
      if (!r.accept)
        rejects_sent++;
      count++;
    end
    body[52] = first_epoch;
    body[51:49] = count;
    return make_msg(M_CONFIRM, read_count[5:0], body);
  endfunction

  function automatic bit depth_ready(output int first, output int second);
    first = -1;
    second = -1;
    foreach (dirty_list[i]) begin
      if (may_report(dirty_list[i])) begin
        if (first < 0)
          first = i;
        else begin
          second = i;
          break;
        end
      end
    end
    return first >= 0;
  endfunction

  function automatic logic [61:0] depth_message(int first_queue, int second_queue);
    logic [52:0] body;
    body = '0;
    body[51:42] = first_queue;
    body[41:26] = plocal[first_queue];
    model.partner_depth_sent(LINK, first_queue, plocal[first_queue]);
    if (second_queue >= 0) begin
      body[52] = 1;
      body[25:16] = second_queue;
      body[15:0] = plocal[second_queue];
      model.partner_depth_sent(LINK, second_queue, plocal[second_queue]);
    end
    return make_msg(M_DEPTH, read_count[5:0], body);
  endfunction

  function automatic bit build(output logic [61:0] m);
    bit credit_ok;
    bit want_token, want_confirm;
    int first, second;
    m = '0;
    case (state)
      S_SYNC: begin
        // The acknowledging INIT leaves at least 8 core cycles after the last one, so that the
        // block's toggle synchronizer sees both. 12 lane cycles give a little margin.
        if ((send_ack1 && init_timer <= 28) || init_timer == 0) begin
          bit ack;
          ack = seen;
          if (ack && !acked) begin
            acked = 1;
            model.link_acked(LINK);
            if (model.link_cert[LINK] != L_UP)
              model.link_set(LINK, L_UNKNOWN, 0);
          end
          m = make_msg(M_INIT, 6'd0, init_body(die, epoch, ack, grant));
          init_timer = 40;
          if (send_ack1) begin
            send_ack1 = 0;
            state = S_UPWAIT;
            upwait_timer = 20;
          end
          return 1;
        end
        return 0;
      end
      S_UP: begin
        credit_ok = ((sent_count - dut_credit) & 63) < dut_grant && pcycle - last_dut_msg <= 8;
        since_refresh++;
        if (credit_ok && refresh_on && since_refresh >= 8 && may_report(refresh_ptr) && may_report(refresh_ptr + 1)) begin
          m = depth_message(refresh_ptr, refresh_ptr + 1);
          refresh_ptr = (refresh_ptr + 2) & 1023;
          since_refresh = 0;
          sent_count++;
          return 1;
        end
        want_token = own_unsent.size() > 0 && !hold_tokens;
        want_confirm = results_ready();
        if (credit_ok && (want_token || want_confirm)) begin
          if (want_token && (!want_confirm || !turn_confirm))
            m = token_message();
          else
            m = confirm_message();
          turn_confirm = ~turn_confirm;
          sent_count++;
          return 1;
        end
        if (credit_ok && depth_ready(first, second)) begin
          int first_queue, second_queue;
          first_queue = dirty_list[first];
          second_queue = (second >= 0) ? dirty_list[second] : -1;
          if (second >= 0)
            dirty_list.delete(second);
          dirty_list.delete(first);
          dirty[first_queue] = 0;
          if (second_queue >= 0)
            dirty[second_queue] = 0;
          m = depth_message(first_queue, second_queue);
          sent_count++;
          return 1;
        end
        m = make_msg(M_CREDIT, read_count[5:0], '0);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Our core side and transmit lane, one step a lane clock
  always @(negedge rx_clk) begin
    pcycle++;
    if (!enabled) begin
      rx_valid <= 0;
      rx_data <= '0;
    end else begin
      case (state)
        S_DOWN: begin
          if (down_timer > 0)
            down_timer--;
          else begin
            state = S_SYNC;
            init_timer = 0;
          end
        end
        S_SYNC: if (init_timer > 0) init_timer--;
        S_UPWAIT: begin
          if (upwait_timer > 0)
            upwait_timer--;
          else begin
            state = S_UP;
            sent_count = 0;
            since_refresh = 0;
            model.link_set(LINK, L_UP, 40);
          end
        end
        default: ;
      endcase

      if (rx_up && fifo.size() > 0 && !hold_reads) begin
        if (read_wait > 0)
          read_wait--;
        else begin
          process(fifo.pop_front());
          read_count++;
          read_wait = read_gap;
        end
      end

      if (state == S_UP) begin
        generate_traffic();
        for (int id = 0; id < 128; id++)
          if (own_by_id[id] != null && own_by_id[id].sent && model.link_cert[LINK] == L_UP &&
              now - own_by_id[id].t_sent == 5000)
            fail($sformatf("link %0d: token id %0d for queue 0x%03h has had no result for 5000 cycles", LINK, id,
                           own_by_id[id].queue));
      end

      if (second_beat) begin
        rx_valid <= 1;
        rx_data <= {1'b0, current[30:0]};
        second_beat = 0;
      end else if (raw_beats.size() > 0 && state == S_UP) begin
        logic [33:0] beat;
        beat = raw_beats.pop_front();
        rx_valid <= beat[33];
        rx_data <= beat[31:0];
        if (beat[32])
          sent_count++;
      end else begin
        logic [61:0] m;
        if (build(m)) begin
          rx_valid <= 1;
          rx_data <= {1'b1, m[61:31]};
          current = m;
          second_beat = 1;
          rx_msgs_total++;
          if (rate_rx_left > 0)
            rate_rx_msgs++;
        end else begin
          rx_valid <= 0;
          rx_data <= '0;
        end
      end

      if (rate_arm_rx) begin
        rate_arm_rx = 0;
        rate_rx_left = 1000;
        rate_rx_msgs = 0;
      end else if (rate_rx_left > 0) begin
        rate_rx_left--;
      end
    end
  end

  // The block's transmit lane, sampled half a cycle after its launch edge
  always @(negedge tx_fclk) begin
    fclk_edges++;
    if (rate_arm_tx) begin
      rate_arm_tx = 0;
      rate_tx_left = 1000;
      rate_tx_msgs = 0;
    end else if (rate_tx_left > 0) begin
      rate_tx_left--;
    end
    // Nothing is judged until the transmit reset has acted, since a netlist starts from any state
    if (!enabled || now <= 20) begin
      holding = 0;
    end else if (tx_valid === 1'b1) begin
      if (tx_data[31]) begin
        if (holding)
          framing_fault("a first beat followed a first beat");
        held = tx_data;
        holding = 1;
      end else if (!holding) begin
        framing_fault("a second beat came without a first beat");
      end else begin
        holding = 0;
        tx_msgs_total++;
        if (rate_tx_left > 0)
          rate_tx_msgs++;
        handle_message({held[30:0], tx_data[30:0]});
      end
    end else begin
      if (tx_valid !== 1'b0 && now > frame_grace_until)
        fail($sformatf("lane tx%0d: valid is unknown", LINK));
      if (holding)
        framing_fault("valid fell between the two beats of a message");
      holding = 0;
    end
  end

endmodule
