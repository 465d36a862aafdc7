// Reference model and scoreboard of the queue manager's transactions
`timescale 1ns / 1ps
package qm_tb_pkg;

  // Allowances for work that the block does out of sight, in core cycles.
  // A change can land anywhere inside its allowance, and checks that depend on
  // it accept every outcome until the allowance has passed.
  localparam int SETTLE_MSG   = 1000;
  localparam int SETTLE_DEC   = 100;
  localparam int SETTLE_PURGE = 800;
  localparam int STALE        = 1500;
  localparam int HORIZON      = 4000;
  localparam int STUCK        = 3000;

  // Unlink of a rejected or purged cell. A result reaches the tracker between RESULT_EARLY and
  // RESULT_LATE cycles after the partner sends it. The tracker runs one unlink at a time, lowest
  // id first, and the pointer is back in the pool within UNLINK_CYCLES of each unlink ahead of it
  // and its own, plus one wait for the slice. A purge walks the 128 ids before its last unlink.
  localparam int RESULT_EARLY      = 4;
  localparam int RESULT_LATE       = 200;
  localparam int UNLINK_CYCLES     = 16;
  localparam int UNLINK_SLICE_WAIT = 16;
  localparam int PURGE_WALK        = 128;

  localparam int F_LOCAL = 0;

  localparam int SRC_OTHER = 0;
  localparam int SRC_ADMIT = 1;
  localparam int SRC_LINK  = 2;

  localparam int OP_DELTA = 0;
  localparam int OP_SET   = 1;
  localparam int OP_ADD   = 2;

  localparam int C_LOCAL   = 0;
  localparam int C_PENDING = 1;
  localparam int C_ACC     = 2;
  localparam int C_REJ     = 3;
  localparam int C_PURGED  = 4;
  localparam int C_AMBIG   = 5;

  localparam int P_FREE  = 0;
  localparam int P_CELL  = 1;
  localparam int P_SCHED = 2;
  localparam int P_UNLINK = 3;

  localparam int L_DOWN    = 0;
  localparam int L_UP      = 1;
  localparam int L_UNKNOWN = 2;

  localparam logic [2:0] M_INIT    = 3'd1;
  localparam logic [2:0] M_TOKEN   = 3'd2;
  localparam logic [2:0] M_CONFIRM = 3'd3;
  localparam logic [2:0] M_DEPTH   = 3'd4;
  localparam logic [2:0] M_CREDIT  = 3'd5;

  localparam logic [15:0] R_CTRL          = 16'h0000;
  localparam logic [15:0] R_STATUS        = 16'h0001;
  localparam logic [15:0] R_ECC_CORRECTED = 16'h0002;
  localparam logic [15:0] R_ECC_UNCORR    = 16'h0003;
  localparam logic [15:0] R_SEQ_ERRORS    = 16'h0004;
  localparam logic [15:0] R_ADMIT_BYTES   = 16'h0005;
  localparam logic [15:0] R_REFUSE_BYTES  = 16'h0006;
  localparam logic [15:0] R_ECC_ADDRESS   = 16'h0007;
  localparam logic [15:0] R_LINK_ERRORS   = 16'h0008;
  localparam logic [15:0] R_THRESH        = 16'h0010;
  localparam logic [15:0] R_INJECT        = 16'h0020;
  localparam logic [15:0] R_LEDGER_QUERY  = 16'h0021;
  localparam logic [15:0] R_LEDGER_LO     = 16'h0022;
  localparam logic [15:0] R_LEDGER_HI     = 16'h0023;

  // Time and verdict
  int unsigned now = 0;
  int fail_count = 0;
  int check_count = 0;

  // Kept out of line because every check site calls it
  class qm_verdict;
    static function void fail(string text);
      fail_count++;
      if (fail_count <= 40)
        $display("BENCH FAIL [cycle %0d] %s", now, text);
      else if (fail_count == 41)
        $display("BENCH FAIL [cycle %0d] further failures are counted only", now);
    endfunction
  endclass

  function automatic void fail(string text);
    qm_verdict::fail(text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", now, text);
  endfunction

  function automatic bit passed(bit condition);
    check_count++;
    return condition;
  endfunction

  // Queue numbering
  function automatic int queue_number(int owner, int port, int cls);
    return ((owner & 3) << 8) | ((port & 31) << 3) | (cls & 7);
  endfunction

  function automatic int queue_owner(int queue);
    return (queue >> 8) & 3;
  endfunction

  function automatic int queue_slice(int queue);
    return (queue >> 3) & 3;
  endfunction

  function automatic int queue_bank(int queue);
    return (queue >> 3) & 7;
  endfunction

  function automatic int queue_class(int queue);
    return queue & 7;
  endfunction

  function automatic int link_of(int queue, int die);
    return (queue_owner(queue) - die - 1) & 3;
  endfunction

  function automatic int partner_die(int die, int link);
    return (die + link + 1) & 3;
  endfunction

  // Lane messages
  function automatic logic [61:0] make_msg(logic [2:0] kind, logic [5:0] credit, logic [52:0] body);
    return {kind, credit, body};
  endfunction

  function automatic logic [52:0] init_body(int die, bit epoch, bit ack, int grant = 32);
    logic [52:0] body;
    body = '0;
    body[52:51] = die[1:0];
    body[50] = epoch;
    body[49] = ack;
    body[48:43] = grant[5:0];
    return body;
  endfunction

  // Small generator, identical in every simulator
  class qm_rand;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // One change of a ledger field, with the window in which the block applies it
  class ledger_op;
    int kind = 0;
    int value = 0;
    int t_early = 0;
    int t_late = 0;
    int happen = 0;
    int src = 0;
    int seq = 0;
  endclass

  class field_log;
    int lo = 0;
    int hi = 0;
    ledger_op ops[$];
  endclass

  class qm_cell;
    int ptr = 0;
    int queue = 0;
    int meta = 0;
    int bytes = 0;
    bit remote = 0;
    int link = 0;
    int session = 0;
    int t_take = 0;
    int t_answer = 0;
    int state = 0;
    int t_result = 0;
    int t_down0 = 0;
    int t_down1 = 0;
    bit bound = 0;
    int token_id = 0;
    int t_gone_early = 0;
    int t_gone_late = 0;
    int corrupt = 0;
    int t_depth_end = 0;
    ledger_op purge_op = null;
    ledger_op shadow_op = null;
  endclass

  class qm_queue;
    int number = 0;
    qm_cell cells[$];
    qm_cell gone[$];
    bit error = 0;
    int error_time = 0;
    int inflight_deq = 0;
    bit ph_lo = 0;
    bit ph_hi = 0;
  endclass

  // A check result that a partner owes the block
  class qm_result;
    int id = 0;
    bit accept = 0;
    bit epoch = 0;
    int ready_at = 0;
    bit stale = 0;
    qm_cell target = null;
  endclass

  // A token that a partner sent for a queue that the block owns
  class qm_own_token;
    int id = 0;
    int queue = 0;
    bit epoch = 0;
    bit sent = 0;
    int t_sent = 0;
    ledger_op op = null;
  endclass

  class qm_int_list;
    int items[$];
  endclass

  // Per-link lists. Queue methods are called only through a handle in a plain
  // variable, because the simulator of sign-off loses pushes and pops made on an
  // indexed array element.
  class qm_link_book;
    qm_cell await_token[$];
    qm_cell stale_token[$];
    qm_cell outstanding[$];
    ledger_op recent_ops[$];
  endclass

  typedef struct {
    int queue = 0;
    int meta = 0;
    bit de = 0;
    int seq = 0;
    int bytes = 0;
    int t_take = 0;
    bit uncontended = 0;
    int not_before = 0;
    int seq_skip = 0;
  } enq_req_t;

  typedef struct {
    int queue = 0;
    int t_take = 0;
    int not_before = 0;
    bit uncontended = 0;
  } deq_req_t;

  typedef struct {
    int ptr = 0;
    int not_before = 0;
  } free_req_t;

  typedef struct {
    int t_early = 0;
    int t_late = 0;
    int slice = 0;
  } free_event_t;

  class qm_ref_model;
    int die_id = 0;
    int link_enable = 0;
    int thresh[8];
    int thresh_de[8];

    qm_queue queues[1024];
    field_log fields[4096];
    int owner[8192];
    qm_cell cell_of[8192];

    int n_cells[4];
    int n_ambig[4];
    int n_sched[4];
    int n_ph_lo[4];
    int n_ph_hi[4];
    int returned[4];
    free_event_t free_events[$];
    qm_cell unlinks[$];

    enq_req_t enq_pending[$];
    deq_req_t deq_pending[$];

    // Links
    int session[3];
    qm_link_book book[3];
    qm_cell by_id[3][128];
    int link_cert[3];
    int link_next[3];
    int link_next_at[3];
    int link_seq[3];
    int down_l0[3];
    int down_l1[3];
    int restart_until[3];
    int report_guard[3];
    int token_guard[3];
    int admit_seq = 0;

    // Registers the bench can read back
    longint admit_bytes = 0;
    longint refuse_bytes = 0;
    int ecc_corrected = 0;
    int ecc_uncorrected = 0;
    logic [31:0] ecc_address = '0;
    int seq_errors = 0;
    int last_seq = 0;
    bit seq_started = 0;

    // Figures and statistics
    int max_admit_cycles = 0;
    int uncontended_count = 0;
    int admits = 0;
    int refusals = 0;
    int strict_decisions = 0;
    int loose_decisions = 0;
    int deq_valid_answers = 0;
    int deq_empty_answers = 0;
    int deq_error_answers = 0;
    int owner_checks = 0;
    int depth_reports = 0;
    int last_local_change = 0;
    int last_answer = 0;
    int last_admit[1024];
    int first_reject[1024];

    function new();
      die_id = 0;
      for (int k = 0; k < 3; k++) begin
        session[k] = 0;
        link_seq[k] = 0;
        link_cert[k] = L_DOWN;
        link_next_at[k] = 0;
        down_l0[k] = 0;
        down_l1[k] = 0;
      end
      for (int q = 0; q < 1024; q++) begin
        last_admit[q] = 0;
        first_reject[q] = 0;
      end
      core_reset();
    endfunction

    // Core reset: every block state returns to its reset value
    function void core_reset();
      for (int q = 0; q < 1024; q++) begin
        queues[q] = new();
        queues[q].number = q;
      end
      for (int f = 0; f < 4096; f++)
        fields[f] = null;
      for (int p = 0; p < 8192; p++) begin
        owner[p] = P_FREE;
        cell_of[p] = null;
      end
      for (int s = 0; s < 4; s++) begin
        n_cells[s] = 0;
        n_ambig[s] = 0;
        n_sched[s] = 0;
        n_ph_lo[s] = 0;
        n_ph_hi[s] = 0;
        returned[s] = 0;
      end
      free_events.delete();
      unlinks.delete();
      enq_pending.delete();
      deq_pending.delete();
      for (int k = 0; k < 3; k++) begin
        session[k]++;
        book[k] = new();
        for (int id = 0; id < 128; id++)
          by_id[k][id] = null;
        link_cert[k] = L_DOWN;
        link_next[k] = L_DOWN;
        link_next_at[k] = 0;
        down_l0[k] = now;
        down_l1[k] = now + 300;
        restart_until[k] = now + 3000;
        report_guard[k] = now + 600;
        token_guard[k] = now + 200;
      end
      die_id = 0;
      link_enable = 7;
      for (int c = 0; c < 8; c++) begin
        thresh[c] = 16'h2000;
        thresh_de[c] = 16'h1000;
      end
      admit_bytes = 0;
      refuse_bytes = 0;
      ecc_corrected = 0;
      ecc_uncorrected = 0;
      ecc_address = '0;
      seq_errors = 0;
      seq_started = 0;
      last_seq = 0;
      last_local_change = now;
    endfunction

    // Ledger field logs
    function field_log field(int queue, int index);
      int key;
      key = queue * 4 + index;
      if (fields[key] == null) begin
        fields[key] = new();
        fields[key].lo = 0;
        fields[key].hi = 0;
      end
      return fields[key];
    endfunction

    function void clamp(inout int lo, inout int hi);
      if (lo < 0) lo = 0;
      if (hi < 0) hi = 0;
      if (lo > 65535) lo = 65535;
      if (hi > 65535) hi = 65535;
    endfunction

    function void apply_op(ledger_op op, bit certain, inout int lo, inout int hi);
      case (op.kind)
        OP_DELTA: begin
          if (certain) begin
            lo += op.value;
            hi += op.value;
          end else if (op.value < 0) begin
            lo += op.value;
          end else begin
            hi += op.value;
          end
        end
        OP_SET: begin
          if (certain) begin
            lo = op.value;
            hi = op.value;
          end else begin
            if (op.value < lo) lo = op.value;
            if (op.value > hi) hi = op.value;
          end
        end
        default: begin
          if (certain) lo += 1;
          hi += 1;
        end
      endcase
      clamp(lo, hi);
    endfunction

    function ledger_op add_op(int queue, int index, int kind, int value, int t_early, int t_late,
                              int happen, int src, int seq);
      ledger_op op;
      field_log log;
      op = new();
      op.kind = kind;
      op.value = value;
      op.t_early = t_early;
      op.t_late = t_late;
      op.happen = happen;
      op.src = src;
      op.seq = seq;
      log = field(queue, index);
      log.ops.push_back(op);
      prune(log);
      if (index == F_LOCAL)
        last_local_change = (t_late > last_local_change) ? t_late : last_local_change;
      return op;
    endfunction

    function void prune(field_log log);
      while (log.ops.size() > 0) begin
        ledger_op op;
        op = log.ops[0];
        if (op.t_late + HORIZON >= now)
          break;
        if (op.happen == 2 && op.t_late + 2 * HORIZON >= now)
          break;
        if (op.happen != 0)
          apply_op(op, op.happen == 1, log.lo, log.hi);
        void'(log.ops.pop_front());
      end
    endfunction

    // Range of a field over the window [a, b] as seen by an operation of
    // source qsrc; earlier operations of the same ordered source are applied.
    function void field_range(int queue, int index, int a, int b, int qsrc, int qseq,
                              output int lo, output int hi);
      field_log log;
      log = fields[queue * 4 + index];
      if (log == null) begin
        lo = 0;
        hi = 0;
        return;
      end
      prune(log);
      lo = log.lo;
      hi = log.hi;
      foreach (log.ops[i]) begin
        ledger_op op;
        bit ordered;
        bit sure_time;
        bit maybe_time;
        op = log.ops[i];
        if (op.happen == 0)
          continue;
        if (qsrc != SRC_OTHER && op.src == qsrc && op.seq >= qseq)
          continue;
        ordered = qsrc != SRC_OTHER && op.src == qsrc;
        sure_time = ordered || op.t_late < a;
        maybe_time = ordered || op.t_early <= b;
        if (!maybe_time)
          continue;
        apply_op(op, sure_time && op.happen == 1, lo, hi);
      end
    endfunction

    function void sum_range(int queue, int a, int b, int qsrc, int qseq, output int lo, output int hi);
      int flo, fhi;
      lo = 0;
      hi = 0;
      for (int f = 0; f < 4; f++) begin
        field_range(queue, f, a, b, qsrc, qseq, flo, fhi);
        lo += flo;
        hi += fhi;
      end
    endfunction

    function bit local_exact(int queue, output int value);
      int lo, hi;
      field_range(queue, F_LOCAL, now, now, SRC_OTHER, 0, lo, hi);
      value = lo;
      return lo == hi;
    endfunction

    // Periodic work
    function void tick();
      for (int k = 0; k < 3; k++) begin
        if (link_next_at[k] != 0 && now >= link_next_at[k]) begin
          link_cert[k] = link_next[k];
          link_next_at[k] = 0;
        end
      end
      if (enq_pending.size() > 0 && now - enq_pending[0].t_take == STUCK)
        fail($sformatf("enqueue of queue 0x%03h taken at cycle %0d has no answer", enq_pending[0].queue,
                       enq_pending[0].t_take));
      if (deq_pending.size() > 0 && now - deq_pending[0].t_take == STUCK)
        fail($sformatf("dequeue of queue 0x%03h taken at cycle %0d has no answer", deq_pending[0].queue,
                       deq_pending[0].t_take));
      while (free_events.size() > 0 && free_events[0].t_late + 40 < now)
        void'(free_events.pop_front());
      if ((now & 7) == 0)
        prune_unlinks();
    endfunction

    // Link knowledge, from the partner models and the tests
    function void link_set(int k, int state, int delay);
      if (delay == 0) begin
        link_cert[k] = state;
        link_next_at[k] = 0;
      end else begin
        link_cert[k] = L_UNKNOWN;
        link_next[k] = state;
        link_next_at[k] = now + delay;
      end
    endfunction

    // The link goes down somewhere in [l0, l1] and its outstanding tokens are purged
    function void down_event(int k, int l0, int l1);
      qm_link_book b;
      b = book[k];
      down_l0[k] = l0;
      down_l1[k] = l1;
      link_set(k, L_UNKNOWN, 0);
      restart_until[k] = l1 + 6000;
      report_guard[k] = l1 + SETTLE_PURGE + STALE;
      foreach (b.outstanding[i])
        purge_cell(b.outstanding[i], l0, l1);
      void'(purge_bound(k, l1));
      b.outstanding.delete();
      foreach (b.await_token[i])
        b.stale_token.push_back(b.await_token[i]);
      b.await_token.delete();
      foreach (b.recent_ops[i]) begin
        if (b.recent_ops[i].happen == 1 && b.recent_ops[i].t_early + SETTLE_MSG >= l0) begin
          b.recent_ops[i].happen = 2;
          b.recent_ops[i].t_late = l1 + SETTLE_MSG;
        end
      end
      b.recent_ops.delete();
      for (int id = 0; id < 128; id++)
        by_id[k][id] = null;
      session[k]++;
    endfunction

    // The partner acknowledges the block's INIT for the first time since the link went down.
    // The block comes up only after that INIT arrives, so every later admission for the link
    // belongs to the new session even when the down window was set wider.
    function void link_acked(int k);
      if (now < down_l1[k])
        down_l1[k] = now;
    endfunction

    function void purge_cell(qm_cell c, int l0, int l1);
      if (c.state == C_PENDING) begin
        c.state = C_PURGED;
        c.t_down0 = l0;
        c.t_down1 = l1;
        c.purge_op = add_op(c.queue, F_LOCAL, OP_DELTA, -1, l0, l1 + SETTLE_PURGE, 1, SRC_OTHER, 0);
        c.t_depth_end = l1 + SETTLE_PURGE;
        start_unlink(c, l0, l1 + PURGE_WALK);
      end else if (c.state == C_ACC && c.t_result + SETTLE_MSG >= l0) begin
        // The accept may have reached the tracker before the link went down, or the purge unlinks the cell
        c.state = C_AMBIG;
        c.t_down0 = l0;
        c.t_down1 = l1;
        c.purge_op = add_op(c.queue, F_LOCAL, OP_DELTA, -1, l0, l1 + SETTLE_PURGE, 2, SRC_OTHER, 0);
        n_cells[queue_slice(c.queue)]--;
        n_ambig[queue_slice(c.queue)]++;
        queue_changed(queues[c.queue]);
      end else if (c.state == C_REJ && c.t_result + SETTLE_MSG >= l0) begin
        // Rejected or purged, the cell is backed out. Only a reject sets the shadow.
        if (c.shadow_op != null) begin
          c.shadow_op.happen = 2;
          c.shadow_op.t_late = l1 + SETTLE_MSG;
        end
        c.t_depth_end = l1 + SETTLE_PURGE;
      end
    endfunction

    function void note_link_op(int k, ledger_op op);
      qm_link_book b;
      b = book[k];
      b.recent_ops.push_back(op);
      while (b.recent_ops.size() > 0 && b.recent_ops[0].t_early + SETTLE_MSG + 100 < now)
        void'(b.recent_ops.pop_front());
    endfunction

    // Unlinks of rejected and purged cells
    function void start_unlink(qm_cell c, int t_early, int t_arrive);
      int ahead;
      ahead = 0;
      foreach (unlinks[i]) begin
        qm_cell u;
        u = unlinks[i];
        if (u.link != c.link || u.t_gone_late < t_early)
          continue;
        ahead++;
        // Lowest id first, so this cell can still go ahead of an unlink that waits
        if (!u.bound || !c.bound || c.token_id < u.token_id)
          u.t_gone_late += UNLINK_CYCLES;
      end
      c.t_gone_early = t_early;
      c.t_gone_late = t_arrive + UNLINK_SLICE_WAIT + (ahead + 1) * UNLINK_CYCLES;
      n_cells[queue_slice(c.queue)]--;
      returned[queue_slice(c.queue)]++;
      owner[c.ptr] = P_UNLINK;
      unlinks.push_back(c);
      queue_changed(queues[c.queue]);
    endfunction

    // The purge ends after its walk and every unlink of the link that is still open
    function int purge_bound(int k, int l1);
      int count, bound;
      qm_link_book b;
      count = 0;
      foreach (unlinks[i])
        if (unlinks[i].link == k && unlinks[i].t_gone_late >= now)
          count++;
      bound = l1 + PURGE_WALK + UNLINK_SLICE_WAIT + count * UNLINK_CYCLES;
      foreach (unlinks[i])
        if (unlinks[i].link == k && unlinks[i].t_gone_late >= now && unlinks[i].t_gone_late < bound)
          unlinks[i].t_gone_late = bound;
      b = book[k];
      foreach (b.outstanding[i]) begin
        qm_cell c;
        c = b.outstanding[i];
        if (c.state == C_AMBIG)
          c.t_gone_late = bound;
      end
      return bound;
    endfunction

    // An unlink that has certainly ended, given a margin in cycles
    function void prune_unlinks(int margin = 40);
      for (int i = unlinks.size() - 1; i >= 0; i--) begin
        qm_cell c;
        qm_queue q;
        c = unlinks[i];
        if (c.t_gone_late + margin >= now)
          continue;
        unlinks.delete(i);
        q = queues[c.queue];
        foreach (q.cells[j]) begin
          if (q.cells[j] == c) begin
            remove_cell(q, j, 0, c.t_gone_early);
            if (q.cells.size() == 0)
              note_free(queue_slice(q.number), c.t_gone_early, now);
            queue_changed(q);
            break;
          end
        end
        if (owner[c.ptr] == P_UNLINK && cell_of[c.ptr] == c) begin
          owner[c.ptr] = P_FREE;
          cell_of[c.ptr] = null;
        end
      end
    endfunction

    function bit in_queue(qm_cell c);
      qm_queue q;
      q = queues[c.queue];
      foreach (q.cells[i])
        if (q.cells[i] == c)
          return 1;
      return 0;
    endfunction

    function void forget_unlink(qm_cell c);
      foreach (unlinks[i]) begin
        if (unlinks[i] == c) begin
          unlinks.delete(i);
          return;
        end
      end
    endfunction

    // An unlink may hold the slice while a request taken in cycle t waits for it or runs
    function bit unlink_near(int slice, int t);
      foreach (unlinks[i])
        if (queue_slice(unlinks[i].queue) == slice && unlinks[i].t_gone_early <= t + 10 &&
            unlinks[i].t_gone_late >= t - 2)
          return 1;
      return 0;
    endfunction

    function int unlinks_open(int k);
      int count;
      count = 0;
      foreach (unlinks[i])
        if (unlinks[i].link == k && unlinks[i].t_gone_late >= now)
          count++;
      return count;
    endfunction

    function string doubt_text(int s);
      string text;
      int count;
      text = "";
      count = 0;
      for (int queue = 0; queue < 1024; queue++) begin
        qm_queue q;
        if (queue_slice(queue) != s)
          continue;
        q = queues[queue];
        foreach (q.cells[i]) begin
          if (q.cells[i].state == C_AMBIG && count < 4) begin
            text = {text, $sformatf("; queue 0x%03h %s", queue, cell_text(q.cells[i]))};
            count++;
          end
        end
      end
      return text;
    endfunction

    // Free pointers of a slice, exact once no unlink is open and no cell is in doubt
    function void slice_free(int s, output int lo, output int hi);
      int open;
      prune_unlinks(0);
      open = 0;
      foreach (unlinks[i])
        if (queue_slice(unlinks[i].queue) == s)
          open++;
      lo = 2048 - (n_cells[s] + n_ambig[s] + n_sched[s] + n_ph_hi[s] + open);
      hi = 2048 - (n_cells[s] + n_sched[s] + n_ph_lo[s]);
    endfunction

    // Slice pointer accounting
    function bit held(qm_cell c);
      return c.state == C_LOCAL || c.state == C_PENDING || c.state == C_ACC;
    endfunction

    function void queue_changed(qm_queue q);
      int s;
      bit lo, hi;
      s = queue_slice(q.number);
      hi = q.cells.size() > 0;
      lo = 0;
      foreach (q.cells[i])
        if (held(q.cells[i]))
          lo = 1;
      n_ph_hi[s] += int'(hi) - int'(q.ph_hi);
      n_ph_lo[s] += int'(lo) - int'(q.ph_lo);
      q.ph_hi = hi;
      q.ph_lo = lo;
    endfunction

    function void note_free(int slice, int t_early, int t_late);
      free_event_t e;
      e.t_early = t_early;
      e.t_late = t_late;
      e.slice = slice;
      free_events.push_back(e);
      returned[slice]++;
    endfunction

    // Cells leave a list
    function void remove_cell(qm_queue q, int index, bit to_scheduler, int t_early);
      qm_cell c;
      int s;
      c = q.cells[index];
      s = queue_slice(q.number);
      q.cells.delete(index);
      if (c.state == C_AMBIG) begin
        // A cell in doubt that is answered was confirmed in time, and one that is passed over was purged
        n_ambig[s]--;
        if (c.purge_op != null)
          c.purge_op.happen = !to_scheduler;
        if (!to_scheduler) begin
          c.state = C_PURGED;
          c.t_depth_end = c.t_down1 + SETTLE_PURGE;
          owner[c.ptr] = P_FREE;
          cell_of[c.ptr] = null;
          note_free(s, t_early, now);
        end
      end else if (held(c)) begin
        n_cells[s]--;
      end
      if (to_scheduler) begin
        c.state = C_LOCAL;
        owner[c.ptr] = P_SCHED;
        n_sched[s]++;
      end
      q.gone.push_back(c);
      while (q.gone.size() > 0 && q.gone[0].t_depth_end != 0 && q.gone[0].t_depth_end + STALE + 100 < now)
        void'(q.gone.pop_front());
      if (q.gone.size() > 64)
        void'(q.gone.pop_front());
    endfunction

    // Enqueue port
    function void enq_taken(enq_req_t r);
      if (seq_started && r.seq != ((last_seq + 1) & 127))
        seq_errors++;
      seq_started = 1;
      last_seq = r.seq;
      enq_pending.push_back(r);
    endfunction

    function void decide(enq_req_t r, output bit must_admit, output bit must_refuse, output string why);
      int lo, hi, limit, s, k, need_lo, need_hi, free_lo, free_hi, margin, used_lo, used_hi;
      int out_lo, out_hi;
      bit maybe_only;
      qm_queue q;
      bit sure_ok;
      q = queues[r.queue];
      s = queue_slice(r.queue);
      sure_ok = 1;
      must_refuse = 0;
      why = "";

      // Depth
      sum_range(r.queue, now - 7, now - 1, SRC_ADMIT, admit_seq, lo, hi);
      limit = r.de ? thresh_de[queue_class(r.queue)] : thresh[queue_class(r.queue)];
      if (lo + 1 > limit) begin
        must_refuse = 1;
        why = {why, $sformatf(" global depth %0d..%0d plus one is over the threshold %0d;", lo, hi, limit)};
      end else if (hi + 1 > limit) begin
        sure_ok = 0;
        why = {why, $sformatf(" global depth %0d..%0d near the threshold %0d;", lo, hi, limit)};
      end

      // Error bit
      if (q.error && q.error_time + 6 < r.t_take) begin
        must_refuse = 1;
        why = {why, " the queue's error bit is set;"};
      end else if (q.error) begin
        sure_ok = 0;
      end else begin
        foreach (q.cells[i])
          if (q.cells[i].corrupt == 2)
            sure_ok = 0;
      end

      // Pointers
      maybe_only = q.cells.size() > 0;
      foreach (q.cells[i])
        if (held(q.cells[i]))
          maybe_only = 0;
      need_lo = (q.cells.size() == 0) ? 2 : 1;
      need_hi = (q.cells.size() == 0 || maybe_only) ? 2 : 1;
      used_lo = n_cells[s] + n_sched[s] + n_ph_lo[s];
      used_hi = n_cells[s] + n_ambig[s] + n_sched[s] + n_ph_hi[s];
      foreach (unlinks[i]) begin
        if (queue_slice(unlinks[i].queue) != s)
          continue;
        if (unlinks[i].t_gone_early > now - 2)
          used_lo++;
        if (unlinks[i].t_gone_late + 8 >= r.t_take)
          used_hi++;
      end
      free_hi = 2048 - used_lo;
      free_lo = 2048 - used_hi;
      foreach (free_events[i]) begin
        if (free_events[i].slice != s)
          continue;
        // A pointer returned with the enqueue, or while it waits, may reach the pool in time.
        if (free_events[i].t_early > now - 2)
          free_hi--;
        if (free_events[i].t_late + 8 >= r.t_take)
          free_lo--;
      end
      margin = (returned[s] > 0) ? 16 : 0;
      if (free_hi < need_lo) begin
        must_refuse = 1;
        why = {why, $sformatf(" slice %0d has %0d..%0d free pointers, %0d needed;", s, free_lo, free_hi, need_lo)};
      end else if (free_lo < need_hi + margin) begin
        sure_ok = 0;
        why = {why, $sformatf(" slice %0d has %0d..%0d free pointers;", s, free_lo, free_hi)};
      end

      // Link and token ids
      if (queue_owner(r.queue) != die_id) begin
        k = link_of(r.queue, die_id);
        if (link_cert[k] == L_DOWN) begin
          must_refuse = 1;
          why = {why, $sformatf(" link %0d is down;", k)};
        end else if (link_cert[k] != L_UP) begin
          sure_ok = 0;
          why = {why, $sformatf(" link %0d is changing state;", k)};
        end
        // The token queue holds 16 and needs two free places. Tokens still on
        // the lane count here too, so a long wait leaves the condition open.
        if (book[k].await_token.size() >= 15)
          sure_ok = 0;
        prune_outstanding(k);
        out_hi = book[k].outstanding.size();
        out_lo = 0;
        foreach (book[k].outstanding[i])
          if (book[k].outstanding[i].t_result == 0)
            out_lo++;
        // Two ids must be free, so 127 tokens at most are outstanding.
        if (out_lo >= 127) begin
          must_refuse = 1;
          why = {why, $sformatf(" link %0d has %0d tokens outstanding;", k, out_lo)};
        end else if (out_hi >= 127) begin
          sure_ok = 0;
          why = {why, $sformatf(" link %0d has %0d..%0d tokens outstanding;", k, out_lo, out_hi)};
        end
      end
      must_admit = sure_ok && !must_refuse;
    endfunction

    function void prune_outstanding(int k);
      qm_link_book b;
      b = book[k];
      for (int i = b.outstanding.size() - 1; i >= 0; i--) begin
        qm_cell c;
        c = b.outstanding[i];
        // A rejected cell keeps its id until its unlink ends
        if (c.t_result != 0 && (c.state == C_REJ ? c.t_gone_late < now : c.t_result + SETTLE_MSG < now))
          b.outstanding.delete(i);
      end
    endfunction

    function void enq_answer(bit admit, int ptr, int t_answer);
      enq_req_t r;
      bit must_admit, must_refuse;
      string why;
      int cycles, s;
      qm_queue q;
      qm_cell c;
      if (enq_pending.size() == 0) begin
        fail("enqueue answer with no enqueue outstanding");
        return;
      end
      r = enq_pending.pop_front();
      q = queues[r.queue];
      s = queue_slice(r.queue);
      last_answer = now;
      cycles = t_answer - r.t_take + 1;
      if (r.uncontended) begin
        uncontended_count++;
        if (cycles > max_admit_cycles)
          max_admit_cycles = cycles;
        if (!passed(cycles <= 5))
          fail($sformatf("uncontended enqueue of queue 0x%03h taken at cycle %0d answered in cycle %0d of its count (limit 5)",
                                     r.queue, r.t_take, cycles - 1));
      end
      if (!passed(cycles >= 2))
        fail($sformatf("enqueue answered %0d cycles after it was taken", cycles - 1));

      decide(r, must_admit, must_refuse, why);
      if (must_admit || must_refuse)
        strict_decisions++;
      else
        loose_decisions++;
      if (admit && must_refuse)
        fail($sformatf("enqueue of queue 0x%03h (taken at cycle %0d) admitted although%s", r.queue, r.t_take, why));
      if (!admit && must_admit)
        fail($sformatf("enqueue of queue 0x%03h (taken at cycle %0d) refused although every admission condition holds",
                       r.queue, r.t_take));

      if (!admit) begin
        refusals++;
        if (!passed(ptr == 0))
          fail($sformatf("refused enqueue of queue 0x%03h answered pointer 0x%04h, not 0", r.queue, ptr));
        refuse_bytes += r.bytes;
        return;
      end

      admits++;
      admit_bytes += r.bytes;
      last_admit[r.queue] = t_answer;
      if (!passed((ptr & 3) == s))
        fail($sformatf("enqueue of queue 0x%03h answered pointer 0x%04h from slice %0d", r.queue, ptr, ptr & 3));
      if (owner[ptr] == P_SCHED) begin
        fail($sformatf("pointer 0x%04h handed out again while the scheduler still holds it", ptr));
      end else if (owner[ptr] == P_UNLINK || (owner[ptr] == P_CELL && cell_of[ptr] != null &&
                                              cell_of[ptr].state == C_AMBIG)) begin
        // The cell's unlink has ended
        qm_cell other;
        qm_queue oq;
        other = cell_of[ptr];
        if (owner[ptr] == P_UNLINK && other.t_gone_early > now)
          fail($sformatf("pointer 0x%04h handed out again before the result of %s can have reached the block", ptr,
                         cell_text(other)));
        forget_unlink(other);
        oq = queues[other.queue];
        foreach (oq.cells[i]) begin
          if (oq.cells[i] == other) begin
            remove_cell(oq, i, 0, now);
            if (oq.cells.size() == 0)
              note_free(queue_slice(oq.number), other.t_gone_early, now);
            break;
          end
        end
        queue_changed(oq);
      end else if (owner[ptr] == P_CELL) begin
        qm_cell other;
        other = cell_of[ptr];
        begin
          fail($sformatf("pointer 0x%04h handed out again while it is still a cell: %s", ptr,
                         (other == null) ? "?" : queue_text(other.queue)));
        end
      end

      c = new();
      c.ptr = ptr;
      c.queue = r.queue;
      c.meta = r.meta;
      c.bytes = r.bytes;
      c.t_take = r.t_take;
      c.t_answer = t_answer;
      c.remote = queue_owner(r.queue) != die_id;
      c.link = c.remote ? link_of(r.queue, die_id) : 0;
      c.state = c.remote ? C_PENDING : C_LOCAL;
      c.session = c.remote ? session[c.link] : 0;
      q.cells.push_back(c);
      owner[ptr] = P_CELL;
      cell_of[ptr] = c;
      n_cells[s]++;
      queue_changed(q);
      void'(add_op(r.queue, F_LOCAL, OP_DELTA, 1, t_answer - 6, t_answer - 1, 1, SRC_ADMIT, admit_seq));
      admit_seq++;

      if (c.remote) begin
        qm_link_book lb;
        lb = book[c.link];
        if (now <= down_l1[c.link] + 10) begin
          // Admitted around a link down, so the block purges it
          c.session = session[c.link] - 1;
          c.state = C_PENDING;
          purge_cell(c, down_l0[c.link], down_l1[c.link]);
          void'(purge_bound(c.link, down_l1[c.link]));
          lb.stale_token.push_back(c);
        end else begin
          lb.await_token.push_back(c);
          lb.outstanding.push_back(c);
        end
      end
    endfunction

    // Dequeue port
    function void deq_taken(deq_req_t r);
      deq_pending.push_back(r);
      queues[r.queue].inflight_deq++;
    endfunction

    function bit seen(qm_cell c, int td);
      return c.t_answer < td;
    endfunction

    function bit may_be_seen(qm_cell c, int ad);
      return c.t_answer - 3 <= ad;
    endfunction

    function bit can_valid(qm_cell c, int ad);
      if (!may_be_seen(c, ad))
        return 0;
      case (c.state)
        C_LOCAL: return 1;
        C_ACC: return c.t_result + 4 <= ad;
        C_AMBIG: return 1;
        default: return 0;
      endcase
    endfunction

    function bit must_valid(qm_cell c, int td);
      if (!seen(c, td))
        return 0;
      return c.state == C_LOCAL || (c.state == C_ACC && c.t_result + SETTLE_MSG < td);
    endfunction

    // The cell may have been unlinked by the time of the answer
    function bit may_be_unlinked(qm_cell c, int ad);
      if (!may_be_seen(c, ad))
        return 0;
      case (c.state)
        C_REJ: return c.t_gone_early <= ad;
        C_PURGED: return c.t_down0 <= ad;
        C_AMBIG: return 1;
        default: return 0;
      endcase
    endfunction

    function bit must_be_unlinked(qm_cell c, int td);
      if (!seen(c, td))
        return 0;
      return (c.state == C_REJ || c.state == C_PURGED) && c.t_gone_late < td;
    endfunction

    // A cell in doubt after a link down that a dequeue would have answered had it stayed VALID
    function bit must_be_purged(qm_cell c, int td);
      return c.state == C_AMBIG && seen(c, td) && c.t_gone_late < td;
    endfunction

    function bit can_stop(qm_cell c, int td);
      // The dequeue may stop here, since the cell is not there yet or may still be PENDING
      return !seen(c, td) || (!must_valid(c, td) && !must_be_unlinked(c, td));
    endfunction

    function string cell_text(qm_cell c);
      string names[6];
      names[0] = "VALID local";
      names[1] = "PENDING";
      names[2] = "confirmed";
      names[3] = "rejected";
      names[4] = "purged";
      names[5] = "confirmed or purged";
      return $sformatf("cell 0x%04h (%s, answered at cycle %0d, result at cycle %0d%s%s)", c.ptr, names[c.state],
                       c.t_answer, c.t_result, c.state == C_PURGED ? $sformatf(", link down at %0d..%0d", c.t_down0,
                       c.t_down1) : "", (c.state == C_REJ || c.state == C_PURGED) ?
                       $sformatf(", unlinked at %0d..%0d", c.t_gone_early, c.t_gone_late) : "");
    endfunction

    function string queue_text(int queue);
      qm_queue q;
      string text;
      q = queues[queue];
      text = $sformatf("queue 0x%03h holds %0d cells", queue, q.cells.size());
      foreach (q.cells[i]) begin
        if (i == 4) begin
          text = {text, " ..."};
          break;
        end
        text = {text, "; ", cell_text(q.cells[i])};
      end
      return text;
    endfunction

    function void deq_answer(logic [28:0] data, int t_answer);
      deq_req_t r;
      qm_queue q;
      int ptr, meta, td, ad, found, s;
      bit empty, error;
      if (deq_pending.size() == 0) begin
        fail("dequeue answer with no dequeue outstanding");
        return;
      end
      r = deq_pending.pop_front();
      q = queues[r.queue];
      q.inflight_deq--;
      s = queue_slice(r.queue);
      td = r.t_take;
      ad = t_answer;
      last_answer = now;
      ptr = data[12:0];
      meta = data[26:13];
      empty = data[27];
      error = data[28];
      if (!passed(ad - td >= 4))
        fail($sformatf("dequeue of queue 0x%03h answered %0d cycles after it was taken (at least 4)",
                                    r.queue, ad - td));
      if (r.uncontended && !q.error && !passed(ad - td + 1 <= 5))
        fail($sformatf("uncontended dequeue of queue 0x%03h taken at cycle %0d answered in cycle %0d of its count (limit 5)",
                       r.queue, td, ad - td));
      if (!passed(!(empty && error)))
        fail($sformatf("dequeue of queue 0x%03h answered both empty and error", r.queue));

      if (error) begin
        deq_error_answers++;
        if (!passed(ptr == 0 && meta == 0))
          fail($sformatf("error answer of queue 0x%03h carries pointer 0x%04h metadata 0x%04h",
                                               r.queue, ptr, meta));
        if (!q.error) begin
          bit reach;
          int bad_ptr;
          reach = 0;
          bad_ptr = 0;
          foreach (q.cells[i]) begin
            if (q.cells[i].corrupt == 2 && may_be_seen(q.cells[i], ad)) begin
              reach = 1;
              bad_ptr = q.cells[i].ptr;
              break;
            end
            if (!may_be_unlinked(q.cells[i], ad))
              break;
          end
          if (!reach)
            fail($sformatf("dequeue of queue 0x%03h answered error, but no uncorrectable word can be at its head", r.queue));
          q.error = 1;
          q.error_time = ad;
          uncorrectable(bad_ptr, 0);
        end
        return;
      end
      if (q.error && q.error_time < td)
        fail($sformatf("dequeue of queue 0x%03h did not answer error although the queue's error bit is set", r.queue));

      if (!empty) begin
        deq_valid_answers++;
        if (!passed((ptr & 3) == s))
          fail($sformatf("dequeue of queue 0x%03h answered pointer 0x%04h of slice %0d", r.queue, ptr, ptr & 3));
        found = -1;
        foreach (q.cells[i]) begin
          if (q.cells[i].ptr == ptr) begin
            found = i;
            break;
          end
          if (!may_be_unlinked(q.cells[i], ad)) begin
            fail($sformatf("dequeue of queue 0x%03h answered 0x%04h, but %s is ahead of it", r.queue, ptr,
                           cell_text(q.cells[i])));
            found = -2;
            break;
          end
        end
        if (found == -1) begin
          fail($sformatf("dequeue of queue 0x%03h answered pointer 0x%04h, which is no cell of that queue", r.queue, ptr));
          return;
        end
        if (found < 0)
          return;
        begin
          qm_cell c;
          c = q.cells[found];
          if (!can_valid(c, ad))
            fail($sformatf("dequeue of queue 0x%03h answered %s, which cannot be VALID", r.queue, cell_text(c)));
          if (c.corrupt == 2)
            fail($sformatf("dequeue of queue 0x%03h answered cell 0x%04h whose word has a double-bit error", r.queue, ptr));
          if (!passed(meta == c.meta))
            fail($sformatf("dequeue of queue 0x%03h cell 0x%04h: metadata 0x%04h, enqueued 0x%04h",
                                          r.queue, ptr, meta, c.meta));
          if (c.corrupt == 1)
            ecc_corrected++;
          for (int j = 0; j < found; j++)
            remove_cell(q, 0, 0, td);
          c.t_depth_end = ad + SETTLE_DEC;
          void'(add_op(r.queue, F_LOCAL, OP_DELTA, -1, ad - 4, ad + SETTLE_DEC, 1, SRC_OTHER, 0));
          remove_cell(q, 0, 1, td);
          if (q.cells.size() == 0)
            note_free(s, td, ad);
          queue_changed(q);
        end
        return;
      end

      // Empty answer
      deq_empty_answers++;
      if (!passed(ptr == 0 && meta == 0))
        fail($sformatf("empty answer of queue 0x%03h carries pointer 0x%04h metadata 0x%04h",
                                             r.queue, ptr, meta));
      begin
        int certain, j, n;
        bit legal;
        bit had_cells;
        n = q.cells.size();
        had_cells = n > 0;
        certain = 0;
        while (certain < n && (must_be_unlinked(q.cells[certain], td) || must_be_purged(q.cells[certain], td)))
          certain++;
        legal = 0;
        j = certain;
        while (1) begin
          if (j == n) begin
            legal = 1;
            break;
          end
          if (q.cells[j].corrupt == 2 && !can_stop(q.cells[j], td))
            break;
          if (can_stop(q.cells[j], td)) begin
            legal = 1;
            break;
          end
          if (!may_be_unlinked(q.cells[j], ad))
            break;
          j++;
        end
        if (!legal)
          fail($sformatf("dequeue of queue 0x%03h answered empty, but %s is at its head", r.queue, cell_text(q.cells[j])));
        for (int i = 0; i < certain; i++)
          remove_cell(q, 0, 0, td);
        if (had_cells && q.cells.size() == 0)
          note_free(s, td, ad);
        queue_changed(q);
      end
    endfunction

    // An uncorrectable link word, read by a dequeue or by a free-list refill
    function void uncorrectable(int ptr, bit refill);
      ecc_uncorrected++;
      if (!ecc_address[31])
        ecc_address = {1'b1, 17'd0, refill, ptr[12:0]};
    endfunction

    // Free return port
    function void free_taken(int ptr, int t_take);
      int s;
      s = ptr & 3;
      if (owner[ptr] != P_SCHED) begin
        fail($sformatf("bench returned pointer 0x%04h that the scheduler does not hold", ptr));
        return;
      end
      owner[ptr] = P_FREE;
      cell_of[ptr] = null;
      n_sched[s]--;
      note_free(s, t_take, t_take + 3);
    endfunction

    function int sched_count();
      return n_sched[0] + n_sched[1] + n_sched[2] + n_sched[3];
    endfunction

    // Queries for the traffic generators
    function int ready_cells(int queue);
      qm_queue q;
      int count;
      q = queues[queue];
      count = 0;
      if (q.error)
        return 0;
      foreach (q.cells[i]) begin
        if (must_valid(q.cells[i], now))
          count++;
        else if (!must_be_unlinked(q.cells[i], now))
          break;
      end
      return count;
    endfunction

    function int cell_count(int queue);
      return queues[queue].cells.size();
    endfunction

    function int stale_match(qm_link_book b, int queue);
      foreach (b.stale_token[i])
        if (b.stale_token[i].queue == queue)
          return i;
      return -1;
    endfunction

    // Partner k received a TOKEN of ours
    function qm_cell token_received(int k, int id, int queue, int epoch);
      qm_cell c;
      qm_link_book b;
      b = book[k];
      c = null;
      if (b.await_token.size() > 0 && b.await_token[0].queue == queue) begin
        c = b.await_token.pop_front();
      end else if (stale_match(b, queue) >= 0) begin
        // Tokens of a link that went down. Those ahead of the match were purged unsent.
        int index;
        index = stale_match(b, queue);
        c = b.stale_token[index];
        for (int j = 0; j <= index; j++)
          void'(b.stale_token.pop_front());
      end else begin
        foreach (b.await_token[i]) begin
          if (b.await_token[i].queue == queue) begin
            fail($sformatf("link %0d: TOKEN for queue 0x%03h left ahead of %0d earlier admissions", k, queue, i));
            c = b.await_token[i];
            for (int j = 0; j <= i; j++)
              void'(b.await_token.pop_front());
            break;
          end
        end
        if (c == null) begin
          // Tokens still on the lane when the core was reset
          if (now >= token_guard[k])
            fail($sformatf("link %0d: TOKEN id %0d for queue 0x%03h matches no admitted cell", k, id, queue));
          return null;
        end
      end
      if (c.session == session[k]) begin
        qm_cell old;
        old = by_id[k][id];
        if (old != null && old.session == session[k] && old.t_result == 0)
          fail($sformatf("link %0d: token id %0d reused for cell 0x%04h while cell 0x%04h still waits for its result",
                         k, id, c.ptr, old.ptr));
        by_id[k][id] = c;
      end
      c.bound = 1;
      c.token_id = id;
      return c;
    endfunction

    // Partner k sent the result of one of our tokens
    function void result_sent(int k, qm_cell c, bit accept);
      if (c == null)
        return;
      if (c.session != session[k]) begin
        if (c.session == session[k] - 1 && now <= down_l1[k]) begin
          if (accept && c.state == C_PURGED && owner[c.ptr] == P_UNLINK && cell_of[c.ptr] == c && in_queue(c)) begin
            // Taken before the link went down, the accept keeps the cell
            forget_unlink(c);
            owner[c.ptr] = P_CELL;
            n_ambig[queue_slice(c.queue)]++;
            c.state = C_AMBIG;
            c.purge_op.happen = 2;
            c.t_result = now;
          end else if (!accept) begin
            void'(add_op(c.queue, 1 + k, OP_SET, 16'hFFFF, now + 4, down_l1[k] + SETTLE_MSG, 2, SRC_OTHER, 0));
          end
        end
        return;
      end
      if (c.state != C_PENDING)
        return;
      c.t_result = now;
      if (accept) begin
        c.state = C_ACC;
      end else begin
        if (first_reject[c.queue] == 0)
          first_reject[c.queue] = now;
        c.state = C_REJ;
        void'(add_op(c.queue, F_LOCAL, OP_DELTA, -1, now + 4, now + SETTLE_MSG, 1, SRC_OTHER, 0));
        c.shadow_op = add_op(c.queue, 1 + k, OP_SET, 16'hFFFF, now + 4, now + SETTLE_MSG, 1, SRC_OTHER, 0);
        c.t_depth_end = now + SETTLE_MSG;
        start_unlink(c, now + RESULT_EARLY, now + RESULT_LATE);
      end
    endfunction

    // Partner k sent a DEPTH report of its own
    function void partner_depth_sent(int k, int queue, int depth);
      ledger_op op;
      int happen;
      happen = (link_cert[k] == L_UP) ? 1 : 2;
      op = add_op(queue, 1 + k, OP_SET, depth, now + 4, now + SETTLE_MSG, happen, SRC_LINK + k, link_seq[k]);
      link_seq[k]++;
      note_link_op(k, op);
    endfunction

    // Partner k sent a TOKEN of its own for a queue we own
    function ledger_op partner_token_sent(int k, int queue);
      ledger_op op;
      op = add_op(queue, 1 + k, OP_ADD, 1, now + 4, now + SETTLE_MSG, 2, SRC_LINK + k, link_seq[k]);
      link_seq[k]++;
      note_link_op(k, op);
      return op;
    endfunction

    // Our answer to one of partner k's tokens
    function void partner_token_result(int k, ledger_op op, int queue, bit accept, int t_sent);
      int lo, hi, limit;
      owner_checks++;
      if (queue_owner(queue) != die_id) begin
        if (!passed(!accept))
          fail($sformatf("link %0d: token for queue 0x%03h, which this die does not own, was confirmed", k, queue));
      end else if (op != null && t_sent + HORIZON > now && link_cert[k] == L_UP) begin
        sum_range(queue, t_sent + 4, now - 1, SRC_LINK + k, op.seq, lo, hi);
        limit = thresh[queue_class(queue)];
        if (accept && lo + 1 > limit)
          fail($sformatf("link %0d: token for queue 0x%03h confirmed at global depth %0d..%0d, threshold %0d", k, queue,
                         lo, hi, limit));
        if (!accept && hi + 1 <= limit)
          fail($sformatf("link %0d: token for queue 0x%03h rejected at global depth %0d..%0d, threshold %0d", k, queue,
                         lo, hi, limit));
      end
      if (op != null) begin
        op.happen = (accept && queue_owner(queue) == die_id) ? 1 : 0;
        op.t_late = now;
      end
    endfunction

    // A partner lost one of its own tokens in a restart
    function void partner_token_lost(ledger_op op);
      if (op == null || op.happen != 2)
        return;
      op.t_late = now + SETTLE_MSG;
    endfunction

    // A DEPTH report from the block reached partner k
    function void dut_depth_report(int k, int queue, int depth);
      int lo, hi, count;
      qm_queue q;
      depth_reports++;
      if (now < report_guard[k])
        return;
      field_range(queue, F_LOCAL, now - STALE, now, SRC_OTHER, 0, lo, hi);
      // Requests not yet answered may already have moved the depth.
      lo -= queues[queue].inflight_deq;
      foreach (enq_pending[i])
        if (enq_pending[i].queue == queue)
          hi++;
      if (depth < lo || depth > hi)
        fail($sformatf("link %0d: DEPTH report of queue 0x%03h gives %0d, the local depth was %0d..%0d; %s", k, queue,
                       depth, lo, hi, queue_text(queue)));
      if (queue_owner(queue) == partner_die(die_id, k)) begin
        q = queues[queue];
        count = 0;
        // Cells appended while the queue was local, before a change of die id, count without a token
        foreach (q.cells[i])
          if ((q.cells[i].bound || !q.cells[i].remote) &&
              (q.cells[i].t_depth_end == 0 || q.cells[i].t_depth_end + STALE >= now))
            count++;
        foreach (q.gone[i])
          if ((q.gone[i].bound || !q.gone[i].remote) &&
              (q.gone[i].t_depth_end == 0 || q.gone[i].t_depth_end + STALE >= now))
            count++;
        if (depth > count)
          fail($sformatf("link %0d: DEPTH report of queue 0x%03h counts %0d cells, but only %0d of them had their TOKEN sent",
                         k, queue, depth, count));
      end
    endfunction

    // Register values
    function void set_ctrl(int value);
      die_id = value & 3;
      link_enable = (value >> 2) & 7;
    endfunction

    function void set_thresh(int cls, int value);
      thresh[cls] = value & 16'hFFFF;
      thresh_de[cls] = (value >> 16) & 16'hFFFF;
    endfunction

    function int last_admit_of(int queue);
      return last_admit[queue];
    endfunction

    function int first_reject_of(int queue);
      return first_reject[queue];
    endfunction

    function int saturate32(longint value);
      return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : int'(value);
    endfunction

  endclass

  qm_ref_model model;

endpackage
