// Gypsum-QM queue manager, the flat top level
module gypsum_qm #(
  parameter int COALESCE_QUEUES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        enq_valid,
  input  logic [47:0] enq_desc,
  output logic        enq_ready,
  output logic        enq_resp_valid,
  output logic        enq_resp_admit,
  output logic [12:0] enq_resp_ptr,

  input  logic        deq_valid,
  input  logic [9:0]  deq_queue,
  output logic        deq_ready,
  output logic        deq_resp_valid,
  output logic [28:0] deq_resp_data,
  input  logic        deq_free_valid,
  input  logic [12:0] deq_free_ptr,
  output logic        deq_free_ready,

  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic        rx0_valid,
  input  logic [31:0] rx0_data,
  output logic        tx0_fclk,
  output logic        tx0_valid,
  output logic [31:0] tx0_data,
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic        rx1_valid,
  input  logic [31:0] rx1_data,
  output logic        tx1_fclk,
  output logic        tx1_valid,
  output logic [31:0] tx1_data,
  input  logic        rx_clk2,
  input  logic        rx_rst2_n,
  input  logic        rx2_valid,
  input  logic [31:0] rx2_data,
  output logic        tx2_fclk,
  output logic        tx2_valid,
  output logic [31:0] tx2_data,
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Resets
  logic                   core_rst;
  logic                   tx_rst;
  logic [2:0]             rx_rst;
  logic                   ring_rst;

  // Engine and ledger
  logic                   adm_next_valid;
  logic [9:0]             adm_next_queue;
  logic                   adm_valid;
  logic [9:0]             adm_queue;
  logic                   adm_de;
  logic                   adm_ok;
  logic                   adm_admit;
  logic                   dec_valid;
  logic [9:0]             dec_queue;
  logic [7:0]             dec_room;
  logic                   engine_sweep_done;
  logic                   ledger_sweep_done;
  logic                   sweep_done;

  // Engine and token trackers
  logic [2:0]             id_avail;
  logic [2:0][6:0]        offer;
  logic [2:0]             fix_wait;
  logic [2:0]             take_valid;
  logic [12:0]            take_cell;
  logic [12:0]            take_next;
  logic [12:0]            take_prev;
  logic [9:0]             take_queue;
  logic [13:0]            take_meta;
  logic [2:0]             cw_valid;
  logic [2:0][12:0]       cw_ptr;
  logic [2:0][31:0]       cw_word;
  logic [2:0]             cw_ready;
  logic [2:0]             token_settled;
  logic                   die_moved;
  logic [2:0]             die_id_changed;
  logic [2:0]             ul_valid;
  logic [2:0][12:0]       ul_cell;
  logic [2:0][12:0]       ul_next;
  logic [2:0][12:0]       ul_prev;
  logic [2:0][9:0]        ul_queue;
  logic [2:0]             ul_ready;
  logic [2:0]             ul_done;
  logic [2:0]             fix_next_valid;
  logic [6:0]             fix_next_id;
  logic [12:0]            fix_next_value;
  logic [2:0]             fix_prev_valid;
  logic [6:0]             fix_prev_id;
  logic [12:0]            fix_prev_value;

  // Ledger and token trackers
  logic [2:0]             bo_valid;
  logic [2:0][9:0]        bo_queue;
  logic [2:0]             bo_reject;
  logic [2:0][7:0]        bo_ready;

  // Ledger and links
  logic [2:0][1:0]        op_valid;
  logic [2:0][1:0]        op_check;
  logic [2:0][1:0][9:0]   op_queue;
  logic [2:0][1:0][15:0]  op_depth;
  logic [2:0][1:0][6:0]   op_id;
  logic [2:0][1:0]        op_epoch;
  logic [2:0][7:0]        op_ready;
  logic [2:0]             chk_valid;
  logic [2:0][6:0]        chk_id;
  logic [2:0]             chk_accept;
  logic [2:0]             chk_epoch;
  logic                   chg_valid;
  logic [9:0]             chg_queue;
  logic [15:0]            chg_depth;
  logic                   chg_lost;

  // Ledger and refresh
  logic                   ref_valid;
  logic [9:0]             ref_queue;
  logic                   ref_ready;
  logic                   refd_valid;
  logic [9:0]             refd_queue;
  logic [15:0]            refd_depth;

  // Refresh and links
  logic                   pair_valid;
  logic [9:0]             pair_queue0;
  logic [15:0]            pair_depth0;
  logic [9:0]             pair_queue1;
  logic [15:0]            pair_depth1;
  logic [2:0][7:0]        pair_count;
  logic [2:0]             pair_stale;
  logic [2:0]             pair_taken;

  // Links and token trackers
  logic [2:0]             link_up;
  logic [2:0]             link_epoch;
  logic [2:0]             purge_req;
  logic [2:0]             purge_done;
  logic [2:0][7:0]        admitted_count;
  logic [2:0][1:0]        tok_valid;
  logic [2:0][1:0][6:0]   tok_id;
  logic [2:0][1:0][9:0]   tok_queue;
  logic [2:0][1:0]        tok_epoch;
  logic [2:0][1:0]        tok_pop;
  logic [2:0]             res_valid;
  logic [2:0][6:0]        res_id;
  logic [2:0]             res_accept;
  logic [2:0]             res_epoch;
  logic [2:0]             res_ready;

  // Registers and counting pulses
  logic [1:0]             die_id;
  logic [2:0]             link_enable;
  logic [7:0][15:0]       thresh;
  logic [7:0][15:0]       thresh_de;
  logic                   inject_arm;
  logic                   inject_double;
  logic [5:0]             inject_bit;
  logic [1:0]             inject_slice;
  logic                   inject_done;
  logic                   qry_valid;
  logic [9:0]             qry_queue;
  logic                   qry_done;
  logic [63:0]            qry_entry;
  logic                   ecc_corrected;
  logic                   ecc_uncorrected;
  logic                   ecc_find;
  logic                   ecc_find_refill;
  logic [12:0]            ecc_find_pointer;
  logic                   seq_error;
  logic                   admit_bytes_valid;
  logic                   refuse_bytes_valid;
  logic [15:0]            bytes;
  logic [2:0]             link_proto_error;
  logic [2:0]             token_proto_error;
  logic [2:0]             proto_error;
  logic [2:0]             window_drop;

  // Reset synchronizers
  qm_reset_sync u_rst_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  qm_reset_sync u_rst_tx (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  qm_reset_sync u_rst_rx0 (
    .clk   (rx_clk0),
    .rst_n (rx_rst0_n),
    .rst   (rx_rst[0])
  );

  qm_reset_sync u_rst_rx1 (
    .clk   (rx_clk1),
    .rst_n (rx_rst1_n),
    .rst   (rx_rst[1])
  );

  qm_reset_sync u_rst_rx2 (
    .clk   (rx_clk2),
    .rst_n (rx_rst2_n),
    .rst   (rx_rst[2])
  );

  qm_reset_sync u_rst_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Forwarded clocks and scan
  assign tx0_fclk = tx_clk;
  assign tx1_fclk = tx_clk;
  assign tx2_fclk = tx_clk;

  // The chains are stitched in the layout, which drives scan_out and reads scan_en and scan_in.
  assign scan_out = '0;

  // Status and counting pulses
  assign sweep_done = engine_sweep_done && ledger_sweep_done;
  assign proto_error = link_proto_error | token_proto_error;

  // Enqueue/dequeue engine
  qm_engine u_engine (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .enq_valid          (enq_valid),
    .enq_desc           (enq_desc),
    .enq_ready          (enq_ready),
    .enq_resp_valid     (enq_resp_valid),
    .enq_resp_admit     (enq_resp_admit),
    .enq_resp_ptr       (enq_resp_ptr),
    .deq_valid          (deq_valid),
    .deq_queue          (deq_queue),
    .deq_ready          (deq_ready),
    .deq_resp_valid     (deq_resp_valid),
    .deq_resp_data      (deq_resp_data),
    .deq_free_valid     (deq_free_valid),
    .deq_free_ptr       (deq_free_ptr),
    .deq_free_ready     (deq_free_ready),
    .adm_next_valid     (adm_next_valid),
    .adm_next_queue     (adm_next_queue),
    .adm_valid          (adm_valid),
    .adm_queue          (adm_queue),
    .adm_de             (adm_de),
    .adm_ok             (adm_ok),
    .adm_admit          (adm_admit),
    .dec_valid          (dec_valid),
    .dec_queue          (dec_queue),
    .dec_room           (dec_room),
    .ledger_sweep_done  (ledger_sweep_done),
    .id_avail           (id_avail),
    .offer              (offer),
    .fix_wait           (fix_wait),
    .link_up            (link_up),
    .take_valid         (take_valid),
    .take_cell          (take_cell),
    .take_next          (take_next),
    .take_prev          (take_prev),
    .take_queue         (take_queue),
    .take_meta          (take_meta),
    .cw_valid           (cw_valid),
    .cw_ptr             (cw_ptr),
    .cw_word            (cw_word),
    .cw_ready           (cw_ready),
    .ul_valid           (ul_valid),
    .ul_cell            (ul_cell),
    .ul_next            (ul_next),
    .ul_prev            (ul_prev),
    .ul_queue           (ul_queue),
    .ul_ready           (ul_ready),
    .ul_done            (ul_done),
    .fix_next_valid     (fix_next_valid),
    .fix_next_id        (fix_next_id),
    .fix_next_value     (fix_next_value),
    .fix_prev_valid     (fix_prev_valid),
    .fix_prev_id        (fix_prev_id),
    .fix_prev_value     (fix_prev_value),
    .die_id             (die_id),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_slice       (inject_slice),
    .inject_done        (inject_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrected    (ecc_uncorrected),
    .ecc_find           (ecc_find),
    .ecc_find_refill    (ecc_find_refill),
    .ecc_find_pointer   (ecc_find_pointer),
    .seq_error          (seq_error),
    .admit_bytes_valid  (admit_bytes_valid),
    .refuse_bytes_valid (refuse_bytes_valid),
    .bytes              (bytes),
    .sweep_done         (engine_sweep_done)
  );

  // Depth ledger
  qm_ledger u_ledger (
    .clk            (core_clk),
    .rst            (core_rst),
    .adm_next_valid (adm_next_valid),
    .adm_next_queue (adm_next_queue),
    .adm_valid      (adm_valid),
    .adm_queue      (adm_queue),
    .adm_de         (adm_de),
    .adm_ok         (adm_ok),
    .adm_admit      (adm_admit),
    .dec_valid      (dec_valid),
    .dec_queue      (dec_queue),
    .dec_room       (dec_room),
    .bo_valid       (bo_valid),
    .bo_queue       (bo_queue),
    .bo_reject      (bo_reject),
    .bo_ready       (bo_ready),
    .op_valid       (op_valid),
    .op_check       (op_check),
    .op_queue       (op_queue),
    .op_depth       (op_depth),
    .op_id          (op_id),
    .op_epoch       (op_epoch),
    .op_ready       (op_ready),
    .chk_valid      (chk_valid),
    .chk_id         (chk_id),
    .chk_accept     (chk_accept),
    .chk_epoch      (chk_epoch),
    .chg_valid      (chg_valid),
    .chg_queue      (chg_queue),
    .chg_depth      (chg_depth),
    .chg_lost       (chg_lost),
    .ref_valid      (ref_valid),
    .ref_queue      (ref_queue),
    .ref_ready      (ref_ready),
    .refd_valid     (refd_valid),
    .refd_queue     (refd_queue),
    .refd_depth     (refd_depth),
    .qry_valid      (qry_valid),
    .qry_queue      (qry_queue),
    .qry_done       (qry_done),
    .qry_entry      (qry_entry),
    .thresh         (thresh),
    .thresh_de      (thresh_de),
    .sweep_done     (ledger_sweep_done)
  );

  // Refresh walk
  qm_refresh u_refresh (
    .clk            (core_clk),
    .rst            (core_rst),
    .ref_valid      (ref_valid),
    .ref_queue      (ref_queue),
    .ref_ready      (ref_ready),
    .refd_valid     (refd_valid),
    .refd_queue     (refd_queue),
    .refd_depth     (refd_depth),
    .admitted_count (admitted_count),
    .link_up        (link_up),
    .pair_valid     (pair_valid),
    .pair_queue0    (pair_queue0),
    .pair_depth0    (pair_depth0),
    .pair_queue1    (pair_queue1),
    .pair_depth1    (pair_depth1),
    .pair_count     (pair_count),
    .pair_stale     (pair_stale),
    .pair_taken     (pair_taken)
  );

  // A new die id moves remote queues from one link to another. No link leaves DOWN until
  // every tracker has unlinked all its cells, so that no queue ever has cells in two
  // trackers, whose fixes would go to the wrong token memory. Link 0's adapter tells of
  // the change, since every link sees it in the same cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      die_moved <= 1'b0;
    end else if (die_id_changed[0]) begin
      die_moved <= 1'b1;
    end else if (token_settled == 3'b111) begin
      die_moved <= 1'b0;
    end
  end

  // Link 0: token tracker and adapter
  qm_token u_token0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .link_up        (link_up[0]),
    .epoch          (link_epoch[0]),
    .purge_req      (purge_req[0]),
    .purge_done     (purge_done[0]),
    .purge_hold     (die_moved),
    .settled        (token_settled[0]),
    .id_avail       (id_avail[0]),
    .offer          (offer[0]),
    .fix_wait       (fix_wait[0]),
    .take_valid     (take_valid[0]),
    .take_cell      (take_cell),
    .take_next      (take_next),
    .take_prev      (take_prev),
    .take_queue     (take_queue),
    .take_meta      (take_meta),
    .admitted_count (admitted_count[0]),
    .tok_valid      (tok_valid[0]),
    .tok_id         (tok_id[0]),
    .tok_queue      (tok_queue[0]),
    .tok_epoch      (tok_epoch[0]),
    .tok_pop        (tok_pop[0]),
    .res_valid      (res_valid[0]),
    .res_id         (res_id[0]),
    .res_accept     (res_accept[0]),
    .res_epoch      (res_epoch[0]),
    .res_ready      (res_ready[0]),
    .cw_valid       (cw_valid[0]),
    .cw_ptr         (cw_ptr[0]),
    .cw_word        (cw_word[0]),
    .cw_ready       (cw_ready[0]),
    .bo_valid       (bo_valid[0]),
    .bo_queue       (bo_queue[0]),
    .bo_reject      (bo_reject[0]),
    .bo_ready       (bo_ready[0]),
    .ul_valid       (ul_valid[0]),
    .ul_cell        (ul_cell[0]),
    .ul_next        (ul_next[0]),
    .ul_prev        (ul_prev[0]),
    .ul_queue       (ul_queue[0]),
    .ul_ready       (ul_ready[0]),
    .ul_done        (ul_done[0]),
    .fix_next_valid (fix_next_valid[0]),
    .fix_next_id    (fix_next_id),
    .fix_next_value (fix_next_value),
    .fix_prev_valid (fix_prev_valid[0]),
    .fix_prev_id    (fix_prev_id),
    .fix_prev_value (fix_prev_value),
    .proto_error    (token_proto_error[0])
  );

  qm_link #(
    .LINK            (0),
    .COALESCE_QUEUES (COALESCE_QUEUES)
  ) u_link0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .rx_clk         (rx_clk0),
    .rx_rst         (rx_rst[0]),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_rst),
    .rx_valid       (rx0_valid),
    .rx_data        (rx0_data),
    .tx_valid       (tx0_valid),
    .tx_data        (tx0_data),
    .die_id         (die_id),
    .link_enable    (link_enable[0]),
    .link_up        (link_up[0]),
    .epoch          (link_epoch[0]),
    .purge_req      (purge_req[0]),
    .die_id_changed (die_id_changed[0]),
    .purge_done     (purge_done[0]),
    .tok_valid      (tok_valid[0]),
    .tok_id         (tok_id[0]),
    .tok_queue      (tok_queue[0]),
    .tok_epoch      (tok_epoch[0]),
    .tok_pop        (tok_pop[0]),
    .admitted_count (admitted_count[0]),
    .res_valid      (res_valid[0]),
    .res_id         (res_id[0]),
    .res_accept     (res_accept[0]),
    .res_epoch      (res_epoch[0]),
    .res_ready      (res_ready[0]),
    .op_valid       (op_valid[0]),
    .op_check       (op_check[0]),
    .op_queue       (op_queue[0]),
    .op_depth       (op_depth[0]),
    .op_id          (op_id[0]),
    .op_epoch       (op_epoch[0]),
    .op_ready       (op_ready[0]),
    .chk_valid      (chk_valid[0]),
    .chk_id         (chk_id[0]),
    .chk_accept     (chk_accept[0]),
    .chk_epoch      (chk_epoch[0]),
    .chg_valid      (chg_valid),
    .chg_queue      (chg_queue),
    .chg_depth      (chg_depth),
    .pair_valid     (pair_valid),
    .pair_queue0    (pair_queue0),
    .pair_depth0    (pair_depth0),
    .pair_queue1    (pair_queue1),
    .pair_depth1    (pair_depth1),
    .pair_count     (pair_count[0]),
    .pair_stale     (pair_stale[0]),
    .pair_taken     (pair_taken[0]),
    .proto_error    (link_proto_error[0]),
    .window_drop    (window_drop[0])
  );

  // Link 1: token tracker and adapter
  qm_token u_token1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .link_up        (link_up[1]),
    .epoch          (link_epoch[1]),
    .purge_req      (purge_req[1]),
    .purge_done     (purge_done[1]),
    .purge_hold     (die_moved),
    .settled        (token_settled[1]),
    .id_avail       (id_avail[1]),
    .offer          (offer[1]),
    .fix_wait       (fix_wait[1]),
    .take_valid     (take_valid[1]),
    .take_cell      (take_cell),
    .take_next      (take_next),
    .take_prev      (take_prev),
    .take_queue     (take_queue),
    .take_meta      (take_meta),
    .admitted_count (admitted_count[1]),
    .tok_valid      (tok_valid[1]),
    .tok_id         (tok_id[1]),
    .tok_queue      (tok_queue[1]),
    .tok_epoch      (tok_epoch[1]),
    .tok_pop        (tok_pop[1]),
    .res_valid      (res_valid[1]),
    .res_id         (res_id[1]),
    .res_accept     (res_accept[1]),
    .res_epoch      (res_epoch[1]),
    .res_ready      (res_ready[1]),
    .cw_valid       (cw_valid[1]),
    .cw_ptr         (cw_ptr[1]),
    .cw_word        (cw_word[1]),
    .cw_ready       (cw_ready[1]),
    .bo_valid       (bo_valid[1]),
    .bo_queue       (bo_queue[1]),
    .bo_reject      (bo_reject[1]),
    .bo_ready       (bo_ready[1]),
    .ul_valid       (ul_valid[1]),
    .ul_cell        (ul_cell[1]),
    .ul_next        (ul_next[1]),
    .ul_prev        (ul_prev[1]),
    .ul_queue       (ul_queue[1]),
    .ul_ready       (ul_ready[1]),
    .ul_done        (ul_done[1]),
    .fix_next_valid (fix_next_valid[1]),
    .fix_next_id    (fix_next_id),
    .fix_next_value (fix_next_value),
    .fix_prev_valid (fix_prev_valid[1]),
    .fix_prev_id    (fix_prev_id),
    .fix_prev_value (fix_prev_value),
    .proto_error    (token_proto_error[1])
  );

  qm_link #(
    .LINK            (1),
    .COALESCE_QUEUES (COALESCE_QUEUES)
  ) u_link1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .rx_clk         (rx_clk1),
    .rx_rst         (rx_rst[1]),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_rst),
    .rx_valid       (rx1_valid),
    .rx_data        (rx1_data),
    .tx_valid       (tx1_valid),
    .tx_data        (tx1_data),
    .die_id         (die_id),
    .link_enable    (link_enable[1]),
    .link_up        (link_up[1]),
    .epoch          (link_epoch[1]),
    .purge_req      (purge_req[1]),
    .die_id_changed (die_id_changed[1]),
    .purge_done     (purge_done[1]),
    .tok_valid      (tok_valid[1]),
    .tok_id         (tok_id[1]),
    .tok_queue      (tok_queue[1]),
    .tok_epoch      (tok_epoch[1]),
    .tok_pop        (tok_pop[1]),
    .admitted_count (admitted_count[1]),
    .res_valid      (res_valid[1]),
    .res_id         (res_id[1]),
    .res_accept     (res_accept[1]),
    .res_epoch      (res_epoch[1]),
    .res_ready      (res_ready[1]),
    .op_valid       (op_valid[1]),
    .op_check       (op_check[1]),
    .op_queue       (op_queue[1]),
    .op_depth       (op_depth[1]),
    .op_id          (op_id[1]),
    .op_epoch       (op_epoch[1]),
    .op_ready       (op_ready[1]),
    .chk_valid      (chk_valid[1]),
    .chk_id         (chk_id[1]),
    .chk_accept     (chk_accept[1]),
    .chk_epoch      (chk_epoch[1]),
    .chg_valid      (chg_valid),
    .chg_queue      (chg_queue),
    .chg_depth      (chg_depth),
    .pair_valid     (pair_valid),
    .pair_queue0    (pair_queue0),
    .pair_depth0    (pair_depth0),
    .pair_queue1    (pair_queue1),
    .pair_depth1    (pair_depth1),
    .pair_count     (pair_count[1]),
    .pair_stale     (pair_stale[1]),
    .pair_taken     (pair_taken[1]),
    .proto_error    (link_proto_error[1]),
    .window_drop    (window_drop[1])
  );

  // Link 2: token tracker and adapter
  qm_token u_token2 (
    .clk            (core_clk),
    .rst            (core_rst),
    .link_up        (link_up[2]),
    .epoch          (link_epoch[2]),
    .purge_req      (purge_req[2]),
    .purge_done     (purge_done[2]),
    .purge_hold     (die_moved),
    .settled        (token_settled[2]),
    .id_avail       (id_avail[2]),
    .offer          (offer[2]),
    .fix_wait       (fix_wait[2]),
    .take_valid     (take_valid[2]),
    .take_cell      (take_cell),
    .take_next      (take_next),
    .take_prev      (take_prev),
    .take_queue     (take_queue),
    .take_meta      (take_meta),
    .admitted_count (admitted_count[2]),
    .tok_valid      (tok_valid[2]),
    .tok_id         (tok_id[2]),
    .tok_queue      (tok_queue[2]),
    .tok_epoch      (tok_epoch[2]),
    .tok_pop        (tok_pop[2]),
    .res_valid      (res_valid[2]),
    .res_id         (res_id[2]),
    .res_accept     (res_accept[2]),
    .res_epoch      (res_epoch[2]),
    .res_ready      (res_ready[2]),
    .cw_valid       (cw_valid[2]),
    .cw_ptr         (cw_ptr[2]),
    .cw_word        (cw_word[2]),
    .cw_ready       (cw_ready[2]),
    .bo_valid       (bo_valid[2]),
    .bo_queue       (bo_queue[2]),
    .bo_reject      (bo_reject[2]),
    .bo_ready       (bo_ready[2]),
    .ul_valid       (ul_valid[2]),
    .ul_cell        (ul_cell[2]),
    .ul_next        (ul_next[2]),
    .ul_prev        (ul_prev[2]),
    .ul_queue       (ul_queue[2]),
    .ul_ready       (ul_ready[2]),
    .ul_done        (ul_done[2]),
    .fix_next_valid (fix_next_valid[2]),
    .fix_next_id    (fix_next_id),
    .fix_next_value (fix_next_value),
    .fix_prev_valid (fix_prev_valid[2]),
    .fix_prev_id    (fix_prev_id),
    .fix_prev_value (fix_prev_value),
    .proto_error    (token_proto_error[2])
  );

  qm_link #(
    .LINK            (2),
    .COALESCE_QUEUES (COALESCE_QUEUES)
  ) u_link2 (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .rx_clk         (rx_clk2),
    .rx_rst         (rx_rst[2]),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_rst),
    .rx_valid       (rx2_valid),
    .rx_data        (rx2_data),
    .tx_valid       (tx2_valid),
    .tx_data        (tx2_data),
    .die_id         (die_id),
    .link_enable    (link_enable[2]),
    .link_up        (link_up[2]),
    .epoch          (link_epoch[2]),
    .purge_req      (purge_req[2]),
    .die_id_changed (die_id_changed[2]),
    .purge_done     (purge_done[2]),
    .tok_valid      (tok_valid[2]),
    .tok_id         (tok_id[2]),
    .tok_queue      (tok_queue[2]),
    .tok_epoch      (tok_epoch[2]),
    .tok_pop        (tok_pop[2]),
    .admitted_count (admitted_count[2]),
    .res_valid      (res_valid[2]),
    .res_id         (res_id[2]),
    .res_accept     (res_accept[2]),
    .res_epoch      (res_epoch[2]),
    .res_ready      (res_ready[2]),
    .op_valid       (op_valid[2]),
    .op_check       (op_check[2]),
    .op_queue       (op_queue[2]),
    .op_depth       (op_depth[2]),
    .op_id          (op_id[2]),
    .op_epoch       (op_epoch[2]),
    .op_ready       (op_ready[2]),
    .chk_valid      (chk_valid[2]),
    .chk_id         (chk_id[2]),
    .chk_accept     (chk_accept[2]),
    .chk_epoch      (chk_epoch[2]),
    .chg_valid      (chg_valid),
    .chg_queue      (chg_queue),
    .chg_depth      (chg_depth),
    .pair_valid     (pair_valid),
    .pair_queue0    (pair_queue0),
    .pair_depth0    (pair_depth0),
    .pair_queue1    (pair_queue1),
    .pair_depth1    (pair_depth1),
    .pair_count     (pair_count[2]),
    .pair_stale     (pair_stale[2]),
    .pair_taken     (pair_taken[2]),
    .proto_error    (link_proto_error[2]),
    .window_drop    (window_drop[2])
  );

  // Register ring node
  qm_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in_frame      (ring_in_frame),
    .ring_in_data       (ring_in_data),
    .ring_out_frame     (ring_out_frame),
    .ring_out_data      (ring_out_data),
    .clk                (core_clk),
    .rst                (core_rst),
    .die_id             (die_id),
    .link_enable        (link_enable),
    .thresh             (thresh),
    .thresh_de          (thresh_de),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_slice       (inject_slice),
    .inject_done        (inject_done),
    .qry_valid          (qry_valid),
    .qry_queue          (qry_queue),
    .qry_done           (qry_done),
    .qry_entry          (qry_entry),
    .link_up            (link_up),
    .sweep_done         (sweep_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrected    (ecc_uncorrected),
    .ecc_find           (ecc_find),
    .ecc_find_refill    (ecc_find_refill),
    .ecc_find_pointer   (ecc_find_pointer),
    .seq_error          (seq_error),
    .admit_bytes_valid  (admit_bytes_valid),
    .refuse_bytes_valid (refuse_bytes_valid),
    .bytes              (bytes),
    .proto_error        (proto_error),
    .window_drop        (window_drop),
    .chg_lost           (chg_lost)
  );

endmodule
