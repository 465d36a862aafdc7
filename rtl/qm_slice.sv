// A slice keeps 256 queues and 2,048 cells. An operation issued in cycle t reads the
// head/tail table in t, uses the link memory in t+1 (dequeue) or t+2 (append) and writes
// the table back in t+3, and the next operation on the same queue takes the word from the
// stage ahead of it. A dequeue that meets a SKIP cell frees it and goes on at the next head
// two cycles later, in the slot of whatever the slice took meanwhile, but never past the
// tail it started from.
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
  input  logic                 op_valid,
  input  logic                 op_dequeue,
  input  logic [7:0]           op_addr,
  input  logic [1:0]           op_tag,
  output logic                 op_killed,
  output logic                 walking,

  output logic                 pointers_ok,
  input  logic                 append_admit,
  input  logic [13:0]          append_meta,
  input  logic                 append_pending,
  output logic [12:0]          append_cell,
  output logic [12:0]          append_next,

  output logic                 answer_valid,
  output logic [1:0]           answer_tag,
  output logic [28:0]          answer_data,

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

  // Dequeues and free returns stop at 10 rows and not at 16. A dequeue can return two rows
  // in one cycle and two dequeues can be under way, and those returns cannot wait. Spills
  // start one row below the stop, so that a queue dequeued every second cycle, whose cells
  // come back one every second cycle, never meets the stop.
  localparam logic [4:0] POOL_STOP = 5'd10;
  localparam logic [4:0] POOL_SPILL = 5'd9;
  localparam logic [4:0] POOL_REFILL = 5'd8;

  // Empty, with its parity bit
  localparam logic [33:0] SWEPT_WORD = 34'h0_0000_00A0;

  function automatic logic [9:0] queue_of(input logic [7:0] addr);
    queue_of = {addr[7:3], SLICE, addr[2:0]};
  endfunction

  function automatic logic [2:0] tag_of(input logic [7:0] addr);
    tag_of = queue_tag(queue_of(addr));
  endfunction

  // Issue and walk restart
  logic        issued_last;
  logic        skip_step;
  logic        defer_pending;
  logic [7:0]  defer_addr;
  logic [1:0]  defer_tag;
  logic [12:0] defer_stop;

  logic        issue;
  logic        issue_dequeue;
  logic [7:0]  issue_addr;
  logic [1:0]  issue_tag;

  assign issue = op_valid || defer_pending;
  assign issue_dequeue = defer_pending || op_dequeue;
  assign issue_addr = defer_pending ? defer_addr : op_addr;
  assign issue_tag = defer_pending ? defer_tag : op_tag;
  assign op_ready = !issued_last && !skip_step && !defer_pending && !sweep_active;

  // Pipeline registers
  logic        s1_valid, s1_dequeue, s1_walk;
  logic [7:0]  s1_addr;
  logic [1:0]  s1_tag;
  logic [12:0] s1_stop;
  logic        s1_from_s3, s1_from_back;

  logic        s2_valid, s2_dequeue, s2_walk;
  logic [7:0]  s2_addr;
  logic [1:0]  s2_tag;
  logic [12:0] s2_head, s2_tail, s2_stop;
  logic        s2_empty, s2_error, s2_parity, s2_read;

  logic        s3_valid, s3_dequeue, s3_walk;
  logic [7:0]  s3_addr;
  logic [1:0]  s3_tag;
  logic [12:0] s3_head, s3_tail, s3_stop;
  logic        s3_empty, s3_error, s3_parity, s3_read;
  logic [31:0] s3_data;
  logic        s3_double;

  logic        back_valid, back_defer;
  logic [7:0]  back_addr;
  logic [12:0] back_head, back_tail;
  logic        back_empty, back_error;

  // Head/tail table
  logic        table_ce, table_we;
  logic [7:0]  table_addr;
  logic [33:0] table_wdata, table_rdata;
  logic [14:0] table_fields;

  qm_sram_256x34 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Outcome of the step in s3
  logic [12:0] s3_next;
  logic [1:0]  s3_state;
  logic        s3_last, s3_final;
  logic        s3_bad;
  logic        s3_is_valid, s3_is_skip, s3_moves;
  logic        walk_on, walk_now, walk_later;
  logic [12:0] new_head;
  logic        new_empty, new_error;

  assign s3_next = s3_data[31:19];
  assign s3_state = s3_data[4:3];
  assign s3_last = s3_next == s3_stop;
  assign s3_final = s3_next == s3_tail;
  assign s3_bad = s3_double || s3_state == STATE_FREE || s3_data[2:0] != tag_of(s3_addr);
  assign s3_is_valid = s3_read && !s3_bad && s3_state == STATE_VALID;
  assign s3_is_skip = s3_read && !s3_bad && s3_state == STATE_SKIP;
  assign s3_moves = s3_is_valid || s3_is_skip;

  assign walk_on = s3_valid && s3_dequeue && s3_is_skip && !s3_last && !s3_final;
  assign walk_now = walk_on && !(s1_valid && !s1_dequeue);
  assign walk_later = walk_on && s1_valid && !s1_dequeue;
  assign op_killed = walk_now && s1_valid;

  always_comb begin
    if (s3_dequeue) begin
      new_head = s3_moves ? s3_next : s3_head;
      new_empty = s3_empty || (s3_moves && s3_final);
      new_error = s3_error || (s3_read && s3_bad);
    end else begin
      new_head = s3_head;
      new_empty = s3_empty;
      new_error = s3_error;
    end
  end

  // Answers leave from s3 unless the walk goes on
  always_comb begin
    answer_data = '0;
    if (s3_error || (s3_read && s3_bad)) begin
      answer_data[28] = 1'b1;
    end else if (s3_is_valid) begin
      answer_data[26:13] = s3_data[18:5];
      answer_data[12:0] = s3_head;
    end else begin
      answer_data[27] = 1'b1;
    end
  end

  assign answer_valid = s3_valid && s3_dequeue && !walk_on;
  assign answer_tag = s3_tag;

  // Table port
  // A read for a new operation wins the port, and the write-back then waits a cycle.
  assign table_fields = s3_valid ? {s3_tail, new_empty, new_error} : {back_tail, back_empty, back_error};

  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = issue_addr;
    table_wdata = SWEPT_WORD;
    if (sweep_active) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = sweep_addr;
    end else if (issue) begin
      table_ce = 1'b1;
    end else if (s3_valid || back_defer) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = s3_valid ? s3_addr : back_addr;
      table_wdata[33:21] = s3_valid ? new_head : back_head;
      table_wdata[20:6] = table_fields;
      table_wdata[5] = ^{table_wdata[33:21], table_fields};
    end
  end

  // Table word of the operation in s1
  logic [12:0] s1_head, s1_tail;
  logic        s1_empty, s1_error, s1_parity;

  always_comb begin
    s1_parity = 1'b0;
    if (s1_from_s3) begin
      s1_head = new_head;
      s1_tail = s3_tail;
      s1_empty = new_empty;
      s1_error = new_error;
    end else if (s1_from_back) begin
      s1_head = back_head;
      s1_tail = back_tail;
      s1_empty = back_empty;
      s1_error = back_error;
    end else begin
      s1_head = table_rdata[33:21];
      s1_tail = table_rdata[20:8];
      s1_empty = table_rdata[7];
      s1_error = table_rdata[6];
      s1_parity = ^table_rdata[33:5];
    end
  end

  // Resource check of an append in t+1
  logic has_one, has_two, has_four;

  assign pointers_ok = s1_valid && !s1_dequeue && !s1_error && !s1_parity && (s1_empty ? has_two : has_one);

  // Free pool
  logic [10:0] first_row, second_row, oldest_row;
  logic [4:0]  pool_count;
  logic        pool_take, spill_go;
  logic        push_first_valid, push_second_valid;
  logic [10:0] push_first_row;
  logic        release_head, release_tail;
  logic        refill_hold_valid;
  logic [10:0] refill_hold_row;

  qm_pool u_pool (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .take              (pool_take),
    .take_two          (s2_empty),
    .spill             (spill_go),
    .push_first_valid  (push_first_valid),
    .push_first_row    (push_first_row),
    .push_second_valid (push_second_valid),
    .push_second_row   (s3_tail[12:2]),
    .first_row         (first_row),
    .second_row        (second_row),
    .has_one           (has_one),
    .has_two           (has_two),
    .has_four          (has_four),
    .oldest_row        (oldest_row),
    .count             (pool_count)
  );

  // A SKIP head returns, and so does the placeholder when the queue runs empty
  assign release_head = s3_valid && s3_dequeue && s3_is_skip;
  assign release_tail = s3_valid && s3_dequeue && s3_moves && s3_final;
  assign push_first_valid = release_head || release_tail || refill_hold_valid || free_valid;
  assign push_second_valid = release_head && release_tail;

  always_comb begin
    if (release_head) begin
      push_first_row = s3_head[12:2];
    end else if (release_tail) begin
      push_first_row = s3_tail[12:2];
    end else if (refill_hold_valid) begin
      push_first_row = refill_hold_row;
    end else begin
      push_first_row = free_row;
    end
  end

  assign free_room = pool_count < POOL_STOP && !release_head && !release_tail && !refill_hold_valid;

  // Append pointers in t+2
  logic [12:0] first_ptr, second_ptr;
  logic        append_write;

  assign first_ptr = {first_row, SLICE};
  assign second_ptr = {second_row, SLICE};
  assign append_cell = s2_empty ? first_ptr : s2_tail;
  assign append_next = s2_empty ? second_ptr : first_ptr;
  assign append_write = s2_valid && !s2_dequeue && append_admit;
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

  // Spare link cycles
  // A pool at the stop spills first, then confirms and refills take turns. One row below the
  // stop a confirm left waiting goes first, because the spills of a dequeue stream would
  // otherwise take every spare cycle of the slice. That confirm is known from a flop, to keep
  // the confirm ports out of the pool's multiplexers.
  logic       port_busy, spare;
  logic [3:0] request, grant;
  logic [1:0] turn;
  logic       confirm_waiting;

  assign port_busy = (s1_valid && s1_dequeue) || skip_step || (s2_valid && !s2_dequeue);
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

  assign deq_read = (s1_valid && s1_dequeue) || walk_now;

  always_comb begin
    link_ce = deq_read || append_write || spill_go || (grant != 4'd0);
    link_we = append_write || spill_go || (grant[2:0] != 3'd0);
    if (walk_now) begin
      link_addr = s3_next[12:2];
    end else if (s1_valid && s1_dequeue) begin
      link_addr = s1_head[12:2];
    end else if (append_write) begin
      link_addr = append_cell[12:2];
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
  always_comb begin
    if (append_write) begin
      link_data = {append_next, append_meta, append_pending ? STATE_PENDING : STATE_VALID, tag_of(s2_addr)};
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
  logic decrement_now, skip_now;

  assign s2_step = s2_valid && s2_dequeue && s2_read;
  assign decrement_now = s2_step && !read_double && read_data[4:3] == STATE_VALID && read_data[2:0] == tag_of(s2_addr);
  assign skip_now = s2_step && !read_double && read_data[4:3] == STATE_SKIP;

  assign walking = skip_step || defer_pending || s1_walk || s2_walk || s3_walk;
  assign deq_room = pool_count < POOL_STOP && (!dec_valid || dec_grant);

  // An append waits at issue while the pool is short and the free list still holds rows,
  // because a refill brings one row every second cycle at most and an append to an empty
  // queue takes two. Only a slice whose free list is dry refuses for pointers. enq_room is
  // registered below from the pool of the cycle before, which is safe because appends in two
  // cycles running take two rows at most and a spill only starts from nine.
  logic append_near;

  assign append_near = (s1_valid && !s1_dequeue) || (s2_valid && !s2_dequeue);

  // Issue and walk control
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_last <= 1'b0;
      skip_step <= 1'b0;
      defer_pending <= 1'b0;
      turn <= 2'd0;
      enq_room <= 1'b1;
      confirm_waiting <= 1'b0;
    end else begin
      issued_last <= issue;
      skip_step <= skip_now;
      defer_pending <= walk_later;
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

  always_ff @(posedge clk) begin
    if (walk_later) begin
      defer_addr <= s3_addr;
      defer_tag <= s3_tag;
      defer_stop <= s3_stop;
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      back_valid <= 1'b0;
      back_defer <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= walk_now || s1_valid;
      s3_valid <= s2_valid;
      back_valid <= back_valid || s3_valid;
      back_defer <= s3_valid && issue;
    end
  end

  // s0 to s1
  always_ff @(posedge clk) begin
    s1_dequeue <= issue_dequeue;
    s1_walk <= defer_pending;
    s1_addr <= issue_addr;
    s1_tag <= issue_tag;
    s1_stop <= defer_stop;
    s1_from_s3 <= s2_valid && s2_addr == issue_addr;
    s1_from_back <= s3_valid ? s3_addr == issue_addr : (back_valid && back_addr == issue_addr);
  end

  // s1 to s2, or the next step of a walk
  always_ff @(posedge clk) begin
    if (walk_now) begin
      s2_dequeue <= 1'b1;
      s2_walk <= 1'b1;
      s2_addr <= s3_addr;
      s2_tag <= s3_tag;
      s2_head <= s3_next;
      s2_tail <= s3_tail;
      s2_stop <= s3_stop;
      s2_empty <= 1'b0;
      s2_error <= 1'b0;
      s2_parity <= 1'b0;
      s2_read <= 1'b1;
    end else begin
      s2_dequeue <= s1_dequeue;
      s2_walk <= s1_walk;
      s2_addr <= s1_addr;
      s2_tag <= s1_tag;
      s2_head <= s1_head;
      s2_tail <= s1_tail;
      s2_stop <= s1_walk ? s1_stop : s1_tail;
      s2_empty <= s1_empty;
      s2_error <= s1_error || s1_parity;
      s2_parity <= s1_parity;
      s2_read <= !s1_error && !s1_parity && !s1_empty && s1_head != s1_tail;
    end
  end

  // s2 to s3
  // An append leaves its new table word here and a dequeue its corrected link word.
  always_ff @(posedge clk) begin
    s3_dequeue <= s2_dequeue;
    s3_walk <= s2_walk;
    s3_addr <= s2_addr;
    s3_tag <= s2_tag;
    s3_stop <= s2_stop;
    s3_error <= s2_error;
    s3_parity <= s2_parity;
    s3_read <= s2_read;
    s3_data <= read_data;
    s3_double <= read_double;
    if (!s2_dequeue && append_admit) begin
      s3_head <= s2_empty ? first_ptr : s2_head;
      s3_tail <= append_next;
      s3_empty <= 1'b0;
    end else begin
      s3_head <= s2_head;
      s3_tail <= s2_tail;
      s3_empty <= s2_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      back_addr <= s3_addr;
      back_head <= new_head;
      back_tail <= s3_tail;
      back_empty <= new_empty;
      back_error <= new_error;
    end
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
      refill_hold_valid <= refill_go || (refill_hold_valid && (release_head || release_tail));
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
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 2'd0;
    end else begin
      ecc_corrected <= (s2_step || refill_inflight) && read_single;
      ecc_uncorrected <= 2'(s3_valid && (s3_parity || (s3_dequeue && s3_read && s3_bad))) + 2'(refill_bad);
    end
  end

  // First uncorrectable word
  // The refill's verdict is read back from the counting pulse, which already holds the decoder's output,
  // so that no second decoder is needed. A bad head leaves its pointer in back_head, and refill_hold_row
  // cannot change in the cycle after a refill read, so both pointers are still there one cycle later.
  logic find_dequeue, find_counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      find_dequeue <= 1'b0;
      find_counted <= 1'b0;
    end else begin
      find_dequeue <= s3_valid && s3_dequeue && s3_read && s3_bad;
      find_counted <= s3_valid && (s3_parity || (s3_dequeue && s3_read && s3_bad));
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    s3_valid && s3_dequeue && s3_read && s3_bad |=> back_head == $past(s3_head))
    else $error("a bad head's pointer is not in back_head");
  assert property (@(posedge clk) disable iff (rst) refill_inflight |=> $stable(refill_hold_row))
    else $error("refill_hold_row changed after a refill read");

  // A dequeue's find and a refill's find in one cycle keep the dequeue's
  assert property (@(posedge clk) disable iff (rst)
    find_dequeue && ecc_uncorrected != {1'b0, find_counted} |->
      !ecc_find_refill && ecc_find_pointer == {back_head[12:2], SLICE})
    else $error("a refill's find took the place of a dequeue's");

  assign ecc_find = find_dequeue || ecc_uncorrected != {1'b0, find_counted};
  assign ecc_find_refill = !find_dequeue;
  assign ecc_find_pointer = find_dequeue ? {back_head[12:2], SLICE} : {refill_hold_row, SLICE};

  // Hazards the issue rules exclude
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(op_valid && !op_ready)) else $error("issue to a busy slice");
      assert (!(decrement_now && dec_valid && !dec_grant)) else $error("decrement overwritten");
      assert (!(free_valid && !free_room)) else $error("free return without room");
      assert (!(s1_valid && !s1_dequeue && !s1_error && !s1_parity && !(s1_empty ? has_two : has_one) &&
                !(free_empty && !refill_inflight && !refill_hold_valid)))
        else $error("append short of pointers while the free list holds rows");
      assert (!(s2_valid && s3_valid)) else $error("stages two and three both busy");
      assert (!(walk_now && s2_valid)) else $error("walk step on a busy stage");
    end
  end

endmodule
