// One ledger bank: a register file with a three-stage read-modify-write pipeline.
// The arbiter in s picks the admission, else the next source in round-robin order, and a
// token check held by the same-entry rule keeps its turn while the bank idles; s+1 forwards the entry, sums and compares; s+2 writes the changed fields.
// A conditional operation adds its increment only in s+2, from the registered decision, so the
// compare never feeds the write-back register in the same cycle.
module qm_ledger_bank (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  sweep_busy,
  input  logic [6:0]            sweep_entry,
  input  logic [7:0][15:0]      thresh,

  input  logic                  adm_next_valid,
  input  logic [6:0]            adm_next_entry,
  input  logic                  adm_valid,
  input  logic [6:0]            adm_entry,
  input  logic [15:0]           adm_thresh,
  input  logic                  adm_ok,
  output logic                  adm_fits,

  input  logic                  dec_push,
  input  logic [6:0]            dec_entry,
  output logic                  dec_room,

  input  logic [2:0]            bo_push,
  input  logic [2:0][6:0]       bo_entry,
  input  logic [2:0]            bo_reject,
  output logic [2:0]            bo_ready,

  input  logic [2:0]            op_push,
  input  logic [2:0]            op_check,
  input  logic [2:0][6:0]       op_entry,
  input  logic [2:0][15:0]      op_depth,
  input  logic [2:0][6:0]       op_id,
  input  logic [2:0]            op_epoch,
  output logic [2:0]            op_ready,

  input  logic                  ref_request,
  input  logic [6:0]            ref_entry,
  output logic                  ref_grant,
  output logic                  ref_done,
  input  logic                  qry_request,
  input  logic [6:0]            qry_entry,
  output logic                  qry_grant,
  output logic                  qry_done,
  output logic [63:0]           done_word,

  output logic [2:0]            chk_full,
  output logic [2:0][6:0]       chk_id,
  output logic [2:0]            chk_accept,
  output logic [2:0]            chk_epoch,
  input  logic [2:0]            chk_take,

  output logic                  chg_valid,
  output logic [6:0]            chg_entry,
  output logic [15:0]           chg_depth
);

  localparam logic [2:0] KIND_ADMIT     = 3'd0;
  localparam logic [2:0] KIND_CHECK     = 3'd1;
  localparam logic [2:0] KIND_DECREMENT = 3'd2;
  localparam logic [2:0] KIND_BACKOUT   = 3'd3;
  localparam logic [2:0] KIND_WRITE     = 3'd4;
  localparam logic [2:0] KIND_REFRESH   = 3'd5;
  localparam logic [2:0] KIND_QUERY     = 3'd6;

  localparam int SOURCES = 9;
  localparam int SOURCE_BACKOUT = 1;
  localparam int SOURCE_LINK = 4;
  localparam int SOURCE_REFRESH = 7;
  localparam int SOURCE_QUERY = 8;

  function automatic logic [15:0] saturating_increment(input logic [15:0] depth);
    saturating_increment = depth == 16'hFFFF ? depth : depth + 16'd1;
  endfunction

  function automatic logic [15:0] saturating_decrement(input logic [15:0] depth);
    saturating_decrement = depth == 16'd0 ? depth : depth - 16'd1;
  endfunction

  // Source queues
  logic [6:0]       dec_head;
  logic [2:0]       dec_count;
  logic [2:0][7:0]  bo_head;
  logic [2:0][1:0]  bo_count;
  logic [2:0][31:0] op_head;
  logic [2:0][1:0]  op_count;
  logic [SOURCES-1:0] pop;

  // The decrement queue takes four because the engine checks dec_room three cycles before the
  // decrement arrives; room stays high while two entries are free.
  qm_ledger_fifo #(.WIDTH(7), .DEPTH(4)) u_dec_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (dec_push),
    .push_data (dec_entry),
    .pop       (pop[0]),
    .head      (dec_head),
    .count     (dec_count)
  );

  assign dec_room = dec_count <= 3'd2;

  for (genvar link = 0; link < 3; link++) begin : g_link
    qm_ledger_fifo #(.WIDTH(8), .DEPTH(2)) u_backout_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (bo_push[link]),
      .push_data ({bo_reject[link], bo_entry[link]}),
      .pop       (pop[SOURCE_BACKOUT + link]),
      .head      (bo_head[link]),
      .count     (bo_count[link])
    );

    qm_ledger_fifo #(.WIDTH(32), .DEPTH(2)) u_link_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (op_push[link]),
      .push_data ({op_check[link], op_entry[link], op_depth[link], op_id[link], op_epoch[link]}),
      .pop       (pop[SOURCE_LINK + link]),
      .head      (op_head[link]),
      .count     (op_count[link])
    );

    assign bo_ready[link] = bo_count[link] != 2'd2;
    assign op_ready[link] = op_count[link] != 2'd2;
  end

  // Pipeline registers
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [1:0]  s1_link;
  logic [6:0]  s1_entry;
  logic [1:0]  s1_field;
  logic [3:0]  s1_mask;
  logic        s1_reject;
  logic [15:0] s1_depth;
  logic [6:0]  s1_id;
  logic        s1_epoch;
  logic [15:0] s1_thresh;
  logic        s1_from_first;
  logic        s1_from_second;

  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [6:0]  s2_entry;
  logic [1:0]  s2_field;
  logic [3:0]  s2_mask;
  logic [63:0] s2_value;
  logic [15:0] s2_plus;
  logic        s2_decision;
  logic [63:0] s2_written;

  logic [63:0] s3_written;

  logic        s1_conditional;

  assign s1_conditional = s1_valid && (s1_kind == KIND_ADMIT || s1_kind == KIND_CHECK);

  // Token check holds
  logic [2:0] head_check;
  logic [2:0] held;
  logic [2:0] check_busy;
  logic [2:0] lookahead_hit;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      head_check[link] = op_count[link] != 2'd0 && op_head[link][31];
      held[link] = head_check[link] && s1_conditional && s1_entry == op_head[link][30:24];
      check_busy[link] = chk_full[link] || (s1_valid && s1_kind == KIND_CHECK && s1_link == 2'(link));
      lookahead_hit[link] = head_check[link] && adm_next_valid && adm_next_entry == op_head[link][30:24];
    end
  end

  // Arbiter
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] rotated;
  logic [3:0]         last;
  logic               grant_any;
  logic               cancel;
  logic               issue_queued;

  always_comb begin
    request = '0;
    request[0] = dec_count != 3'd0;
    for (int link = 0; link < 3; link++) begin
      request[SOURCE_BACKOUT + link] = bo_count[link] != 2'd0;
      request[SOURCE_LINK + link] = op_count[link] != 2'd0 && !(head_check[link] && check_busy[link]);
    end
    request[SOURCE_REFRESH] = ref_request;
    request[SOURCE_QUERY] = qry_request;
    if (sweep_busy) begin
      request = '0;
    end

    for (int source = 0; source < SOURCES; source++) begin
      above_last[source] = 4'(source) > last;
    end
    rotated = request & above_last;
    if (rotated == '0) begin
      rotated = request;
    end

    grant = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (rotated[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
  end

  assign grant_any = request != '0;

  // A held token check is cancelled after the grant and keeps its turn, so the bank idles.
  // Taking it out of the request vector instead would let it lose its turn at every hold, and
  // adm_next arrives too late in the cycle to feed the arbiter anyway.
  assign cancel = (grant[SOURCE_LINK +: 3] & (held | lookahead_hit)) != 3'd0;
  assign issue_queued = grant_any && !cancel && !adm_valid;
  assign pop = issue_queued ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 4'(SOURCES - 1);
    end else if (issue_queued) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          last <= 4'(source);
        end
      end
    end
  end

  assign ref_grant = pop[SOURCE_REFRESH];
  assign qry_grant = pop[SOURCE_QUERY];

  // Granted operation
  logic [2:0]  pick_kind;
  logic [1:0]  pick_link;
  logic [6:0]  pick_entry;
  logic        pick_reject;
  logic [15:0] pick_depth;
  logic [6:0]  pick_id;
  logic        pick_epoch;

  always_comb begin
    pick_kind = KIND_DECREMENT;
    pick_link = 2'd0;
    pick_entry = dec_head;
    pick_reject = 1'b0;
    pick_depth = op_head[0][23:8];
    pick_id = op_head[0][7:1];
    pick_epoch = op_head[0][0];
    for (int link = 0; link < 3; link++) begin
      if (grant[SOURCE_BACKOUT + link]) begin
        pick_kind = KIND_BACKOUT;
        pick_link = 2'(link);
        pick_entry = bo_head[link][6:0];
        pick_reject = bo_head[link][7];
      end
      if (grant[SOURCE_LINK + link]) begin
        pick_kind = op_head[link][31] ? KIND_CHECK : KIND_WRITE;
        pick_link = 2'(link);
        pick_entry = op_head[link][30:24];
        pick_depth = op_head[link][23:8];
        pick_id = op_head[link][7:1];
        pick_epoch = op_head[link][0];
      end
    end
    if (grant[SOURCE_REFRESH]) begin
      pick_kind = KIND_REFRESH;
      pick_entry = ref_entry;
    end
    if (grant[SOURCE_QUERY]) begin
      pick_kind = KIND_QUERY;
      pick_entry = qry_entry;
    end
  end

  logic [3:0] shadow_mask;
  logic [3:0] pick_mask;

  assign shadow_mask = 4'b0010 << pick_link;

  always_comb begin
    case (pick_kind)
      KIND_CHECK, KIND_WRITE: pick_mask = shadow_mask;
      KIND_DECREMENT: pick_mask = 4'b0001;
      KIND_BACKOUT: pick_mask = pick_reject ? shadow_mask | 4'b0001 : 4'b0001;
      default: pick_mask = 4'b0000;
    endcase
  end

  // Register file
  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  assign ren = adm_valid || grant_any;
  assign raddr = adm_valid ? adm_entry : pick_entry;

  always_comb begin
    wen = s2_valid && s2_mask != 4'd0;
    waddr = s2_entry;
    wdata = s2_written;
    for (int field = 0; field < 4; field++) begin
      wmask[field * 16 +: 16] = {16{s2_mask[field]}};
    end
    if (sweep_busy) begin
      wen = 1'b1;
      waddr = sweep_entry;
      wdata = '0;
      wmask = '1;
    end
  end

  qm_rf_128x64 u_rf (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  // s: issue
  logic s1_writes;
  logic s2_writes;

  assign s1_writes = s1_valid && s1_mask != 4'd0;
  assign s2_writes = s2_valid && s2_mask != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= adm_valid || issue_queued;
    end
  end

  // The forwarding selects are compared here, a cycle early, to keep them off the late read data.
  always_ff @(posedge clk) begin
    s1_entry <= raddr;
    s1_from_first <= s1_writes && s1_entry == raddr;
    s1_from_second <= s2_writes && s2_entry == raddr;
    if (adm_valid) begin
      s1_kind <= KIND_ADMIT;
      s1_field <= 2'd0;
      s1_mask <= 4'b0001;
      s1_thresh <= adm_thresh;
    end else begin
      s1_kind <= pick_kind;
      s1_field <= pick_kind == KIND_CHECK ? pick_link + 2'd1 : 2'd0;
      s1_mask <= pick_mask;
      s1_thresh <= thresh[pick_entry[2:0]];
    end
    s1_link <= pick_link;
    s1_reject <= pick_reject;
    s1_depth <= pick_depth;
    s1_id <= pick_id;
    s1_epoch <= pick_epoch;
  end

  // s+1: forward, sum, compare
  logic [63:0] forward;
  logic [17:0] sum;
  logic        fits;
  logic [63:0] value;

  always_comb begin
    if (s1_from_first) begin
      forward = s2_written;
    end else if (s1_from_second) begin
      forward = s3_written;
    end else begin
      forward = rdata;
    end
  end

  // The sum takes s2's value before its conditional increment. A conditional operation never
  // follows another on its entry, and s2_value equals s2_written for every other kind, so the
  // registered decision stays off the sum and compare.
  logic [63:0] forward_sum;

  always_comb begin
    if (s1_from_first) begin
      forward_sum = s2_value;
    end else if (s1_from_second) begin
      forward_sum = s3_written;
    end else begin
      forward_sum = rdata;
    end
  end

  assign sum = 18'(forward_sum[15:0]) + 18'(forward_sum[31:16]) + 18'(forward_sum[47:32]) + 18'(forward_sum[63:48]);
  assign fits = sum < 18'(s1_thresh);
  assign adm_fits = s1_valid && s1_kind == KIND_ADMIT && fits;

  // Fields are picked by comparison in a loop: an indexed part-select with a variable offset as a
  // target is read wrongly by the mutation tool's front end, which leaves the field unchanged.
  always_comb begin
    value = forward;
    case (s1_kind)
      KIND_DECREMENT: value[15:0] = saturating_decrement(forward[15:0]);
      KIND_BACKOUT: begin
        value[15:0] = saturating_decrement(forward[15:0]);
        for (int field = 1; field < 4; field++) begin
          if (s1_reject && field == int'(s1_link) + 1) begin
            value[field * 16 +: 16] = 16'hFFFF;
          end
        end
      end
      KIND_WRITE: begin
        for (int field = 1; field < 4; field++) begin
          if (field == int'(s1_link) + 1) begin
            value[field * 16 +: 16] = s1_depth;
          end
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_entry <= s1_entry;
    s2_field <= s1_field;
    s2_mask <= s1_mask;
    s2_value <= value;
    s2_plus <= saturating_increment(forward[s1_field * 16 +: 16]);
    s2_decision <= fits && (s1_kind == KIND_CHECK || (s1_kind == KIND_ADMIT && adm_ok));
  end

  // Token check results wait here for the link's result port.
  always_ff @(posedge clk) begin
    if (rst) begin
      chk_full <= '0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        chk_full[link] <= (chk_full[link] && !chk_take[link])
                          || (s1_valid && s1_kind == KIND_CHECK && s1_link == 2'(link));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 3; link++) begin
      if (s1_valid && s1_kind == KIND_CHECK && s1_link == 2'(link)) begin
        chk_id[link] <= s1_id;
        chk_accept[link] <= fits;
        chk_epoch[link] <= s1_epoch;
      end
    end
  end

  // s+2: write
  always_comb begin
    s2_written = s2_value;
    for (int field = 0; field < 4; field++) begin
      if (s2_decision && s2_field == 2'(field)) begin
        s2_written[field * 16 +: 16] = s2_plus;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_written <= s2_written;
  end

  assign chg_valid = s2_valid && (s2_kind == KIND_DECREMENT || s2_kind == KIND_BACKOUT
                                  || (s2_kind == KIND_ADMIT && s2_decision));
  assign chg_entry = s2_entry;
  assign chg_depth = s2_written[15:0];

  assign ref_done = s2_valid && s2_kind == KIND_REFRESH;
  assign qry_done = s2_valid && s2_kind == KIND_QUERY;
  assign done_word = s2_written;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(adm_valid && s1_conditional && s1_entry == adm_entry))
        else $error("admission right behind a conditional operation on its entry");
      assert (!(adm_valid && sweep_busy)) else $error("admission during the sweep");
      assert (!(s1_conditional && s1_from_first && s2_valid && (s2_kind == KIND_ADMIT || s2_kind == KIND_CHECK)))
        else $error("conditional operation right behind another on its entry");
    end
  end

endmodule
