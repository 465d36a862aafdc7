// Depth ledger: eight banks of per-queue depths, the admission decision, and the ports that
// collect check results, depth changes, refresh reads and queries from the banks.
// After reset every entry of every bank is cleared in 128 cycles before sweep_done rises.
module qm_ledger
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  adm_next_valid,
  input  logic [9:0]            adm_next_queue,
  input  logic                  adm_valid,
  input  logic [9:0]            adm_queue,
  input  logic                  adm_de,
  input  logic                  adm_ok,
  output logic                  adm_admit,
  input  logic                  dec_valid,
  input  logic [9:0]            dec_queue,
  output logic [7:0]            dec_room,
  input  logic [2:0]            bo_valid,
  input  logic [2:0][9:0]       bo_queue,
  input  logic [2:0]            bo_reject,
  output logic [2:0][7:0]       bo_ready,
  input  logic [2:0][1:0]       op_valid,
  input  logic [2:0][1:0]       op_check,
  input  logic [2:0][1:0][9:0]  op_queue,
  input  logic [2:0][1:0][15:0] op_depth,
  input  logic [2:0][1:0][6:0]  op_id,
  input  logic [2:0][1:0]       op_epoch,
  output logic [2:0][7:0]       op_ready,
  output logic [2:0]            chk_valid,
  output logic [2:0][6:0]       chk_id,
  output logic [2:0]            chk_accept,
  output logic [2:0]            chk_epoch,
  output logic                  chg_valid,
  output logic [9:0]            chg_queue,
  output logic [15:0]           chg_depth,
  output logic                  chg_lost,
  input  logic                  ref_valid,
  input  logic [9:0]            ref_queue,
  output logic                  ref_ready,
  output logic                  refd_valid,
  output logic [9:0]            refd_queue,
  output logic [15:0]           refd_depth,
  input  logic                  qry_valid,
  input  logic [9:0]            qry_queue,
  output logic                  qry_done,
  output logic [63:0]           qry_entry,
  input  logic [7:0][15:0]      thresh,
  input  logic [7:0][15:0]      thresh_de,
  output logic                  sweep_done
);

  // Sweep
  logic [6:0] sweep_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_entry <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_entry <= sweep_entry + 7'd1;
      sweep_done <= sweep_entry == 7'd127;
    end
  end

  // Admission threshold
  logic [15:0] adm_thresh;

  assign adm_thresh = adm_de ? thresh_de[adm_queue[2:0]] : thresh[adm_queue[2:0]];

  // Refresh reads
  // A new read is taken as soon as the last one is granted, so two can be in a bank's pipeline.
  // The answer comes two cycles after the grant, when ref_queue_held may already name the next
  // read, so it takes its queue from a copy one cycle behind.
  logic       ref_pending;
  logic [9:0] ref_queue_held;
  logic [9:0] ref_queue_delayed;
  logic [7:0] ref_grant;
  logic [7:0] ref_done;

  assign ref_ready = sweep_done && !ref_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_pending <= 1'b0;
    end else if (ref_valid && ref_ready) begin
      ref_pending <= 1'b1;
    end else begin
      ref_pending <= ref_pending && ref_grant == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_valid && ref_ready) begin
      ref_queue_held <= ref_queue;
    end
    ref_queue_delayed <= ref_queue_held;
  end

  // Query, a new one replaces one that has not been read yet
  logic       qry_pending;
  logic [9:0] qry_queue_held;
  logic [7:0] qry_grant;
  logic [7:0] qry_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      qry_pending <= 1'b0;
    end else begin
      qry_pending <= qry_valid || (qry_pending && qry_grant == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (qry_valid) begin
      qry_queue_held <= qry_queue;
    end
  end

  // Banks
  logic [7:0]            bank_adm_fits;
  logic [7:0]            bank_dec_room;
  logic [7:0][2:0]       bank_bo_ready;
  logic [7:0][2:0]       bank_op_ready;
  logic [7:0][63:0]      bank_done_word;
  logic [7:0][2:0]       bank_chk_full;
  logic [7:0][2:0][6:0]  bank_chk_id;
  logic [7:0][2:0]       bank_chk_accept;
  logic [7:0][2:0]       bank_chk_epoch;
  logic [7:0][2:0]       bank_chk_take;
  logic [7:0]            bank_chg_valid;
  logic [7:0][6:0]       bank_chg_entry;
  logic [7:0][15:0]      bank_chg_depth;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0]       bo_push;
    logic [2:0]       op_push;
    logic [2:0]       op_lane;
    logic [2:0]       check;
    logic [2:0][6:0]  entry;
    logic [2:0][15:0] depth;
    logic [2:0][6:0]  id;
    logic [2:0]       epoch;

    // A link sends its two operations of a cycle to different banks, so at most one lands here.
    always_comb begin
      for (int link = 0; link < 3; link++) begin
        bo_push[link] = bo_valid[link] && ledger_bank(bo_queue[link]) == 3'(bank) && bo_ready[link][bank];
        op_lane[link] = op_valid[link][1] && ledger_bank(op_queue[link][1]) == 3'(bank);
        op_push[link] = (op_lane[link] || (op_valid[link][0] && ledger_bank(op_queue[link][0]) == 3'(bank)))
                        && op_ready[link][bank];
        check[link] = op_check[link][op_lane[link]];
        entry[link] = ledger_entry(op_queue[link][op_lane[link]]);
        depth[link] = op_depth[link][op_lane[link]];
        id[link] = op_id[link][op_lane[link]];
        epoch[link] = op_epoch[link][op_lane[link]];
      end
    end

    qm_ledger_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .sweep_busy     (!sweep_done),
      .sweep_entry    (sweep_entry),
      .thresh         (thresh),
      .adm_next_valid (adm_next_valid && ledger_bank(adm_next_queue) == 3'(bank)),
      .adm_next_entry (ledger_entry(adm_next_queue)),
      .adm_valid      (adm_valid && ledger_bank(adm_queue) == 3'(bank)),
      .adm_entry      (ledger_entry(adm_queue)),
      .adm_thresh     (adm_thresh),
      .adm_ok         (adm_ok),
      .adm_fits       (bank_adm_fits[bank]),
      .dec_push       (dec_valid && ledger_bank(dec_queue) == 3'(bank)),
      .dec_entry      (ledger_entry(dec_queue)),
      .dec_room       (bank_dec_room[bank]),
      .bo_push        (bo_push),
      .bo_entry       ({ledger_entry(bo_queue[2]), ledger_entry(bo_queue[1]), ledger_entry(bo_queue[0])}),
      .bo_reject      (bo_reject),
      .bo_ready       (bank_bo_ready[bank]),
      .op_push        (op_push),
      .op_check       (check),
      .op_entry       (entry),
      .op_depth       (depth),
      .op_id          (id),
      .op_epoch       (epoch),
      .op_ready       (bank_op_ready[bank]),
      .ref_request    (ref_pending && ledger_bank(ref_queue_held) == 3'(bank)),
      .ref_entry      (ledger_entry(ref_queue_held)),
      .ref_grant      (ref_grant[bank]),
      .ref_done       (ref_done[bank]),
      .qry_request    (qry_pending && ledger_bank(qry_queue_held) == 3'(bank)),
      .qry_entry      (ledger_entry(qry_queue_held)),
      .qry_grant      (qry_grant[bank]),
      .qry_done       (qry_hit[bank]),
      .done_word      (bank_done_word[bank]),
      .chk_full       (bank_chk_full[bank]),
      .chk_id         (bank_chk_id[bank]),
      .chk_accept     (bank_chk_accept[bank]),
      .chk_epoch      (bank_chk_epoch[bank]),
      .chk_take       (bank_chk_take[bank]),
      .chg_valid      (bank_chg_valid[bank]),
      .chg_entry      (bank_chg_entry[bank]),
      .chg_depth      (bank_chg_depth[bank])
    );

    assign dec_room[bank] = sweep_done && bank_dec_room[bank];
    for (genvar link = 0; link < 3; link++) begin : g_ready
      assign bo_ready[link][bank] = sweep_done && bank_bo_ready[bank][link];
      assign op_ready[link][bank] = sweep_done && bank_op_ready[bank][link];
    end
  end

  // Admission decision
  always_ff @(posedge clk) begin
    if (rst) begin
      adm_admit <= 1'b0;
    end else begin
      adm_admit <= bank_adm_fits != 8'd0 && adm_ok;
    end
  end

  // Refresh and query results
  // Both can finish in one cycle in different banks, so each takes its own bank's word.
  logic [15:0] ref_depth;
  logic [63:0] qry_word;

  always_comb begin
    ref_depth = '0;
    qry_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (ref_done[bank]) begin
        ref_depth = bank_done_word[bank][15:0];
      end
      if (qry_hit[bank]) begin
        qry_word = bank_done_word[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refd_valid <= 1'b0;
      qry_done <= 1'b0;
    end else begin
      refd_valid <= ref_done != 8'd0;
      qry_done <= qry_hit != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_done != 8'd0) begin
      refd_queue <= ref_queue_delayed;
      refd_depth <= ref_depth;
    end
    if (qry_hit != 8'd0) begin
      qry_entry <= qry_word;
    end
  end

  // Check results, one bank a cycle for each link in round-robin order
  logic [2:0][2:0] chk_last;
  logic [2:0][2:0] chk_pick;
  logic [2:0]      chk_any;

  always_comb begin
    bank_chk_take = '0;
    for (int link = 0; link < 3; link++) begin
      chk_any[link] = 1'b0;
      chk_pick[link] = '0;
      for (int step = 8; step >= 1; step--) begin
        if (bank_chk_full[3'(chk_last[link] + 3'(step))][link]) begin
          chk_any[link] = 1'b1;
          chk_pick[link] = chk_last[link] + 3'(step);
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (chk_pick[link] == 3'(bank)) begin
          bank_chk_take[bank][link] = chk_any[link];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= '0;
      chk_last <= '0;
    end else begin
      chk_valid <= chk_any;
      for (int link = 0; link < 3; link++) begin
        if (chk_any[link]) begin
          chk_last[link] <= chk_pick[link];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 3; link++) begin
      chk_id[link] <= bank_chk_id[chk_pick[link]][link];
      chk_accept[link] <= bank_chk_accept[chk_pick[link]][link];
      chk_epoch[link] <= bank_chk_epoch[chk_pick[link]][link];
    end
  end

  // Depth changes, one bank a cycle in round-robin order; the others are dropped
  logic [2:0] chg_last;
  logic [2:0] chg_pick;

  always_comb begin
    chg_valid = 1'b0;
    chg_pick = '0;
    for (int step = 8; step >= 1; step--) begin
      if (bank_chg_valid[3'(chg_last + 3'(step))]) begin
        chg_valid = 1'b1;
        chg_pick = chg_last + 3'(step);
      end
    end
  end

  assign chg_queue = {bank_chg_entry[chg_pick][6:3], chg_pick, bank_chg_entry[chg_pick][2:0]};
  assign chg_depth = bank_chg_depth[chg_pick];
  assign chg_lost = (bank_chg_valid & (bank_chg_valid - 8'd1)) != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      chg_last <= 3'd7;
    end else if (chg_valid) begin
      chg_last <= chg_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int link = 0; link < 3; link++) begin
        assert (!(op_valid[link] == 2'b11 && ledger_bank(op_queue[link][0]) == ledger_bank(op_queue[link][1])))
          else $error("two link operations to one bank in a cycle");
      end
      assert (!(dec_valid && !sweep_done)) else $error("decrement during the sweep");
    end
  end

endmodule
