// Each remote admission takes the offered token id, writes the cell's token word and queues
// the TOKEN for the link. An accept reads the word back and asks the engine for the confirm
// write. A reject asks the ledger for a back-out and keeps the id until the cell has been
// unlinked from its list, one cell at a time, in cycles when no result is waiting. The next
// result read is issued before the last one is answered, so a result whose write cannot
// leave at once is read again.
module qm_token (
  input  logic             clk,
  input  logic             rst,

  input  logic             link_up,
  input  logic             epoch,
  input  logic             purge_req,
  output logic             purge_done,
  input  logic             purge_hold,
  output logic             settled,

  output logic             id_avail,
  output logic [6:0]       offer,
  output logic             fix_wait,
  input  logic             take_valid,
  input  logic [12:0]      take_cell,
  input  logic [12:0]      take_next,
  input  logic [12:0]      take_prev,
  input  logic [9:0]       take_queue,
  input  logic [13:0]      take_meta,
  output logic [7:0]       admitted_count,

  output logic [1:0]       tok_valid,
  output logic [1:0][6:0]  tok_id,
  output logic [1:0][9:0]  tok_queue,
  output logic [1:0]       tok_epoch,
  input  logic [1:0]       tok_pop,

  input  logic             res_valid,
  input  logic [6:0]       res_id,
  input  logic             res_accept,
  input  logic             res_epoch,
  output logic             res_ready,

  output logic             cw_valid,
  output logic [12:0]      cw_ptr,
  output logic [31:0]      cw_word,
  input  logic             cw_ready,

  output logic             bo_valid,
  output logic [9:0]       bo_queue,
  output logic             bo_reject,
  input  logic [7:0]       bo_ready,

  output logic             ul_valid,
  output logic [12:0]      ul_cell,
  output logic [12:0]      ul_next,
  output logic [12:0]      ul_prev,
  output logic [9:0]       ul_queue,
  input  logic             ul_ready,
  input  logic             ul_done,
  input  logic             fix_next_valid,
  input  logic [6:0]       fix_next_id,
  input  logic [12:0]      fix_next_value,
  input  logic             fix_prev_valid,
  input  logic [6:0]       fix_prev_id,
  input  logic [12:0]      fix_prev_value,

  output logic             proto_error
);

  import qm_pkg::*;

  localparam int TOKEN_QUEUE_DEPTH = 16;
  localparam int RESULT_DEPTH = 3;

  typedef enum logic [2:0] {
    PURGE_IDLE,
    PURGE_WAIT,
    PURGE_WALK,
    PURGE_DRAIN,
    PURGE_DONE
  } purge_state_t;

  purge_state_t purge_state;
  logic         wait_count;
  logic         walk_start;

  typedef enum logic [2:0] {
    UNLINK_IDLE,
    UNLINK_READ,
    UNLINK_OFFER,
    UNLINK_RUN,
    UNLINK_FIX
  } unlink_state_t;

  unlink_state_t unlink_state;

  // Token id offer
  // The offer is a flop, because the engine writes it into the cell's PENDING word in the
  // cycle of the take. It skips the id offered in the cycle before, which a take may have
  // used, so two takes in a row never share an id.
  logic [127:0] outstanding;
  logic [127:0] unlink_pending;
  logic [6:0]   free_id;
  logic [7:0]   outstanding_count;
  logic         release_id;
  logic [6:0]   release_index;

  qm_find_first #(
    .WIDTH (128)
  ) u_free_id (
    .vector (~(outstanding | (128'd1 << offer))),
    .found  (),
    .index  (free_id)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      offer <= 7'd0;
    end else begin
      offer <= free_id;
    end
  end

  // Fixes of neighbours' token words, waiting for a cycle without a take
  logic        store_next_valid, store_prev_valid;
  logic [6:0]  store_next_id, store_prev_id;
  logic [12:0] store_next_value, store_prev_value;
  logic        fix_write_next, fix_write_prev;

  assign fix_wait = store_next_valid || store_prev_valid;
  assign fix_write_next = store_next_valid && !take_valid;
  assign fix_write_prev = store_prev_valid && !store_next_valid && !take_valid;

  // Token memory
  logic        token_ren;
  logic [6:0]  token_raddr;
  logic [63:0] token_rdata;
  logic        token_wen;
  logic [6:0]  token_waddr;
  logic [63:0] token_wdata, token_wmask;

  always_comb begin
    token_wen = take_valid || fix_write_next || fix_write_prev;
    token_waddr = offer;
    token_wdata = {take_prev, epoch, take_meta, take_queue, take_next, take_cell};
    token_wmask = {64{1'b1}};
    if (fix_write_next) begin
      token_waddr = store_next_id;
      token_wdata = {38'd0, store_next_value, 13'd0};
      token_wmask = {38'd0, {13{1'b1}}, 13'd0};
    end else if (fix_write_prev) begin
      token_waddr = store_prev_id;
      token_wdata = {store_prev_value, 51'd0};
      token_wmask = {{13{1'b1}}, 51'd0};
    end
  end

  qm_rf_128x64 u_tokens (
    .clk   (clk),
    .ren   (token_ren),
    .raddr (token_raddr),
    .rdata (token_rdata),
    .wen   (token_wen),
    .waddr (token_waddr),
    .wdata (token_wdata),
    .wmask (token_wmask)
  );

  // Token queue, oldest first
  logic [TOKEN_QUEUE_DEPTH-1:0][6:0] pending_id;
  logic [TOKEN_QUEUE_DEPTH-1:0][9:0] pending_queue;
  logic [4:0] queue_count;
  logic [1:0] queue_pops;
  logic [4:0] queue_kept;
  logic [4:0] queue_count_next;
  logic       sending;

  assign sending = link_up && purge_state == PURGE_IDLE;
  assign queue_pops = sending ? 2'(tok_pop[0]) + 2'(tok_pop[1]) : 2'd0;
  assign queue_kept = queue_count - 5'(queue_pops);
  assign queue_count_next = walk_start ? 5'd0 : queue_kept + 5'(take_valid);

  assign tok_valid[0] = sending && queue_count != 5'd0;
  assign tok_valid[1] = sending && queue_count >= 5'd2;
  assign tok_id[0] = pending_id[0];
  assign tok_id[1] = pending_id[1];
  assign tok_queue[0] = pending_queue[0];
  assign tok_queue[1] = pending_queue[1];
  // Every queued token was taken in the current epoch, because a purge empties the queue.
  assign tok_epoch = {epoch, epoch};

  always_ff @(posedge clk) begin
    for (int index = 0; index < TOKEN_QUEUE_DEPTH; index++) begin
      if (queue_pops == 2'd2 && index + 2 < TOKEN_QUEUE_DEPTH) begin
        pending_id[index] <= pending_id[index + 2];
        pending_queue[index] <= pending_queue[index + 2];
      end else if (queue_pops == 2'd1 && index + 1 < TOKEN_QUEUE_DEPTH) begin
        pending_id[index] <= pending_id[index + 1];
        pending_queue[index] <= pending_queue[index + 1];
      end
      if (take_valid && 5'(index) == queue_kept) begin
        pending_id[index] <= offer;
        pending_queue[index] <= take_queue;
      end
    end
  end

  // Result queue
  logic [RESULT_DEPTH-1:0][6:0] result_id;
  logic [RESULT_DEPTH-1:0]      result_accept;
  logic [RESULT_DEPTH-1:0]      result_epoch;
  logic [1:0] result_count;
  logic       result_take;
  logic       result_pop;
  logic [1:0] result_kept;
  logic [1:0] result_count_next;

  assign result_take = res_valid && res_ready;
  assign result_kept = result_count - 2'(result_pop);
  assign result_count_next = result_kept + 2'(result_take);

  always_ff @(posedge clk) begin
    for (int index = 0; index < RESULT_DEPTH; index++) begin
      if (result_pop && index + 1 < RESULT_DEPTH) begin
        result_id[index] <= result_id[index + 1];
        result_accept[index] <= result_accept[index + 1];
        result_epoch[index] <= result_epoch[index + 1];
      end
      if (result_take && 2'(index) == result_kept) begin
        result_id[index] <= res_id;
        result_accept[index] <= res_accept;
        result_epoch[index] <= res_epoch;
      end
    end
  end

  // Unlink of a rejected cell
  // An unlink starts only when no result waits or is being read and no confirm write waits,
  // so that it never falls between an accept's token read and its confirm write, and results
  // then wait until its fixes are written. Every unlink and fix of one queue comes from this
  // tracker, one at a time, which keeps each PENDING cell's next and prev current.
  // The rejected ids are served in rotation from the one after the last started, so that no
  // rejected head waits behind a stream of lower ids. An unlink that has seen four results go
  // ahead of it stops the result reads, so that it starts within a few cycles even while
  // results keep coming.
  logic [6:0]   unlink_index, unlink_index_above, unlink_index_any;
  logic         unlink_found_above;
  logic [6:0]   unlink_base;
  logic [127:0] unlink_above;
  logic         unlink_start;
  logic [6:0]   unlink_id;
  logic         unlink_release;
  logic [2:0]   unlink_waited;
  logic         unlink_due;

  assign unlink_above = unlink_pending & ~((128'd1 << unlink_base) - 128'd1);

  qm_find_first #(
    .WIDTH (128)
  ) u_unlink_above (
    .vector (unlink_above),
    .found  (unlink_found_above),
    .index  (unlink_index_above)
  );

  qm_find_first #(
    .WIDTH (128)
  ) u_unlink_any (
    .vector (unlink_pending),
    .found  (),
    .index  (unlink_index_any)
  );

  assign unlink_index = unlink_found_above ? unlink_index_above : unlink_index_any;

  // Read stage
  logic       read_valid, read_cancel;
  logic       read_walk;
  logic [6:0] read_id;
  logic       read_accept, read_epoch;
  logic       read_live;
  logic [6:0] walk_id;
  logic       read_fail;
  logic       read_commit;

  assign read_live = read_valid && !read_cancel;
  assign unlink_due = unlink_state == UNLINK_IDLE && unlink_pending != '0
                      && (result_count == 2'd0 || unlink_waited[2]);
  // No unlink starts while a purge waits for its walk or walks, so that no fix is written
  // while the walk reads the token memory in every cycle.
  assign unlink_start = unlink_due && !read_valid && !cw_valid
                        && purge_state != PURGE_WAIT && purge_state != PURGE_WALK;

  always_comb begin
    token_ren = 1'b0;
    token_raddr = result_id[0];
    if (purge_state == PURGE_WALK) begin
      token_ren = !(read_live && walk_id == 7'd127);
      token_raddr = read_live ? walk_id + 7'd1 : walk_id;
    end else if (unlink_start) begin
      token_ren = 1'b1;
      token_raddr = unlink_index;
    end else if (purge_state == PURGE_IDLE && unlink_state == UNLINK_IDLE && !unlink_due) begin
      if (read_live) begin
        token_ren = result_count >= 2'd2;
        token_raddr = result_id[1];
      end else begin
        token_ren = result_count != 2'd0;
      end
    end
  end

  // Answer stage
  logic        action_done;
  logic        action_load;
  logic [12:0] word_cell, word_next, word_prev;
  logic [9:0]  word_queue;
  logic [13:0] word_meta;
  logic        read_ok;
  logic        read_quiet;
  logic        read_reject;

  assign word_cell = token_rdata[12:0];
  assign word_next = token_rdata[25:13];
  assign word_queue = token_rdata[35:26];
  assign word_meta = token_rdata[49:36];
  assign word_prev = token_rdata[63:51];

  assign action_done = (!cw_valid || cw_ready) && (!bo_valid || bo_ready[ledger_bank(bo_queue)]);

  // Results left over from before a link went down are dropped without a count.
  assign read_quiet = !read_walk && (purge_state != PURGE_IDLE || purge_req);
  assign read_ok = outstanding[read_id] && !unlink_pending[read_id] && (read_walk || read_epoch == epoch);
  assign action_load = read_live && !read_quiet && read_ok && action_done;
  assign read_fail = read_live && !read_quiet && read_ok && !action_done;
  assign read_commit = read_live && !read_fail;
  assign read_reject = read_walk || !read_accept;
  assign release_id = (action_load && !read_reject) || unlink_release;
  assign release_index = unlink_release ? unlink_id : read_id;
  assign result_pop = (read_commit && !read_walk)
                      || (purge_state != PURGE_IDLE && result_count != 2'd0 && !(read_live && !read_walk));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_cancel <= 1'b0;
    end else begin
      read_valid <= token_ren && !unlink_start;
      read_cancel <= read_fail;
    end
  end

  always_ff @(posedge clk) begin
    read_walk <= purge_state == PURGE_WALK;
    read_id <= token_raddr;
    read_accept <= read_live ? result_accept[1] : result_accept[0];
    read_epoch <= read_live ? result_epoch[1] : result_epoch[0];
  end

  // Confirm write of an accept, back-out of a reject
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      bo_valid <= 1'b0;
    end else if (action_load) begin
      cw_valid <= !read_reject;
      bo_valid <= read_reject;
    end else begin
      cw_valid <= cw_valid && !cw_ready;
      bo_valid <= bo_valid && !bo_ready[ledger_bank(bo_queue)];
    end
  end

  logic [12:0] cw_next;
  logic [13:0] cw_meta;
  logic [2:0]  cw_tag;

  assign cw_word = {cw_next, cw_meta, STATE_VALID, cw_tag};

  always_ff @(posedge clk) begin
    if (action_load) begin
      cw_ptr <= word_cell;
      cw_next <= word_next;
      cw_meta <= word_meta;
      cw_tag <= queue_tag(word_queue);
      bo_queue <= word_queue;
      bo_reject <= !read_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proto_error <= 1'b0;
    end else begin
      proto_error <= read_live && !read_walk && !read_quiet && !read_ok;
    end
  end

  // Unlink sequence
  assign ul_valid = unlink_state == UNLINK_OFFER;
  assign unlink_release = unlink_state == UNLINK_FIX && !store_next_valid && !store_prev_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      unlink_state <= UNLINK_IDLE;
    end else begin
      case (unlink_state)
        UNLINK_IDLE: begin
          if (unlink_start) begin
            unlink_state <= UNLINK_READ;
          end
        end
        UNLINK_READ: begin
          unlink_state <= UNLINK_OFFER;
        end
        UNLINK_OFFER: begin
          if (ul_ready) begin
            unlink_state <= UNLINK_RUN;
          end
        end
        UNLINK_RUN: begin
          if (ul_done) begin
            unlink_state <= UNLINK_FIX;
          end
        end
        default: begin
          if (unlink_release) begin
            unlink_state <= UNLINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unlink_base <= 7'd0;
      unlink_waited <= 3'd0;
    end else if (unlink_start) begin
      unlink_base <= unlink_index + 7'd1;
      unlink_waited <= 3'd0;
    end else if (unlink_pending != '0 && result_pop && !unlink_waited[2]) begin
      unlink_waited <= unlink_waited + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unlink_start) begin
      unlink_id <= unlink_index;
    end
    if (unlink_state == UNLINK_READ) begin
      ul_cell <= word_cell;
      ul_next <= word_next;
      ul_prev <= word_prev;
      ul_queue <= word_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_next_valid <= 1'b0;
      store_prev_valid <= 1'b0;
    end else begin
      store_next_valid <= (ul_done && fix_next_valid) || (store_next_valid && !fix_write_next);
      store_prev_valid <= (ul_done && fix_prev_valid) || (store_prev_valid && !fix_write_prev);
    end
  end

  always_ff @(posedge clk) begin
    if (ul_done) begin
      store_next_id <= fix_next_id;
      store_next_value <= fix_next_value;
      store_prev_id <= fix_prev_id;
      store_prev_value <= fix_prev_value;
    end
  end

  // Purge on link down
  // Every outstanding cell is rejected locally and unlinked like a rejected one, and the
  // purge ends when the last unlink has. The walk starts once an unlink under way has
  // written its fixes, since the walk reads a token word in every cycle.
  assign walk_start = purge_state == PURGE_WAIT && wait_count && unlink_state == UNLINK_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      purge_state <= PURGE_IDLE;
      wait_count <= 1'b0;
      walk_id <= 7'd0;
    end else begin
      case (purge_state)
        PURGE_IDLE: begin
          if (purge_req) begin
            purge_state <= PURGE_WAIT;
            wait_count <= 1'b0;
          end
        end
        PURGE_WAIT: begin
          wait_count <= 1'b1;
          if (walk_start) begin
            purge_state <= PURGE_WALK;
            walk_id <= 7'd0;
          end
        end
        PURGE_WALK: begin
          if (read_commit && read_walk) begin
            walk_id <= walk_id + 7'd1;
            if (walk_id == 7'd127) begin
              purge_state <= PURGE_DRAIN;
            end
          end
        end
        PURGE_DRAIN: begin
          if (!cw_valid && !bo_valid && !read_valid && unlink_pending == '0 && unlink_state == UNLINK_IDLE
              && !purge_hold) begin
            purge_state <= PURGE_DONE;
          end
        end
        default: begin
          if (!purge_req) begin
            purge_state <= PURGE_IDLE;
          end
        end
      endcase
    end
  end

  assign purge_done = purge_state == PURGE_DONE;
  assign settled = outstanding_count == 8'd0 && unlink_state == UNLINK_IDLE;

  // Counts and offers
  logic [7:0]   outstanding_count_next;
  logic [127:0] taken, released, rejected;

  assign taken = take_valid ? (128'd1 << offer) : 128'd0;
  assign released = release_id ? (128'd1 << release_index) : 128'd0;
  assign rejected = (action_load && read_reject) ? (128'd1 << read_id) : 128'd0;

  assign outstanding_count_next = outstanding_count + 8'(take_valid) - 8'(release_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      unlink_pending <= '0;
      outstanding_count <= 8'd0;
      queue_count <= 5'd0;
      result_count <= 2'd0;
      admitted_count <= 8'd0;
      id_avail <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      outstanding <= (outstanding | taken) & ~released;
      unlink_pending <= (unlink_pending | rejected) & ~released;
      outstanding_count <= outstanding_count_next;
      queue_count <= queue_count_next;
      result_count <= result_count_next;
      admitted_count <= admitted_count + 8'(take_valid) - (walk_start ? 8'(queue_kept + 5'(take_valid)) : 8'd0);
      // Two admissions can be between their check and their take, so two ids and two places must be free.
      // An id released in this cycle counts from the next one, which keeps the result check off this path.
      id_avail <= link_up && purge_state == PURGE_IDLE && !purge_req
                  && outstanding_count + 8'(take_valid) <= 8'd126 && queue_count_next <= 5'(TOKEN_QUEUE_DEPTH - 2);
      res_ready <= purge_state == PURGE_IDLE && !purge_req && result_count_next != 2'(RESULT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take_valid && outstanding_count == 8'd128)) else $error("take with no free token id");
      assert (!(take_valid && outstanding[offer])) else $error("take of an outstanding token id");
      assert (!(take_valid && queue_kept == 5'(TOKEN_QUEUE_DEPTH))) else $error("token queue overflow");
      assert (!(tok_pop == 2'b10)) else $error("second token sent without the first");
      assert (!(ul_done && unlink_state != UNLINK_RUN)) else $error("unlink report without an unlink");
      assert (!(token_ren && (fix_write_next || fix_write_prev) && token_raddr == token_waddr))
        else $error("token read of a word that a fix writes in the same cycle");
      assert (!(ul_done && fix_next_valid && !outstanding[fix_next_id])) else $error("fix of a free token id");
      assert (!(ul_done && fix_prev_valid && !outstanding[fix_prev_id])) else $error("fix of a free token id");
    end
  end

endmodule
