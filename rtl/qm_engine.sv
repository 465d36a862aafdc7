// Each cycle the engine sends the oldest enqueue and the oldest dequeue to their slices
// when those slices are free and differ, and one unlink of a rejected cell from a token
// tracker to the slice of that cell. Answers leave at a fixed offset from issue, so they
// stay in order by themselves. Where an unlink and new work wait for one slice they take
// turns, so neither can hold the slice for long.
module qm_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             enq_valid,
  input  logic [47:0]      enq_desc,
  output logic             enq_ready,
  output logic             enq_resp_valid,
  output logic             enq_resp_admit,
  output logic [12:0]      enq_resp_ptr,

  input  logic             deq_valid,
  input  logic [9:0]       deq_queue,
  output logic             deq_ready,
  output logic             deq_resp_valid,
  output logic [28:0]      deq_resp_data,

  input  logic             deq_free_valid,
  input  logic [12:0]      deq_free_ptr,
  output logic             deq_free_ready,

  output logic             adm_next_valid,
  output logic [9:0]       adm_next_queue,
  output logic             adm_valid,
  output logic [9:0]       adm_queue,
  output logic             adm_de,
  output logic             adm_ok,
  input  logic             adm_admit,

  output logic             dec_valid,
  output logic [9:0]       dec_queue,
  input  logic [7:0]       dec_room,

  input  logic             ledger_sweep_done,

  input  logic [2:0]       id_avail,
  input  logic [2:0][6:0]  offer,
  input  logic [2:0]       fix_wait,
  input  logic [2:0]       link_up,
  output logic [2:0]       take_valid,
  output logic [12:0]      take_cell,
  output logic [12:0]      take_next,
  output logic [12:0]      take_prev,
  output logic [9:0]       take_queue,
  output logic [13:0]      take_meta,

  input  logic [2:0]       cw_valid,
  input  logic [2:0][12:0] cw_ptr,
  input  logic [2:0][31:0] cw_word,
  output logic [2:0]       cw_ready,

  input  logic [2:0]       ul_valid,
  input  logic [2:0][12:0] ul_cell,
  input  logic [2:0][12:0] ul_next,
  input  logic [2:0][12:0] ul_prev,
  input  logic [2:0][9:0]  ul_queue,
  output logic [2:0]       ul_ready,
  output logic [2:0]       ul_done,
  output logic [2:0]       fix_next_valid,
  output logic [6:0]       fix_next_id,
  output logic [12:0]      fix_next_value,
  output logic [2:0]       fix_prev_valid,
  output logic [6:0]       fix_prev_id,
  output logic [12:0]      fix_prev_value,

  input  logic [1:0]       die_id,

  input  logic             inject_arm,
  input  logic             inject_double,
  input  logic [5:0]       inject_bit,
  input  logic [1:0]       inject_slice,
  output logic             inject_done,

  output logic             ecc_corrected,
  output logic             ecc_uncorrected,
  output logic             ecc_find,
  output logic             ecc_find_refill,
  output logic [12:0]      ecc_find_pointer,
  output logic             seq_error,

  output logic             admit_bytes_valid,
  output logic             refuse_bytes_valid,
  output logic [15:0]      bytes,

  output logic             sweep_done
);

  // Head/tail sweep after reset
  logic [7:0] sweep_addr;
  logic       swept;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
      swept <= 1'b0;
    end else begin
      if (!sweep_done) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      if (sweep_addr == 8'd255) begin
        sweep_done <= 1'b1;
      end
      swept <= sweep_done && ledger_sweep_done;
    end
  end

  // Request buffers
  logic        enq_head_valid, enq_second_valid, enq_pop;
  logic [40:0] enq_head, enq_second;
  logic        deq_head_valid, deq_second_valid, deq_pop;
  logic [9:0]  deq_head;
  logic        free_head_valid, free_pop;
  logic [12:0] free_head;

  // The sequence number is checked at take and is not kept.
  qm_request_buffer #(.WIDTH(41)) u_enq_buffer (
    .clk          (clk),
    .rst          (rst),
    .enable       (swept),
    .in_valid     (enq_valid),
    .in_data      ({enq_desc[47:32], enq_desc[24:0]}),
    .in_ready     (enq_ready),
    .head_valid   (enq_head_valid),
    .head_data    (enq_head),
    .second_valid (enq_second_valid),
    .second_data  (enq_second),
    .pop          (enq_pop)
  );

  qm_request_buffer #(.WIDTH(10)) u_deq_buffer (
    .clk          (clk),
    .rst          (rst),
    .enable       (swept),
    .in_valid     (deq_valid),
    .in_data      (deq_queue),
    .in_ready     (deq_ready),
    .head_valid   (deq_head_valid),
    .head_data    (deq_head),
    .second_valid (deq_second_valid),
    .second_data  (),
    .pop          (deq_pop)
  );

  qm_request_buffer #(.WIDTH(13)) u_free_buffer (
    .clk          (clk),
    .rst          (rst),
    .enable       (swept),
    .in_valid     (deq_free_valid),
    .in_data      (deq_free_ptr),
    .in_ready     (deq_free_ready),
    .head_valid   (free_head_valid),
    .head_data    (free_head),
    .second_valid (),
    .second_data  (),
    .pop          (free_pop)
  );

  // Sequence check at take
  logic       enq_take;
  logic [6:0] seq_expected;
  logic       seq_seen;

  assign enq_take = enq_valid && enq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_seen <= 1'b0;
      seq_error <= 1'b0;
    end else begin
      seq_error <= enq_take && seq_seen && enq_desc[31:25] != seq_expected;
      if (enq_take) begin
        seq_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enq_take) begin
      seq_expected <= enq_desc[31:25] + 7'd1;
    end
  end

  // Slice status
  logic [3:0]       slice_op_ready, slice_deq_room, slice_enq_room, slice_unlink_room;
  logic [3:0]       slice_pointers_ok;
  logic [3:0]       slice_op_valid, slice_op_dequeue, slice_op_unlink;
  logic [3:0][7:0]  slice_op_addr;
  logic [3:0]       slice_append_admit;
  logic [3:0][12:0] slice_append_cell, slice_append_next, slice_append_prev;
  logic [3:0]       slice_answer_valid;
  logic [3:0][28:0] slice_answer_data;
  logic [3:0]       slice_unlink_done;
  logic [3:0][1:0]  slice_unlink_link;
  logic [3:0]       slice_fix_next_valid, slice_fix_prev_valid;
  logic [3:0][6:0]  slice_fix_next_id, slice_fix_prev_id;
  logic [3:0][12:0] slice_fix_next_value, slice_fix_prev_value;
  logic [3:0]       slice_dec_valid, slice_dec_grant;
  logic [3:0][9:0]  slice_dec_queue;
  logic [3:0]       slice_free_room, slice_free_valid;
  logic [3:0][2:0]  slice_confirm_valid, slice_confirm_grant;
  logic [2:0][10:0] confirm_row;
  logic [3:0]       slice_inject_active, slice_inject_fire;
  logic [3:0]       slice_ecc_corrected;
  logic [3:0][1:0]  slice_ecc_uncorrected;
  logic [3:0]       slice_ecc_find;
  logic [3:0]       slice_ecc_find_refill;
  logic [3:0][12:0] slice_ecc_find_pointer;

  // Unlink candidate, the trackers in turn
  // An unlink that waited while new work took its slice goes first at that slice the next
  // time, and new work goes first after an unlink.
  logic [1:0]  unlink_turn;
  logic [3:0]  new_turn;
  logic        unlink_want;
  logic [1:0]  unlink_link;
  logic [1:0]  unlink_slice;
  logic [3:0]  unlink_claim;
  logic        unlink_go;

  always_comb begin
    unlink_want = 1'b0;
    unlink_link = 2'd0;
    for (int offset = 2; offset >= 0; offset--) begin
      automatic logic [2:0] sum = 3'(unlink_turn) + 3'(offset);
      automatic logic [1:0] link = sum >= 3'd3 ? 2'(sum - 3'd3) : 2'(sum);
      if (ul_valid[link] && slice_op_ready[ul_cell[link][1:0]] && slice_unlink_room[ul_cell[link][1:0]]) begin
        unlink_want = 1'b1;
        unlink_link = link;
      end
    end
  end

  assign unlink_slice = ul_cell[unlink_link][1:0];

  always_comb begin
    unlink_claim = '0;
    unlink_claim[unlink_slice] = swept && unlink_want && !new_turn[unlink_slice];
  end

  // Enqueue candidate
  // A remote enqueue waits while its tracker has a fix for a token word to write, so that the
  // fix finds a cycle without a take.
  logic [9:0] enq_target;
  logic [1:0] enq_slice;
  logic [7:0] enq_addr;
  logic [1:0] enq_link_now;
  logic       enq_remote_now;
  logic       enq_fix_hold;
  logic       enq_want;

  assign enq_target = enq_head[9:0];
  assign enq_slice = enq_target[4:3];
  assign enq_addr = {enq_target[9:5], enq_target[2:0]};
  assign enq_link_now = enq_target[9:8] - die_id - 2'd1;
  assign enq_remote_now = enq_target[9:8] != die_id;
  assign enq_fix_hold = enq_remote_now && enq_link_now != 2'd3 && fix_wait[enq_link_now];
  assign enq_want = enq_head_valid && swept && slice_op_ready[enq_slice] && !unlink_claim[enq_slice]
                    && slice_enq_room[enq_slice] && !enq_fix_hold;

  // Dequeue candidate
  logic [9:0] deq_target;
  logic [1:0] deq_slice;
  logic [7:0] deq_addr;
  logic       deq_want;

  assign deq_target = deq_head;
  assign deq_slice = deq_target[4:3];
  assign deq_addr = {deq_target[9:5], deq_target[2:0]};
  assign deq_want = deq_head_valid && swept && slice_op_ready[deq_slice] && !unlink_claim[deq_slice]
                    && slice_deq_room[deq_slice] && dec_room[deq_target[5:3]];

  // Age order at one slice
  logic deq_older;
  logic enq_go, deq_go;
  logic conflict;

  assign conflict = enq_want && deq_want && enq_slice == deq_slice;
  assign enq_go = enq_want && !(conflict && deq_older);
  assign deq_go = deq_want && !(conflict && !deq_older);
  assign enq_pop = enq_go;
  assign deq_pop = deq_go;

  assign unlink_go = swept && unlink_want && !(enq_go && enq_slice == unlink_slice)
                     && !(deq_go && deq_slice == unlink_slice);

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      ul_ready[link] = unlink_go && unlink_link == 2'(link);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unlink_turn <= 2'd0;
      new_turn <= '0;
    end else begin
      if (unlink_go) begin
        unlink_turn <= unlink_link == 2'd2 ? 2'd0 : unlink_link + 2'd1;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (unlink_go && unlink_slice == 2'(slice)) begin
          new_turn[slice] <= 1'b1;
        end else if ((enq_go && enq_slice == 2'(slice)) || (deq_go && deq_slice == 2'(slice))) begin
          new_turn[slice] <= 1'b0;
        end
      end
    end
  end

  logic enq_head_new, deq_head_new;

  assign enq_head_new = enq_pop ? (enq_second_valid || enq_take) : (!enq_head_valid && enq_take);
  assign deq_head_new = deq_pop ? (deq_second_valid || (deq_ready && deq_valid)) : (!deq_head_valid && deq_ready && deq_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      deq_older <= 1'b0;
    end else if (enq_head_new && !deq_head_new) begin
      deq_older <= deq_head_valid && !deq_pop;
    end else if (deq_head_new) begin
      deq_older <= 1'b0;
    end
  end

  logic [7:0] unlink_addr;

  assign unlink_addr = {ul_queue[unlink_link][9:5], ul_queue[unlink_link][2:0]};

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_op_unlink[slice] = unlink_go && unlink_slice == 2'(slice);
      slice_op_dequeue[slice] = deq_go && deq_slice == 2'(slice);
      slice_op_valid[slice] = (enq_go && enq_slice == 2'(slice)) || slice_op_dequeue[slice] || slice_op_unlink[slice];
      slice_op_addr[slice] = slice_op_unlink[slice] ? unlink_addr : (slice_op_dequeue[slice] ? deq_addr : enq_addr);
    end
  end

  // Ledger admission, read in t
  assign adm_valid = enq_go;
  assign adm_queue = enq_target;
  assign adm_de = enq_head[24];

  // Next enqueue for the ledger
  always_comb begin
    adm_next_valid = 1'b1;
    if (enq_head_valid && !enq_go) begin
      adm_next_queue = enq_target;
    end else if (enq_second_valid) begin
      adm_next_queue = enq_second[9:0];
    end else begin
      adm_next_queue = enq_desc[9:0];
      adm_next_valid = enq_take;
    end
  end

  // Enqueue pipeline, t+1 and t+2
  logic        enq1_valid, enq2_valid;
  logic [1:0]  enq1_slice, enq2_slice;
  logic [9:0]  enq1_queue, enq2_queue;
  logic [13:0] enq1_meta, enq2_meta;
  logic [15:0] enq1_bytes, enq2_bytes;
  logic        enq1_remote, enq2_remote;
  logic [1:0]  enq1_link, enq2_link;
  logic        remote_ok;
  logic        admit;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq1_valid <= 1'b0;
      enq2_valid <= 1'b0;
    end else begin
      enq1_valid <= enq_go;
      enq2_valid <= enq1_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq1_slice <= enq_slice;
    enq1_queue <= enq_target;
    enq1_meta <= enq_head[23:10];
    enq1_bytes <= enq_head[40:25];
    enq1_remote <= enq_target[9:8] != die_id;
    enq1_link <= enq_target[9:8] - die_id - 2'd1;
    enq2_slice <= enq1_slice;
    enq2_queue <= enq1_queue;
    enq2_meta <= enq1_meta;
    enq2_bytes <= enq1_bytes;
    enq2_remote <= enq1_remote;
    enq2_link <= enq1_link;
  end

  always_comb begin
    case (enq1_link)
      2'd0: remote_ok = link_up[0] && id_avail[0];
      2'd1: remote_ok = link_up[1] && id_avail[1];
      2'd2: remote_ok = link_up[2] && id_avail[2];
      default: remote_ok = 1'b0;
    endcase
  end

  // Only the slice that holds the append in t+1 can report pointers, so an OR does.
  assign adm_ok = enq1_valid && slice_pointers_ok != 4'd0 && (!enq1_remote || remote_ok);

  // Decision in t+2
  assign admit = enq2_valid && adm_admit;
  assign take_cell = slice_append_cell[enq2_slice];
  assign take_next = slice_append_next[enq2_slice];
  assign take_prev = slice_append_prev[enq2_slice];
  assign take_queue = enq2_queue;
  assign take_meta = enq2_meta;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      take_valid[link] = admit && enq2_remote && enq2_link == 2'(link);
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_append_admit[slice] = admit && enq2_slice == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_resp_valid <= 1'b0;
      enq_resp_admit <= 1'b0;
      admit_bytes_valid <= 1'b0;
      refuse_bytes_valid <= 1'b0;
    end else begin
      enq_resp_valid <= enq2_valid;
      enq_resp_admit <= admit;
      admit_bytes_valid <= admit;
      refuse_bytes_valid <= enq2_valid && !adm_admit;
    end
  end

  always_ff @(posedge clk) begin
    enq_resp_ptr <= admit ? take_cell : 13'd0;
    bytes <= enq2_bytes;
  end

  // Answers, one slice at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_resp_valid <= 1'b0;
    end else begin
      deq_resp_valid <= slice_answer_valid != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    deq_resp_data <= '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_answer_valid[slice]) begin
        deq_resp_data <= slice_answer_data[slice];
      end
    end
  end

  // Token id of a remote append
  // Link 3 names no tracker. A local append takes that branch and writes no id.
  logic [6:0] append_id;

  always_comb begin
    case (enq2_link)
      2'd0: append_id = offer[0];
      2'd1: append_id = offer[1];
      2'd2: append_id = offer[2];
      default: append_id = 7'd0;
    endcase
  end

  // Unlink reports back to their trackers
  always_comb begin
    ul_done = '0;
    fix_next_valid = '0;
    fix_prev_valid = '0;
    fix_next_id = slice_fix_next_id[0];
    fix_next_value = slice_fix_next_value[0];
    fix_prev_id = slice_fix_prev_id[0];
    fix_prev_value = slice_fix_prev_value[0];
    for (int slice = 3; slice >= 0; slice--) begin
      if (slice_unlink_done[slice]) begin
        ul_done[slice_unlink_link[slice]] = 1'b1;
        fix_next_valid[slice_unlink_link[slice]] = slice_fix_next_valid[slice];
        fix_prev_valid[slice_unlink_link[slice]] = slice_fix_prev_valid[slice];
        fix_next_id = slice_fix_next_id[slice];
        fix_next_value = slice_fix_next_value[slice];
        fix_prev_id = slice_fix_prev_id[slice];
        fix_prev_value = slice_fix_prev_value[slice];
      end
    end
  end

  // Decrements, lowest slice first
  always_comb begin
    slice_dec_grant = '0;
    dec_queue = slice_dec_queue[0];
    for (int slice = 3; slice >= 0; slice--) begin
      if (slice_dec_valid[slice]) begin
        slice_dec_grant = '0;
        slice_dec_grant[slice] = 1'b1;
        dec_queue = slice_dec_queue[slice];
      end
    end
  end

  assign dec_valid = slice_dec_valid != 4'd0;

  // Free returns
  logic [1:0] free_slice;

  assign free_slice = free_head[1:0];
  assign free_pop = free_head_valid && slice_free_room[free_slice];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_free_valid[slice] = free_pop && free_slice == 2'(slice);
    end
  end

  // Confirm writes go to the slice of their cell
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      confirm_row[link] = cw_ptr[link][12:2];
      cw_ready[link] = slice_confirm_grant[cw_ptr[link][1:0]][link];
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int link = 0; link < 3; link++) begin
        slice_confirm_valid[slice][link] = cw_valid[link] && cw_ptr[link][1:0] == 2'(slice);
      end
    end
  end

  // Error injection
  logic        inject_used, inject_active;
  logic [1:0]  inject_target;
  logic [38:0] inject_mask;
  logic [38:0] inject_mask_next;
  logic        inject_fire;
  logic        inject_used_next;

  always_comb begin
    inject_mask_next = '0;
    for (int position = 0; position < 39; position++) begin
      if (inject_bit == 6'(position)) begin
        inject_mask_next[position] = 1'b1;
        if (inject_double) begin
          inject_mask_next[(position + 1) % 39] = 1'b1;
        end
      end
    end
  end

  assign inject_fire = slice_inject_fire != 4'd0;
  assign inject_used_next = inject_arm && (inject_used || inject_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_used <= 1'b0;
      inject_active <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_used_next;
      inject_active <= inject_arm && !inject_used_next;
      inject_done <= inject_fire;
    end
  end

  always_ff @(posedge clk) begin
    inject_mask <= inject_mask_next;
    inject_target <= inject_slice;
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_inject_active[slice] = inject_active && inject_target == 2'(slice);
    end
  end

  // Counting pulses
  // Several slices can report in one cycle, so the extra pulses wait in a count.
  logic [3:0] corrected_pending, uncorrected_pending;
  logic [4:0] corrected_total, uncorrected_total;

  always_comb begin
    corrected_total = 5'(corrected_pending);
    uncorrected_total = 5'(uncorrected_pending);
    for (int slice = 0; slice < 4; slice++) begin
      corrected_total = corrected_total + 5'(slice_ecc_corrected[slice]);
      uncorrected_total = uncorrected_total + 5'(slice_ecc_uncorrected[slice]);
    end
  end

  function automatic logic [3:0] left_over(input logic [4:0] total);
    if (total > 5'd15) begin
      left_over = 4'd15;
    end else if (total != 5'd0) begin
      left_over = 4'(total - 5'd1);
    end else begin
      left_over = 4'd0;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_pending <= 4'd0;
      uncorrected_pending <= 4'd0;
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected <= corrected_total != 5'd0;
      ecc_uncorrected <= uncorrected_total != 5'd0;
      corrected_pending <= left_over(corrected_total);
      uncorrected_pending <= left_over(uncorrected_total);
    end
  end

  // First uncorrectable word, lowest slice first
  always_comb begin
    ecc_find = 1'b0;
    ecc_find_refill = 1'b0;
    ecc_find_pointer = '0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (slice_ecc_find[slice]) begin
        ecc_find = 1'b1;
        ecc_find_refill = slice_ecc_find_refill[slice];
        ecc_find_pointer = slice_ecc_find_pointer[slice];
      end
    end
  end

  // Lowest slice first, whatever finds meet
  for (genvar slice = 0; slice < 4; slice++) begin : g_find_order
    assert property (@(posedge clk) disable iff (rst)
      slice_ecc_find[slice] && (slice_ecc_find & 4'((1 << slice) - 1)) == 4'd0 |->
        ecc_find && ecc_find_refill == slice_ecc_find_refill[slice] &&
        ecc_find_pointer == slice_ecc_find_pointer[slice])
      else $error("ECC_ADDRESS did not take the lowest slice's find");
  end

  // Slices
  qm_slice #(.SLICE(2'd0)) u_slice0 (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sweep_active      (!sweep_done),
    .sweep_addr        (sweep_addr),
    .op_ready          (slice_op_ready[0]),
    .deq_room          (slice_deq_room[0]),
    .enq_room          (slice_enq_room[0]),
    .unlink_room       (slice_unlink_room[0]),
    .op_valid          (slice_op_valid[0]),
    .op_dequeue        (slice_op_dequeue[0]),
    .op_unlink         (slice_op_unlink[0]),
    .op_addr           (slice_op_addr[0]),
    .op_cell           (ul_cell[unlink_link]),
    .op_next           (ul_next[unlink_link]),
    .op_prev           (ul_prev[unlink_link]),
    .op_link           (unlink_link),
    .pointers_ok       (slice_pointers_ok[0]),
    .append_admit      (slice_append_admit[0]),
    .append_meta       (enq2_meta),
    .append_pending    (enq2_remote),
    .append_id         (append_id),
    .append_cell       (slice_append_cell[0]),
    .append_next       (slice_append_next[0]),
    .append_prev       (slice_append_prev[0]),
    .answer_valid      (slice_answer_valid[0]),
    .answer_data       (slice_answer_data[0]),
    .unlink_done       (slice_unlink_done[0]),
    .unlink_link       (slice_unlink_link[0]),
    .fix_next_valid    (slice_fix_next_valid[0]),
    .fix_next_id       (slice_fix_next_id[0]),
    .fix_next_value    (slice_fix_next_value[0]),
    .fix_prev_valid    (slice_fix_prev_valid[0]),
    .fix_prev_id       (slice_fix_prev_id[0]),
    .fix_prev_value    (slice_fix_prev_value[0]),
    .dec_valid         (slice_dec_valid[0]),
    .dec_queue         (slice_dec_queue[0]),
    .dec_grant         (slice_dec_grant[0]),
    .free_room         (slice_free_room[0]),
    .free_valid        (slice_free_valid[0]),
    .free_row          (free_head[12:2]),
    .confirm_valid     (slice_confirm_valid[0]),
    .confirm_row       (confirm_row),
    .confirm_word      (cw_word),
    .confirm_grant     (slice_confirm_grant[0]),
    .inject_active     (slice_inject_active[0]),
    .inject_mask       (inject_mask),
    .inject_fire       (slice_inject_fire[0]),
    .ecc_corrected     (slice_ecc_corrected[0]),
    .ecc_uncorrected   (slice_ecc_uncorrected[0]),
    .ecc_find          (slice_ecc_find[0]),
    .ecc_find_refill   (slice_ecc_find_refill[0]),
    .ecc_find_pointer  (slice_ecc_find_pointer[0])
  );

  qm_slice #(.SLICE(2'd1)) u_slice1 (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sweep_active      (!sweep_done),
    .sweep_addr        (sweep_addr),
    .op_ready          (slice_op_ready[1]),
    .deq_room          (slice_deq_room[1]),
    .enq_room          (slice_enq_room[1]),
    .unlink_room       (slice_unlink_room[1]),
    .op_valid          (slice_op_valid[1]),
    .op_dequeue        (slice_op_dequeue[1]),
    .op_unlink         (slice_op_unlink[1]),
    .op_addr           (slice_op_addr[1]),
    .op_cell           (ul_cell[unlink_link]),
    .op_next           (ul_next[unlink_link]),
    .op_prev           (ul_prev[unlink_link]),
    .op_link           (unlink_link),
    .pointers_ok       (slice_pointers_ok[1]),
    .append_admit      (slice_append_admit[1]),
    .append_meta       (enq2_meta),
    .append_pending    (enq2_remote),
    .append_id         (append_id),
    .append_cell       (slice_append_cell[1]),
    .append_next       (slice_append_next[1]),
    .append_prev       (slice_append_prev[1]),
    .answer_valid      (slice_answer_valid[1]),
    .answer_data       (slice_answer_data[1]),
    .unlink_done       (slice_unlink_done[1]),
    .unlink_link       (slice_unlink_link[1]),
    .fix_next_valid    (slice_fix_next_valid[1]),
    .fix_next_id       (slice_fix_next_id[1]),
    .fix_next_value    (slice_fix_next_value[1]),
    .fix_prev_valid    (slice_fix_prev_valid[1]),
    .fix_prev_id       (slice_fix_prev_id[1]),
    .fix_prev_value    (slice_fix_prev_value[1]),
    .dec_valid         (slice_dec_valid[1]),
    .dec_queue         (slice_dec_queue[1]),
    .dec_grant         (slice_dec_grant[1]),
    .free_room         (slice_free_room[1]),
    .free_valid        (slice_free_valid[1]),
    .free_row          (free_head[12:2]),
    .confirm_valid     (slice_confirm_valid[1]),
    .confirm_row       (confirm_row),
    .confirm_word      (cw_word),
    .confirm_grant     (slice_confirm_grant[1]),
    .inject_active     (slice_inject_active[1]),
    .inject_mask       (inject_mask),
    .inject_fire       (slice_inject_fire[1]),
    .ecc_corrected     (slice_ecc_corrected[1]),
    .ecc_uncorrected   (slice_ecc_uncorrected[1]),
    .ecc_find          (slice_ecc_find[1]),
    .ecc_find_refill   (slice_ecc_find_refill[1]),
    .ecc_find_pointer  (slice_ecc_find_pointer[1])
  );

  qm_slice #(.SLICE(2'd2)) u_slice2 (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sweep_active      (!sweep_done),
    .sweep_addr        (sweep_addr),
    .op_ready          (slice_op_ready[2]),
    .deq_room          (slice_deq_room[2]),
    .enq_room          (slice_enq_room[2]),
    .unlink_room       (slice_unlink_room[2]),
    .op_valid          (slice_op_valid[2]),
    .op_dequeue        (slice_op_dequeue[2]),
    .op_unlink         (slice_op_unlink[2]),
    .op_addr           (slice_op_addr[2]),
    .op_cell           (ul_cell[unlink_link]),
    .op_next           (ul_next[unlink_link]),
    .op_prev           (ul_prev[unlink_link]),
    .op_link           (unlink_link),
    .pointers_ok       (slice_pointers_ok[2]),
    .append_admit      (slice_append_admit[2]),
    .append_meta       (enq2_meta),
    .append_pending    (enq2_remote),
    .append_id         (append_id),
    .append_cell       (slice_append_cell[2]),
    .append_next       (slice_append_next[2]),
    .append_prev       (slice_append_prev[2]),
    .answer_valid      (slice_answer_valid[2]),
    .answer_data       (slice_answer_data[2]),
    .unlink_done       (slice_unlink_done[2]),
    .unlink_link       (slice_unlink_link[2]),
    .fix_next_valid    (slice_fix_next_valid[2]),
    .fix_next_id       (slice_fix_next_id[2]),
    .fix_next_value    (slice_fix_next_value[2]),
    .fix_prev_valid    (slice_fix_prev_valid[2]),
    .fix_prev_id       (slice_fix_prev_id[2]),
    .fix_prev_value    (slice_fix_prev_value[2]),
    .dec_valid         (slice_dec_valid[2]),
    .dec_queue         (slice_dec_queue[2]),
    .dec_grant         (slice_dec_grant[2]),
    .free_room         (slice_free_room[2]),
    .free_valid        (slice_free_valid[2]),
    .free_row          (free_head[12:2]),
    .confirm_valid     (slice_confirm_valid[2]),
    .confirm_row       (confirm_row),
    .confirm_word      (cw_word),
    .confirm_grant     (slice_confirm_grant[2]),
    .inject_active     (slice_inject_active[2]),
    .inject_mask       (inject_mask),
    .inject_fire       (slice_inject_fire[2]),
    .ecc_corrected     (slice_ecc_corrected[2]),
    .ecc_uncorrected   (slice_ecc_uncorrected[2]),
    .ecc_find          (slice_ecc_find[2]),
    .ecc_find_refill   (slice_ecc_find_refill[2]),
    .ecc_find_pointer  (slice_ecc_find_pointer[2])
  );

  qm_slice #(.SLICE(2'd3)) u_slice3 (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sweep_active      (!sweep_done),
    .sweep_addr        (sweep_addr),
    .op_ready          (slice_op_ready[3]),
    .deq_room          (slice_deq_room[3]),
    .enq_room          (slice_enq_room[3]),
    .unlink_room       (slice_unlink_room[3]),
    .op_valid          (slice_op_valid[3]),
    .op_dequeue        (slice_op_dequeue[3]),
    .op_unlink         (slice_op_unlink[3]),
    .op_addr           (slice_op_addr[3]),
    .op_cell           (ul_cell[unlink_link]),
    .op_next           (ul_next[unlink_link]),
    .op_prev           (ul_prev[unlink_link]),
    .op_link           (unlink_link),
    .pointers_ok       (slice_pointers_ok[3]),
    .append_admit      (slice_append_admit[3]),
    .append_meta       (enq2_meta),
    .append_pending    (enq2_remote),
    .append_id         (append_id),
    .append_cell       (slice_append_cell[3]),
    .append_next       (slice_append_next[3]),
    .append_prev       (slice_append_prev[3]),
    .answer_valid      (slice_answer_valid[3]),
    .answer_data       (slice_answer_data[3]),
    .unlink_done       (slice_unlink_done[3]),
    .unlink_link       (slice_unlink_link[3]),
    .fix_next_valid    (slice_fix_next_valid[3]),
    .fix_next_id       (slice_fix_next_id[3]),
    .fix_next_value    (slice_fix_next_value[3]),
    .fix_prev_valid    (slice_fix_prev_valid[3]),
    .fix_prev_id       (slice_fix_prev_id[3]),
    .fix_prev_value    (slice_fix_prev_value[3]),
    .dec_valid         (slice_dec_valid[3]),
    .dec_queue         (slice_dec_queue[3]),
    .dec_grant         (slice_dec_grant[3]),
    .free_room         (slice_free_room[3]),
    .free_valid        (slice_free_valid[3]),
    .free_row          (free_head[12:2]),
    .confirm_valid     (slice_confirm_valid[3]),
    .confirm_row       (confirm_row),
    .confirm_word      (cw_word),
    .confirm_grant     (slice_confirm_grant[3]),
    .inject_active     (slice_inject_active[3]),
    .inject_mask       (inject_mask),
    .inject_fire       (slice_inject_fire[3]),
    .ecc_corrected     (slice_ecc_corrected[3]),
    .ecc_uncorrected   (slice_ecc_uncorrected[3]),
    .ecc_find          (slice_ecc_find[3]),
    .ecc_find_refill   (slice_ecc_find_refill[3]),
    .ecc_find_pointer  (slice_ecc_find_pointer[3])
  );

  // Issue rules the slices and trackers rely on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones(slice_answer_valid) <= 1) else $error("two dequeue answers in one cycle");
      assert ($countones(slice_unlink_done) <= 1) else $error("two unlink reports in one cycle");
    end
  end

endmodule
