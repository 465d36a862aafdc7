// A slice keeps 256 queues and 2,048 cells. An operation issued in cycle t reads the
// head/tail table in t, uses the link memory in t+1 (dequeue) or t+2 (append) and writes
// the table back in t+3, and the next operation on the same queue takes the word from the
// stage ahead of it. An unlink takes a rejected cell out of its list: it reads the cell's
// neighbours in t+1 and t+2, rewrites a VALID predecessor in t+3 and writes the table in t+4,
// and the slice takes nothing new until then.
module qm_slice #(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic                 sweep_active,
  input  logic [7:0]           sweep_addr,

  output logic                 op_ready,
  output logic                 deq_room,
  output logic                 enq_room,
  output logic                 unlink_room,
  input  logic                 op_valid,
  input  logic                 op_dequeue,
  input  logic                 op_unlink,
  input  logic [7:0]           op_addr,
  input  logic [12:0]          op_cell,
  input  logic [12:0]          op_next,
  input  logic [12:0]          op_prev,
  input  logic [1:0]           op_link,

  output logic                 pointers_ok,
  input  logic                 append_admit,
  input  logic [13:0]          append_meta,
  input  logic                 append_pending,
  input  logic [6:0]           append_id,
  output logic [12:0]          append_cell,
  output logic [12:0]          append_next,
  output logic [12:0]          append_prev,

  output logic                 answer_valid,
  output logic [28:0]          answer_data,

  output logic                 unlink_done,
  output logic [1:0]           unlink_link,
  output logic                 fix_next_valid,
  output logic [6:0]           fix_next_id,
  output logic [12:0]          fix_next_value,
  output logic                 fix_prev_valid,
  output logic [6:0]           fix_prev_id,
  output logic [12:0]          fix_prev_value,

  output logic                 dec_valid,
  output logic [9:0]           dec_queue,
  input  logic                 dec_grant,

  output logic                 free_room,
  input  logic                 free_valid,
  input  logic [10:0]          free_row,

  input  logic [2:0]           confirm_valid,
  input  logic [2:0][10:0]     confirm_row,
  input  logic [2:0][31:0]     confirm_word,
  output logic [2:0]           confirm_grant,

  input  logic                 inject_active,
  input  logic [38:0]          inject_mask,
  output logic                 inject_fire,

  output logic                 ecc_corrected,
  output logic [1:0]           ecc_uncorrected,
  output logic                 ecc_find,
  output logic                 ecc_find_refill,
  output logic [12:0]          ecc_find_pointer
);

  import qm_pkg::*;

  // Dequeues, unlinks and free returns stop at 10 rows and not at 16. An unlink can return
  // two rows in one cycle and a dequeue one, an operation can be under way when the next one
  // issues, and those returns cannot wait. Spills start one row below the stop, so that a
  // queue dequeued every second cycle, whose cells come back one every second cycle, never
  // meets the stop.
  localparam logic [4:0] POOL_STOP = 5'd10;
  localparam logic [4:0] POOL_SPILL = 5'd9;
  localparam logic [4:0] POOL_REFILL = 5'd8;

  // A word whose head equals its tail holds no list: all zeros is an empty queue and last
  // row 1 marks a queue in error. Both have even parity.
  localparam logic [33:0] EMPTY_WORD = 34'h0;
  localparam logic [33:0] ERROR_WORD = 34'h3;

  function automatic logic [9:0] queue_of(input logic [7:0] addr);
    queue_of = {addr[7:3], SLICE, addr[2:0]};
  endfunction

  function automatic logic [2:0] tag_of(input logic [7:0] addr);
    tag_of = queue_tag(queue_of(addr));
  endfunction

  function automatic logic [33:0] table_word(input logic [12:0] head, input logic [12:0] tail,
                                              input logic [12:0] last, input logic empty,
                                              input logic error);
    if (error) begin
      table_word = ERROR_WORD;
    end else if (empty) begin
      table_word = EMPTY_WORD;
    end else begin
      table_word = {head[12:2], tail[12:2], last[12:2], ^{head[12:2], tail[12:2], last[12:2]}};
    end
  endfunction

  // Issue
  logic issued_last;
  logic unlink_busy;
  logic issue, issue_unlink;

  assign issue = op_valid;
  assign issue_unlink = op_valid && op_unlink;
  assign op_ready = !issued_last && !unlink_busy && !sweep_active;

  // Pipeline registers
  logic        s1_valid, s1_dequeue, s1_unlink;
  logic [7:0]  s1_addr;
  logic [12:0] s1_cell, s1_next, s1_prev;
  logic [1:0]  s1_link;
  logic        s1_from_s3, s1_from_back;

  logic        s2_valid, s2_dequeue, s2_unlink;
  logic [7:0]  s2_addr;
  logic [12:0] s2_head, s2_tail, s2_last;
  logic        s2_empty, s2_error, s2_parity, s2_read;
  logic [12:0] s2_cell, s2_next, s2_prev;
  logic [1:0]  s2_link;
  logic        s2_at_head, s2_next_tail, s2_at_last;

  logic        s3_valid, s3_dequeue, s3_unlink;
  logic [7:0]  s3_addr;
  logic [12:0] s3_head, s3_tail, s3_last;
  logic        s3_empty, s3_error, s3_parity, s3_read;
  logic [31:0] s3_data;
  logic        s3_double;
  logic [12:0] s3_cell, s3_next, s3_prev;
  logic [1:0]  s3_link;
  logic        s3_at_head, s3_next_tail, s3_at_last;

  logic        s4_valid;
  logic [7:0]  s4_addr;
  logic [12:0] s4_head, s4_tail, s4_last;
  logic        s4_error;
  logic [12:0] s4_cell, s4_next, s4_prev;
  logic [1:0]  s4_link;
  logic        s4_at_head, s4_next_tail, s4_at_last;
  logic        s4_prev_used, s4_prev_bad, s4_prev_pending;
  logic [6:0]  s4_prev_id;
  logic [31:0] s4_data;
  logic        s4_double;

  logic        back_valid, back_defer;
  logic [7:0]  back_addr;
  logic [12:0] back_head, back_tail, back_last;
  logic        back_empty, back_error;

  assign unlink_busy = (s2_valid && s2_unlink) || (s3_valid && s3_unlink) || s4_valid;

  // Head/tail table
  logic        table_ce, table_we;
  logic [7:0]  table_addr;
  logic [33:0] table_wdata, table_rdata;

  qm_sram_256x34 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Dequeue or append in s3
  logic [12:0] s3_link_next;
  logic [1:0]  s3_state;
  logic        s3_final;
  logic        s3_bad;
  logic        s3_is_valid;
  logic [12:0] new_head, new_tail, new_last;
  logic        new_empty, new_error;

  assign s3_link_next = s3_data[31:19];
  assign s3_state = s3_data[4:3];
  assign s3_final = s3_link_next == s3_tail;
  assign s3_bad = s3_double || s3_state == STATE_FREE || s3_state == STATE_SKIP || s3_data[2:0] != tag_of(s3_addr);
  assign s3_is_valid = s3_read && !s3_bad && s3_state == STATE_VALID;

  always_comb begin
    new_head = s3_head;
    new_tail = s3_tail;
    new_last = s3_last;
    new_empty = s3_empty;
    new_error = s3_error;
    if (s3_dequeue) begin
      new_head = s3_is_valid ? s3_link_next : s3_head;
      new_empty = s3_empty || (s3_is_valid && s3_final);
      new_error = s3_error || (s3_read && s3_bad);
    end
  end

  assign answer_data[28] = s3_error || (s3_read && s3_bad);
  assign answer_data[27] = !answer_data[28] && !s3_is_valid;
  assign answer_data[26:13] = s3_is_valid ? s3_data[18:5] : 14'd0;
  assign answer_data[12:0] = s3_is_valid ? s3_head : 13'd0;
  assign answer_valid = s3_valid && s3_dequeue;

  // Unlink in s4
  // A neighbour's word counts only where the list really passes through it: the predecessor
  // when the cell is not the head, the successor when it is neither the head's nor the tail.
  // A read of a stale neighbour is ignored, and so are its errors.
  logic [1:0]  next_state;
  logic        next_used, next_bad;
  logic        unlink_bad, unlink_clean;
  logic [12:0] unlink_head, unlink_last;
  logic        unlink_empty, unlink_error;

  assign next_state = s4_data[4:3];
  assign next_used = !s4_error && !s4_at_head && !s4_next_tail;
  assign next_bad = s4_double || !(next_state == STATE_VALID || next_state == STATE_PENDING)
                    || s4_data[2:0] != tag_of(s4_addr);
  assign unlink_bad = (s4_prev_used && s4_prev_bad) || (next_used && next_bad);
  assign unlink_clean = !s4_error && !unlink_bad;

  assign unlink_head = s4_at_head ? s4_next : s4_head;
  assign unlink_last = (!s4_at_head && s4_at_last) ? s4_prev : s4_last;
  assign unlink_empty = s4_at_head && s4_next_tail;
  assign unlink_error = s4_error || unlink_bad;

  // Table port
  // A read for a new operation wins the port, and a dequeue's or append's write-back then
  // waits a cycle. No operation issues while an unlink is under way.
  logic s3_writes;

  assign s3_writes = s3_valid && !s3_unlink;

  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = op_addr;
    table_wdata = EMPTY_WORD;
    if (sweep_active) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = sweep_addr;
    end else if (issue) begin
      table_ce = 1'b1;
    end else if (s4_valid) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = s4_addr;
      table_wdata = table_word(unlink_head, s4_tail, unlink_last, unlink_empty, unlink_error);
    end else if (s3_writes || back_defer) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = s3_writes ? s3_addr : back_addr;
      table_wdata = s3_writes ? table_word(new_head, new_tail, new_last, new_empty, new_error)
                              : table_word(back_head, back_tail, back_last, back_empty, back_error);
    end
  end

  // Table word of the operation in s1
  logic [12:0] s1_head, s1_tail, s1_last;
  logic        s1_empty, s1_error, s1_parity;
  logic        s1_no_list;

  assign s1_no_list = table_rdata[33:23] == table_rdata[22:12];

  always_comb begin
    s1_parity = 1'b0;
    if (s1_from_s3) begin
      s1_head = new_head;
      s1_tail = new_tail;
      s1_last = new_last;
      s1_empty = new_empty;
      s1_error = new_error;
    end else if (s1_from_back) begin
      s1_head = back_head;
      s1_tail = back_tail;
      s1_last = back_last;
      s1_empty = back_empty;
      s1_error = back_error;
    end else begin
      s1_head = {table_rdata[33:23], SLICE};
      s1_tail = {table_rdata[22:12], SLICE};
      s1_last = {table_rdata[11:1], SLICE};
      s1_empty = s1_no_list && !table_rdata[1];
      s1_error = s1_no_list && table_rdata[1];
      s1_parity = ^table_rdata;
    end
  end

  // Resource check of an append in t+1
  logic s1_append, s2_append;
  logic has_one, has_two, has_four;

  assign s1_append = s1_valid && !s1_dequeue && !s1_unlink;
  assign s2_append = s2_valid && !s2_dequeue && !s2_unlink;
  assign pointers_ok = s1_append && !s1_error && !s1_parity && (s1_empty ? has_two : has_one);

  // Free pool
  logic [10:0] first_row, second_row, oldest_row;
  logic [4:0]  pool_count;
  logic        pool_take, spill_go;
  logic        release_tail, release_cell, release_both;
  logic        push_first_valid;
  logic [10:0] push_first_row;
  logic        refill_hold_valid;
  logic [10:0] refill_hold_row;

  // A dequeue that empties its queue returns the placeholder, and an unlink its cell, and
  // also the placeholder when the cell was the last one.
  assign release_tail = s3_valid && s3_dequeue && s3_is_valid && s3_final;
  assign release_cell = s4_valid;
  assign release_both = s4_valid && unlink_clean && unlink_empty;

  qm_pool u_pool (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .take              (pool_take),
    .take_two          (s2_empty),
    .spill             (spill_go),
    .push_first_valid  (push_first_valid),
    .push_first_row    (push_first_row),
    .push_second_valid (release_both),
    .push_second_row   (s4_tail[12:2]),
    .first_row         (first_row),
    .second_row        (second_row),
    .has_one           (has_one),
    .has_two           (has_two),
    .has_four          (has_four),
    .oldest_row        (oldest_row),
    .count             (pool_count)
  );

  assign push_first_valid = release_tail || release_cell || refill_hold_valid || free_valid;

  always_comb begin
    if (release_cell) begin
      push_first_row = s4_cell[12:2];
    end else if (release_tail) begin
      push_first_row = s3_tail[12:2];
    end else if (refill_hold_valid) begin
      push_first_row = refill_hold_row;
    end else begin
      push_first_row = free_row;
    end
  end

  assign free_room = pool_count < POOL_STOP && !release_tail && !release_cell && !refill_hold_valid;

  // Append pointers in t+2
  // The predecessor that a remote cell's token keeps is the queue's last cell, or the cell
  // itself when the queue was empty.
  logic [12:0] first_ptr, second_ptr;
  logic        append_write;

  assign first_ptr = {first_row, SLICE};
  assign second_ptr = {second_row, SLICE};
  assign append_cell = s2_empty ? first_ptr : s2_tail;
  assign append_next = s2_empty ? second_ptr : first_ptr;
  assign append_prev = s2_empty ? first_ptr : s2_last;
  assign append_write = s2_append && append_admit;
  assign pool_take = append_write;

  // Link memory
  logic        link_ce, link_we;
  logic [10:0] link_addr;
  logic [31:0] link_data;
  logic [38:0] link_code, link_wdata, link_rdata;
  logic [31:0] read_data;
  logic        read_single, read_double;

  qm_sram_2048x39 u_link (
    .clk   (clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

  qm_secded_enc u_encoder (
    .data (link_data),
    .word (link_code)
  );

  qm_secded_dec u_decoder (
    .word   (link_rdata),
    .data   (read_data),
    .single (read_single),
    .double (read_double)
  );

  // Free list in the link memory
  logic [10:0] free_head;
  logic [11:0] free_count;
  logic        free_empty;
  logic        refill_inflight;
  logic        refill_want, refill_go;
  logic        refill_bad;

  assign refill_want = pool_count < POOL_REFILL && !free_empty && !refill_inflight && !refill_hold_valid;
  assign refill_bad = refill_inflight && (read_double || read_data[4:3] != STATE_FREE);

  // Neighbour reads and rewrite of an unlink
  logic prev_read, next_read, prev_write;
  logic [1:0] prev_state;
  logic prev_bad;

  assign prev_read = s1_valid && s1_unlink;
  assign next_read = s2_valid && s2_unlink && !s2_error && !s2_at_head && !s2_next_tail;
  assign prev_state = s3_data[4:3];
  assign prev_bad = s3_double || !(prev_state == STATE_VALID || prev_state == STATE_PENDING)
                    || s3_data[2:0] != tag_of(s3_addr)
                    || (prev_state == STATE_VALID && s3_data[31:19] != s3_cell);
  assign prev_write = s3_valid && s3_unlink && !s3_error && !s3_at_head && !prev_bad
                      && prev_state == STATE_VALID;

  // Spare link cycles
  // A pool at the stop spills first, then confirms and refills take turns. One row below the
  // stop a confirm left waiting goes first, because the spills of a dequeue stream would
  // otherwise take every spare cycle of the slice. That confirm is known from a flop, to keep
  // the confirm ports out of the pool's multiplexers.
  logic       port_busy, spare;
  logic [3:0] request, grant;
  logic [1:0] turn;
  logic       confirm_waiting;

  assign port_busy = (s1_valid && (s1_dequeue || s1_unlink)) || (s2_valid && !s2_dequeue) || (s3_valid && s3_unlink);
  assign spare = !port_busy && !sweep_active;
  assign spill_go = spare && !refill_inflight &&
                    (pool_count >= POOL_STOP || (pool_count >= POOL_SPILL && !confirm_waiting));
  assign request = {refill_want, confirm_valid};

  always_comb begin
    grant = 4'd0;
    if (spare && !spill_go) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (request[2'(turn + 2'(offset))]) begin
          grant = 4'd0;
          for (int source = 0; source < 4; source++) begin
            grant[source] = 2'(turn + 2'(offset)) == 2'(source);
          end
        end
      end
    end
  end

  assign confirm_grant = grant[2:0];
  assign refill_go = grant[3];

  // Link port
  logic deq_read;

  assign deq_read = s1_valid && s1_dequeue;

  always_comb begin
    link_ce = deq_read || prev_read || next_read || append_write || prev_write || spill_go || (grant != 4'd0);
    link_we = append_write || prev_write || spill_go || (grant[2:0] != 3'd0);
    if (deq_read) begin
      link_addr = s1_head[12:2];
    end else if (prev_read) begin
      link_addr = s1_prev[12:2];
    end else if (next_read) begin
      link_addr = s2_next[12:2];
    end else if (append_write) begin
      link_addr = append_cell[12:2];
    end else if (prev_write) begin
      link_addr = s3_prev[12:2];
    end else if (spill_go) begin
      link_addr = oldest_row;
    end else if (grant[3]) begin
      link_addr = free_head;
    end else if (grant[0]) begin
      link_addr = confirm_row[0];
    end else if (grant[1]) begin
      link_addr = confirm_row[1];
    end else begin
      link_addr = confirm_row[2];
    end
  end

  // Write data never waits for a read decision, because only one writer can hold the port.
  // A PENDING word carries its token id where a VALID word has its metadata.
  always_comb begin
    if (append_write) begin
      link_data = {append_next, append_pending ? {7'd0, append_id} : append_meta,
                   append_pending ? STATE_PENDING : STATE_VALID, tag_of(s2_addr)};
    end else if (prev_write) begin
      link_data = {s3_next, s3_data[18:0]};
    end else if (spill_go) begin
      link_data = {free_head, SLICE, 14'd0, STATE_FREE, 3'd0};
    end else if (grant[0]) begin
      link_data = confirm_word[0];
    end else if (grant[1]) begin
      link_data = confirm_word[1];
    end else begin
      link_data = confirm_word[2];
    end
  end

  assign inject_fire = inject_active && link_we;
  assign link_wdata = inject_fire ? (link_code ^ inject_mask) : link_code;

  // Late decisions on the word read in t+1
  logic s2_step;
  logic decrement_now;

  assign s2_step = s2_valid && s2_dequeue && s2_read;
  assign decrement_now = s2_step && !read_double && read_data[4:3] == STATE_VALID && read_data[2:0] == tag_of(s2_addr);

  assign deq_room = pool_count < POOL_STOP && (!dec_valid || dec_grant);
  assign unlink_room = pool_count < POOL_STOP;

  // An append waits at issue while the pool is short and the free list still holds rows,
  // because a refill brings one row every second cycle at most and an append to an empty
  // queue takes two. Only a slice whose free list is dry refuses for pointers. enq_room is
  // registered below from the pool of the cycle before, which is safe because appends in two
  // cycles running take two rows at most and a spill only starts from nine.
  logic append_near;

  assign append_near = s1_append || s2_append;

  // Issue control
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_last <= 1'b0;
      turn <= 2'd0;
      enq_room <= 1'b1;
      confirm_waiting <= 1'b0;
    end else begin
      issued_last <= issue;
      enq_room <= has_four || (has_two && !append_near) || (free_empty && !refill_inflight && !refill_hold_valid);
      confirm_waiting <= (confirm_valid & ~confirm_grant) != 3'd0;
      if (grant != 4'd0) begin
        for (int index = 0; index < 4; index++) begin
          if (grant[index]) begin
            turn <= 2'(index + 1);
          end
        end
      end
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      back_valid <= 1'b0;
      back_defer <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid && s3_unlink;
      back_valid <= back_valid || s3_writes || s4_valid;
      back_defer <= s3_writes && issue;
    end
  end

  // s0 to s1
  always_ff @(posedge clk) begin
    s1_dequeue <= op_dequeue;
    s1_unlink <= issue_unlink;
    s1_addr <= op_addr;
    s1_cell <= op_cell;
    s1_next <= op_next;
    s1_prev <= op_prev;
    s1_link <= op_link;
    s1_from_s3 <= s2_valid && s2_addr == op_addr;
    s1_from_back <= s3_valid ? s3_addr == op_addr : (back_valid && back_addr == op_addr);
  end

  // s1 to s2
  always_ff @(posedge clk) begin
    s2_dequeue <= s1_dequeue;
    s2_unlink <= s1_unlink;
    s2_addr <= s1_addr;
    s2_head <= s1_head;
    s2_tail <= s1_tail;
    s2_last <= s1_last;
    s2_empty <= s1_empty;
    s2_error <= s1_error || s1_parity;
    s2_parity <= s1_parity;
    s2_read <= !s1_error && !s1_parity && !s1_empty;
    s2_cell <= s1_cell;
    s2_next <= s1_next;
    s2_prev <= s1_prev;
    s2_link <= s1_link;
    s2_at_head <= s1_head == s1_cell;
    s2_next_tail <= s1_tail == s1_next;
    s2_at_last <= s1_last == s1_cell;
  end

  // s2 to s3
  // An append leaves its new table word here, a dequeue its corrected link word and an
  // unlink its predecessor's word.
  always_ff @(posedge clk) begin
    s3_dequeue <= s2_dequeue;
    s3_unlink <= s2_unlink;
    s3_addr <= s2_addr;
    s3_error <= s2_error;
    s3_parity <= s2_parity;
    s3_read <= s2_read;
    s3_data <= read_data;
    s3_double <= read_double;
    s3_cell <= s2_cell;
    s3_next <= s2_next;
    s3_prev <= s2_prev;
    s3_link <= s2_link;
    s3_at_head <= s2_at_head;
    s3_next_tail <= s2_next_tail;
    s3_at_last <= s2_at_last;
    if (s2_append && append_admit) begin
      s3_head <= s2_empty ? first_ptr : s2_head;
      s3_tail <= append_next;
      s3_last <= append_cell;
      s3_empty <= 1'b0;
    end else begin
      s3_head <= s2_head;
      s3_tail <= s2_tail;
      s3_last <= s2_last;
      s3_empty <= s2_empty;
    end
  end

  // s3 to s4, unlinks only
  always_ff @(posedge clk) begin
    s4_addr <= s3_addr;
    s4_head <= s3_head;
    s4_tail <= s3_tail;
    s4_last <= s3_last;
    s4_error <= s3_error;
    s4_cell <= s3_cell;
    s4_next <= s3_next;
    s4_prev <= s3_prev;
    s4_link <= s3_link;
    s4_at_head <= s3_at_head;
    s4_next_tail <= s3_next_tail;
    s4_at_last <= s3_at_last;
    s4_prev_used <= !s3_error && !s3_at_head;
    s4_prev_bad <= prev_bad;
    s4_prev_pending <= prev_state == STATE_PENDING;
    s4_prev_id <= s3_data[11:5];
    s4_data <= read_data;
    s4_double <= read_double;
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      back_addr <= s4_addr;
      back_head <= unlink_head;
      back_tail <= s4_tail;
      back_last <= unlink_last;
      back_empty <= unlink_empty && !unlink_error;
      back_error <= unlink_error;
    end else if (s3_writes) begin
      back_addr <= s3_addr;
      back_head <= new_head;
      back_tail <= new_tail;
      back_last <= new_last;
      back_empty <= new_empty;
      back_error <= new_error;
    end
  end

  // Report of an unlink to its tracker
  // A PENDING predecessor gets the cell's successor as its next, and a PENDING successor the
  // cell's predecessor as its prev, both in their token words. A cell at the head needs
  // neither, because a dequeue cannot pass a PENDING cell.
  always_ff @(posedge clk) begin
    if (rst) begin
      unlink_done <= 1'b0;
      fix_next_valid <= 1'b0;
      fix_prev_valid <= 1'b0;
    end else begin
      unlink_done <= s4_valid;
      fix_next_valid <= s4_valid && unlink_clean && !s4_at_head && s4_prev_pending;
      fix_prev_valid <= s4_valid && unlink_clean && next_used && next_state == STATE_PENDING;
    end
  end

  always_ff @(posedge clk) begin
    unlink_link <= s4_link;
    fix_next_id <= s4_prev_id;
    fix_next_value <= s4_next;
    fix_prev_id <= s4_data[11:5];
    fix_prev_value <= s4_prev;
  end

  // Decrement request, held until the engine takes it
  logic [7:0] dec_addr;

  assign dec_queue = queue_of(dec_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decrement_now || (dec_valid && !dec_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (decrement_now) begin
      dec_addr <= s2_addr;
    end
  end

  // Free list and refill
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 12'd0;
      free_empty <= 1'b1;
      refill_inflight <= 1'b0;
      refill_hold_valid <= 1'b0;
    end else begin
      refill_inflight <= refill_go;
      refill_hold_valid <= refill_go || (refill_hold_valid && (release_tail || release_cell));
      if (refill_bad) begin
        free_count <= 12'd0;
        free_empty <= 1'b1;
      end else if (spill_go) begin
        free_count <= free_count + 12'd1;
        free_empty <= 1'b0;
      end else if (refill_go) begin
        free_count <= free_count - 12'd1;
        free_empty <= free_count == 12'd1;
      end
    end
  end

  // A bad refill word loses the rest of the list, so the head is left as it was. The head is
  // reset because the first spill writes it as the next pointer of the list's last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
    end else if (spill_go) begin
      free_head <= oldest_row;
    end else if (refill_inflight && !refill_bad) begin
      free_head <= read_data[31:21];
    end
  end

  always_ff @(posedge clk) begin
    if (refill_go) begin
      refill_hold_row <= free_head;
    end
  end

  // Counting pulses
  // A neighbour's word is read in t+1 or t+2 of the unlink and its single-bit correction
  // counts in the cycle it is read out, when the list passes through it.
  logic prev_out_used, next_out_used;
  logic [1:0] first_count;

  assign prev_out_used = s2_valid && s2_unlink && !s2_error && !s2_at_head;
  assign next_out_used = s3_valid && s3_unlink && !s3_error && !s3_at_head && !s3_next_tail;
  assign first_count = s4_valid ? 2'(s4_prev_used && s4_prev_bad) + 2'(next_used && next_bad)
                                : 2'(s3_valid && (s3_parity || (s3_dequeue && s3_read && s3_bad)));

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 2'd0;
    end else begin
      ecc_corrected <= (s2_step || prev_out_used || next_out_used || refill_inflight) && read_single;
      ecc_uncorrected <= first_count + 2'(refill_bad);
    end
  end

  // First uncorrectable word
  // The refill's verdict is read back from the counting pulse, which already holds the decoder's output,
  // so that no second decoder is needed. A bad head leaves its pointer in back_head, and refill_hold_row
  // cannot change in the cycle after a refill read, so both pointers are still there one cycle later.
  // An unlink's find takes the dequeue's place, with the predecessor ahead of the successor.
  logic       find_dequeue;
  logic [1:0] find_counted;
  logic       find_unlink;

  assign find_unlink = unlink_done;
  logic [12:0] unlink_find_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      find_dequeue <= 1'b0;
      find_counted <= 2'd0;
    end else begin
      find_dequeue <= (s3_valid && s3_dequeue && s3_read && s3_bad) || (s4_valid && unlink_bad && !s4_error);
      find_counted <= first_count;
    end
  end

  always_ff @(posedge clk) begin
    unlink_find_pointer <= (s4_prev_used && s4_prev_bad) ? s4_prev : s4_next;
  end

  assert property (@(posedge clk) disable iff (rst)
    s3_valid && s3_dequeue && s3_read && s3_bad |=> back_head == $past(s3_head))
    else $error("a bad head's pointer is not in back_head");
  assert property (@(posedge clk) disable iff (rst) refill_inflight |=> $stable(refill_hold_row))
    else $error("refill_hold_row changed after a refill read");

  // A dequeue's find and a refill's find in one cycle keep the dequeue's
  assert property (@(posedge clk) disable iff (rst)
    find_dequeue && !find_unlink && ecc_uncorrected != find_counted |->
      !ecc_find_refill && ecc_find_pointer == {back_head[12:2], SLICE})
    else $error("a refill's find took the place of a dequeue's");

  assign ecc_find = find_dequeue || ecc_uncorrected != find_counted;
  assign ecc_find_refill = !find_dequeue;
  assign ecc_find_pointer = !find_dequeue ? {refill_hold_row, SLICE}
                            : (find_unlink ? unlink_find_pointer : {back_head[12:2], SLICE});

  // Hazards the issue rules exclude
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(op_valid && !op_ready)) else $error("issue to a busy slice");
      assert (!(issue_unlink && !unlink_room)) else $error("unlink without room in the pool");
      assert (!(decrement_now && dec_valid && !dec_grant)) else $error("decrement overwritten");
      assert (!(free_valid && !free_room)) else $error("free return without room");
      assert (!(s1_append && !s1_error && !s1_parity && !(s1_empty ? has_two : has_one) &&
                !(free_empty && !refill_inflight && !refill_hold_valid)))
        else $error("append short of pointers while the free list holds rows");
      assert (!(s2_valid && s3_valid)) else $error("stages two and three both busy");
      assert (!(s4_valid && !s4_error && !s4_at_head && s4_next_tail && !s4_at_last))
        else $error("unlink of a cell in front of the placeholder that is not the last cell");
    end
  end

endmodule
