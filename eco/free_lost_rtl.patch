FREE_LOST (register 0x000B): the cells that bad refill words have dropped from the free lists, for release 1.4.
Applied with patch -p1 to a copy of the released RTL.

diff -ruN a/rtl/gypsum_qm.sv b/rtl/gypsum_qm.sv
--- a/rtl/gypsum_qm.sv
+++ b/rtl/gypsum_qm.sv
@@ -186,6 +186,7 @@
   logic                   ecc_find;
   logic                   ecc_find_refill;
   logic [12:0]            ecc_find_pointer;
+  logic [12:0]            free_lost_step;
   logic                   seq_error;
   logic                   admit_bytes_valid;
   logic                   refuse_bytes_valid;
@@ -312,6 +313,7 @@
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
@@ -768,6 +770,7 @@
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff -ruN a/rtl/qm_engine.sv b/rtl/qm_engine.sv
--- a/rtl/qm_engine.sv
+++ b/rtl/qm_engine.sv
@@ -82,6 +82,7 @@
   output logic             ecc_find,
   output logic             ecc_find_refill,
   output logic [12:0]      ecc_find_pointer,
+  output logic [12:0]      free_lost_step,
   output logic             seq_error,
 
   output logic             admit_bytes_valid,
@@ -212,6 +213,8 @@
   logic [3:0]       slice_ecc_find;
   logic [3:0]       slice_ecc_find_refill;
   logic [3:0][12:0] slice_ecc_find_pointer;
+  logic [3:0][10:0] slice_drop_rows;
+  logic [3:0]       slice_drop_valid;
 
   // Unlink candidate, the trackers in turn
   // An unlink that waited while new work took its slice goes first at that slice the next
@@ -626,6 +629,88 @@
     end
   end
 
+  // Cells that bad refill words dropped, summed over the slices (from release 1.4)
+  // Drops in several slices in one cycle all count, at most 4 x 2,047 cells. The sum takes two register
+  // stages, each one prefix adder deep (qm_prefix_adder), which the spare cells give within a core cycle:
+  // the drops of slices 0 and 3, and of slices 1 and 2 (whose free lists stand side by side), are added in
+  // pairs in the cycle where the slices show them, and the pairs are added in the next. A pair adds the two
+  // free counts whether they drop or not, and its sum bit picks the sum where both drop, the one count where
+  // one drops and zero where none does, in the same cell that forms the sum, so the slices' verdicts, which
+  // come later than the counts, only reach that last cell. The core reset is left to FREE_LOST itself (see
+  // qm_ring_registers), so that the late reset net reaches no cell of these stages.
+  logic [1:0][11:0] pair_sum;
+
+  for (genvar pair = 0; pair < 2; pair++) begin : g_drop_pair
+    localparam int X = (pair == 0) ? 0 : 1;
+    localparam int Y = (pair == 0) ? 3 : 2;
+    (* keep *) logic lost_x, lost_y, kept_x, kept_y, not_both;
+    logic both;
+    (* keep *) logic [10:0] g_n, p_n;
+    logic [10:0] half;
+    (* keep *) logic [10:0] pick, odd_or_one, even_or_one;
+    logic [11:0] carry, carry_n;
+    (* keep *) logic [11:0] pair_next;
+
+    assign g_n = ~(slice_drop_rows[X] & slice_drop_rows[Y]);
+    assign p_n = ~(slice_drop_rows[X] | slice_drop_rows[Y]);
+    assign half = slice_drop_rows[X] ^ slice_drop_rows[Y];
+
+    qm_prefix_adder #(.W(11)) u_add (
+      .g_n     (g_n),
+      .p_n     (p_n),
+      .carry   (carry),
+      .carry_n (carry_n)
+    );
+
+    // pick is the sum bit's select: one where both drop, the dropping slice's count where one does
+    assign lost_x = slice_drop_valid[X];
+    assign lost_y = slice_drop_valid[Y];
+    assign kept_x = !slice_drop_valid[X];
+    assign kept_y = !slice_drop_valid[Y];
+    assign both = lost_x && lost_y;
+    assign pick = {11{lost_x || lost_y}} & ({11{lost_x}} | slice_drop_rows[Y]) & ({11{lost_y}} | slice_drop_rows[X]);
+    assign not_both = kept_x || kept_y;
+    assign odd_or_one = {11{not_both}} | half;
+    assign even_or_one = {11{not_both}} | ~half;
+    assign pair_next[10:0] = pick & (odd_or_one | carry[10:0]) & (even_or_one | carry_n[10:0]);
+    assign pair_next[11] = both & carry[11];
+
+    always_ff @(posedge clk) begin
+      pair_sum[pair] <= pair_next;
+    end
+
+    assert property (@(posedge clk) pair_next ==
+      (slice_drop_valid[X] ? 12'(slice_drop_rows[X]) : 12'd0) + (slice_drop_valid[Y] ? 12'(slice_drop_rows[Y]) : 12'd0))
+      else $error("a pair of drops disagrees with its sum");
+  end
+
+  // The two pairs' sum, into free_lost_step
+  (* keep *) logic [11:0] pairs_g_n, pairs_p_n, pairs_half, pairs_half_n;
+  logic [12:0] pairs_carry, pairs_carry_n;
+  (* keep *) logic [12:0] drop_total;
+
+  assign pairs_g_n = ~(pair_sum[0] & pair_sum[1]);
+  assign pairs_p_n = ~(pair_sum[0] | pair_sum[1]);
+  assign pairs_half = pair_sum[0] ^ pair_sum[1];
+  assign pairs_half_n = ~(pair_sum[0] ^ pair_sum[1]);
+
+  qm_prefix_adder #(.W(12)) u_pairs (
+    .g_n     (pairs_g_n),
+    .p_n     (pairs_p_n),
+    .carry   (pairs_carry),
+    .carry_n (pairs_carry_n)
+  );
+
+  assign drop_total[11:0] = (pairs_half | pairs_carry[11:0]) & (pairs_half_n | pairs_carry_n[11:0]);
+  assign drop_total[12] = pairs_carry[12];
+
+  always_ff @(posedge clk) begin
+    free_lost_step <= drop_total;
+  end
+
+  assert property (@(posedge clk) drop_total == 13'(pair_sum[0]) + 13'(pair_sum[1]))
+    else $error("the pairs' adder disagrees with their sum");
+
   // Lowest slice first, whatever finds meet
   for (genvar slice = 0; slice < 4; slice++) begin : g_find_order
     assert property (@(posedge clk) disable iff (rst)
@@ -689,7 +774,9 @@
     .ecc_uncorrected   (slice_ecc_uncorrected[0]),
     .ecc_find          (slice_ecc_find[0]),
     .ecc_find_refill   (slice_ecc_find_refill[0]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[0])
+    .ecc_find_pointer  (slice_ecc_find_pointer[0]),
+    .drop_rows         (slice_drop_rows[0]),
+    .drop_valid        (slice_drop_valid[0])
   );
 
   qm_slice #(.SLICE(2'd1)) u_slice1 (
@@ -745,7 +832,9 @@
     .ecc_uncorrected   (slice_ecc_uncorrected[1]),
     .ecc_find          (slice_ecc_find[1]),
     .ecc_find_refill   (slice_ecc_find_refill[1]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[1])
+    .ecc_find_pointer  (slice_ecc_find_pointer[1]),
+    .drop_rows         (slice_drop_rows[1]),
+    .drop_valid        (slice_drop_valid[1])
   );
 
   qm_slice #(.SLICE(2'd2)) u_slice2 (
@@ -801,7 +890,9 @@
     .ecc_uncorrected   (slice_ecc_uncorrected[2]),
     .ecc_find          (slice_ecc_find[2]),
     .ecc_find_refill   (slice_ecc_find_refill[2]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[2])
+    .ecc_find_pointer  (slice_ecc_find_pointer[2]),
+    .drop_rows         (slice_drop_rows[2]),
+    .drop_valid        (slice_drop_valid[2])
   );
 
   qm_slice #(.SLICE(2'd3)) u_slice3 (
@@ -857,7 +948,9 @@
     .ecc_uncorrected   (slice_ecc_uncorrected[3]),
     .ecc_find          (slice_ecc_find[3]),
     .ecc_find_refill   (slice_ecc_find_refill[3]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[3])
+    .ecc_find_pointer  (slice_ecc_find_pointer[3]),
+    .drop_rows         (slice_drop_rows[3]),
+    .drop_valid        (slice_drop_valid[3])
   );
 
   // Issue rules the slices and trackers rely on
diff -ruN a/rtl/qm_prefix_adder.sv b/rtl/qm_prefix_adder.sv
--- a/rtl/qm_prefix_adder.sv
+++ b/rtl/qm_prefix_adder.sv
@@ -0,0 +1,63 @@
+// Carries of an addition by a prefix tree of three-bit spans, for the adders that the spare cells build
+// (from release 1.4). The terms are complements (a trailing _n): a bit's or a group's generate is low where
+// it generates a carry, its propagate low where it passes one on. The owner gives each bit's own terms, in
+// which it may fold a select, and forms each sum bit from its half sum and the carries in one cell. Each
+// term here is an or-and product of at most three ors, which one spare OA331 or OA332 cell gives, and it
+// stays a net of its own, so that the carry into bit 18 is at most three products from the bits' terms.
+module qm_prefix_adder #(
+  parameter int W = 11
+) (
+  input  logic [W-1:0] g_n,
+  input  logic [W-1:0] p_n,
+  output logic [W:0]   carry,
+  output logic [W:0]   carry_n
+);
+
+  // Spans of three bits ending at each bit (fewer at the low end)
+  (* keep *) logic [W-1:0] g1_n;
+  (* keep *) logic [W-1:0] p1_n;
+  // Spans of nine bits, which reach bit 0 up to bit 8
+  (* keep *) logic [W-1:0] g2_n;
+  (* keep *) logic [W-1:0] p2_n;
+  // Whole prefixes from bit 9 up
+  (* keep *) logic [W-1:0] g3_n;
+
+  for (genvar i = 0; i < W; i++) begin : g_span
+    if (i == 0) begin : g_first
+      assign g1_n[i] = g_n[i];
+      assign p1_n[i] = p_n[i];
+    end else if (i == 1) begin : g_second
+      assign g1_n[i] = g_n[i] & (p_n[i] | g_n[i-1]);
+      assign p1_n[i] = p_n[i] | p_n[i-1];
+    end else begin : g_three
+      assign g1_n[i] = g_n[i] & (p_n[i] | g_n[i-1]) & (p_n[i] | p_n[i-1] | g_n[i-2]);
+      assign p1_n[i] = p_n[i] | p_n[i-1] | p_n[i-2];
+    end
+
+    if (i < 3) begin : g_low
+      assign g2_n[i] = g1_n[i];
+      assign p2_n[i] = p1_n[i];
+    end else if (i < 6) begin : g_two
+      assign g2_n[i] = g1_n[i] & (p1_n[i] | g1_n[i-3]);
+      assign p2_n[i] = p1_n[i] | p1_n[i-3];
+    end else begin : g_nine
+      assign g2_n[i] = g1_n[i] & (p1_n[i] | g1_n[i-3]) & (p1_n[i] | p1_n[i-3] | g1_n[i-6]);
+      assign p2_n[i] = p1_n[i] | p1_n[i-3] | p1_n[i-6];
+    end
+
+    if (i < 9) begin : g_whole
+      assign g3_n[i] = g2_n[i];
+    end else begin : g_long
+      assign g3_n[i] = g2_n[i] & (p2_n[i] | g2_n[i-9]);
+    end
+
+    assign carry_n[i+1] = g3_n[i];
+  end
+
+  assign carry_n[0] = 1'b1;
+
+  (* keep *) logic [W:0] carry_kept;
+  assign carry_kept = ~carry_n;
+  assign carry = carry_kept;
+
+endmodule
diff -ruN a/rtl/qm_ring.sv b/rtl/qm_ring.sv
--- a/rtl/qm_ring.sv
+++ b/rtl/qm_ring.sv
@@ -32,6 +32,7 @@
   input  logic             ecc_find,
   input  logic             ecc_find_refill,
   input  logic [12:0]      ecc_find_pointer,
+  input  logic [12:0]      free_lost_step,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -255,13 +256,31 @@
   end
 
   // Response, held until the next access
+  localparam logic [15:0] ADDR_FREE_LOST = 16'h000B;
+
+  // From release 1.4 FREE_LOST is read beside the register block's read value: response_released is release
+  // 1.3's next state of the response, kept as a net of its own, and a read of FREE_LOST, for which it holds
+  // zero in bits [12:0], adds the count to it.
+  (* keep *) logic [31:0] response_released;
+  logic [12:0]            free_lost;
+  logic                   free_lost_read;
+
+  assign response_released = access_valid ? ((access_read && !rst) ? read_value : access_data) : response_word;
+  assign free_lost_read = access_valid && access_read && !rst && access_address == ADDR_FREE_LOST;
+
   always_ff @(posedge clk) begin
     if (access_valid) begin
       response_applied <= !rst;
-      response_word <= (access_read && !rst) ? read_value : access_data;
     end
   end
 
+  always_ff @(posedge clk) begin
+    response_word <= response_released | (free_lost_read ? {19'd0, free_lost} : 32'd0);
+  end
+
+  assert property (@(posedge clk) free_lost_read |-> read_value == 32'd0)
+    else $error("the register block reads a value at FREE_LOST's address");
+
   qm_ring_registers u_registers (
     .clk                (clk),
     .rst                (rst),
@@ -290,6 +309,8 @@
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
+    .free_lost          (free_lost),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff -ruN a/rtl/qm_ring_registers.sv b/rtl/qm_ring_registers.sv
--- a/rtl/qm_ring_registers.sv
+++ b/rtl/qm_ring_registers.sv
@@ -27,6 +27,8 @@
   input  logic             ecc_find,
   input  logic             ecc_find_refill,
   input  logic [12:0]      ecc_find_pointer,
+  input  logic [12:0]      free_lost_step,
+  output logic [12:0]      free_lost,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -44,6 +46,7 @@
   localparam logic [15:0] ADDR_ADMIT_BYTES     = 16'h0005;
   localparam logic [15:0] ADDR_REFUSE_BYTES    = 16'h0006;
   localparam logic [15:0] ADDR_ECC_ADDRESS     = 16'h0007;
+  localparam logic [15:0] ADDR_FREE_LOST       = 16'h000B;
   localparam logic [15:0] ADDR_LINK_ERRORS     = 16'h0008;
   localparam logic [15:0] ADDR_THRESH          = 16'h0010;
   localparam logic [15:0] ADDR_INJECT          = 16'h0020;
@@ -166,6 +169,55 @@
       {ecc_address_refill, ecc_address_pointer} == $past({ecc_find_refill, ecc_find_pointer}))
     else $error("ECC_ADDRESS lost a find in the cycle of its clear");
 
+  // Cells dropped from the free lists (FREE_LOST, from release 1.4)
+  // A write's clear is registered and reaches the count one core cycle after the access; it acts before a
+  // step of that cycle, so that step is counted. Lost rows come back only at core reset, which clears the
+  // count too, so it never passes 4 x 2,047 = 8,188 and needs no saturation. The sum bit is one or-and
+  // product of the half sum, the carry both ways, the clear, the step and the reset, so the clear and the
+  // reset add no cell behind the carries. The read is added to the response in the ring node, beside the
+  // read value below.
+  logic        free_lost_clear;
+  (* keep *) logic [12:0] free_lost_g_n, free_lost_p_n;
+  logic [12:0] free_lost_half;
+  logic [13:0] free_lost_carry, free_lost_carry_n;
+  (* keep *) logic [12:0] odd_or_clear, even_or_clear, step_or_kept;
+  (* keep *) logic [12:0] free_lost_next;
+
+  // The count is held at zero through a core reset and one cycle after it, so that a drop that the slices
+  // show in the first cycle of a core reset, which the two stages in front still carry, is not counted after
+  // it: the reset holds two cycles at least, and the slices show no drop from its second cycle on.
+  logic free_lost_reset;
+
+  always_ff @(posedge clk) begin
+    free_lost_clear <= !rst && write_valid && access_address == ADDR_FREE_LOST;
+    free_lost_reset <= rst;
+  end
+
+  assign free_lost_g_n = ~(free_lost & free_lost_step);
+  assign free_lost_p_n = ~(free_lost | free_lost_step);
+  assign free_lost_half = free_lost ^ free_lost_step;
+
+  qm_prefix_adder #(.W(13)) u_free_lost_add (
+    .g_n     (free_lost_g_n),
+    .p_n     (free_lost_p_n),
+    .carry   (free_lost_carry),
+    .carry_n (free_lost_carry_n)
+  );
+
+  assign odd_or_clear = {13{free_lost_clear}} | free_lost_half;
+  assign even_or_clear = {13{free_lost_clear}} | ~free_lost_half;
+  assign step_or_kept = {13{!(rst || free_lost_reset)}} & ({13{!free_lost_clear}} | free_lost_step);
+  assign free_lost_next = step_or_kept & (odd_or_clear | free_lost_carry[12:0]) &
+    (even_or_clear | free_lost_carry_n[12:0]);
+
+  always_ff @(posedge clk) begin
+    free_lost <= free_lost_next;
+  end
+
+  assert property (@(posedge clk)
+    free_lost_next == ((rst || free_lost_reset) ? 13'd0 : (free_lost_clear ? 13'd0 : free_lost) + free_lost_step))
+    else $error("FREE_LOST's adder disagrees with its sum");
+
   // Counters
   assign admit_step = admit_bytes_valid ? bytes : '0;
   assign refuse_step = refuse_bytes_valid ? bytes : '0;
diff -ruN a/rtl/qm_slice.sv b/rtl/qm_slice.sv
--- a/rtl/qm_slice.sv
+++ b/rtl/qm_slice.sv
@@ -69,7 +69,9 @@
   output logic [1:0]           ecc_uncorrected,
   output logic                 ecc_find,
   output logic                 ecc_find_refill,
-  output logic [12:0]          ecc_find_pointer
+  output logic [12:0]          ecc_find_pointer,
+  output logic [10:0]          drop_rows,
+  output logic                 drop_valid
 );
 
   import qm_pkg::*;
@@ -305,7 +307,8 @@
   // Free pool
   logic [10:0] first_row, second_row, oldest_row;
   logic [4:0]  pool_count;
-  logic        pool_take, spill_go;
+  logic        pool_take;
+  (* keep *) logic spill_go;
   logic        release_tail, release_cell, release_both;
   logic        push_first_valid;
   logic [10:0] push_first_row;
@@ -404,6 +407,7 @@
   logic        refill_inflight;
   logic        refill_want, refill_go;
   logic        refill_bad;
+  logic        refill_lost;
 
   assign refill_want = pool_count < POOL_REFILL && !free_empty && !refill_inflight && !refill_hold_valid;
   assign refill_bad = refill_inflight && (read_double || read_data[4:3] != STATE_FREE);
@@ -717,9 +721,59 @@
   end
 
   // Free list and refill
+  // From release 1.4 a bad refill word's drop is read from free_count in the cycle after the refill read
+  // (refill_lost), so free_count's clear waits one cycle: it holds through the refill-read cycle, in which
+  // neither a spill nor a refill can be granted, and clears in the next, where a spill starts the new list at
+  // one. free_count_released is release 1.3's next state, kept as a net of its own like spill_go, so that
+  // the change is made beside the released logic and not inside it.
+  (* keep *) logic [11:0] free_count_released;
+
+  always_comb begin
+    free_count_released = free_count;
+    if (rst || refill_bad) begin
+      free_count_released = 12'd0;
+    end else if (spill_go) begin
+      free_count_released = free_count + 12'd1;
+    end else if (refill_go) begin
+      free_count_released = free_count - 12'd1;
+    end
+  end
+
+  // The next state is one and-or product a bit, whose first and takes the released next state: during a
+  // refill read, when neither a spill nor a refill can be granted, the released next state is free_count or
+  // zero (a bad word), so or-ing free_count in holds it; in the cycle after a bad word the released term is
+  // shut and the list is zero but for a spill then. The product is the only cell that the change adds
+  // behind release 1.3's next state. A core reset holds for two core cycles at least (two-stage reset
+  // synchronizer), and refill_inflight is low after the first, so the hold needs no reset term: free_count
+  // is zero from the second cycle of a core reset, as the assertions below check.
+  (* keep *) logic free_count_hold, free_count_keep;
+  logic free_count_restart;
+
+  assign free_count_hold = refill_inflight;
+  assign free_count_keep = !refill_lost;
+  assign free_count_restart = refill_lost && spill_go && !rst;
+
+  always_ff @(posedge clk) begin
+    free_count <= (free_count_released & {12{free_count_keep}}) | ({12{free_count_hold}} & free_count) |
+      {11'd0, free_count_restart};
+  end
+
+  assert property (@(posedge clk) refill_inflight |-> !spill_go && !refill_go)
+    else $error("a spill or refill granted during a refill read");
+
+  assert property (@(posedge clk)
+    free_count == ($past(refill_inflight) ? $past(free_count) :
+      $past(refill_lost) ? {11'd0, $past(spill_go && !rst)} : $past(free_count_released)))
+    else $error("free_count did not hold, restart or load");
+
+  assert property (@(posedge clk) $past(rst) && $past(rst, 2) |-> free_count == 12'd0)
+    else $error("free_count is not zero in the second cycle of a core reset");
+
+  assert property (@(posedge clk) $rose(rst) |=> rst)
+    else $error("a core reset of one cycle");
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_count <= 12'd0;
       free_empty <= 1'b1;
       refill_inflight <= 1'b0;
       refill_hold_valid <= 1'b0;
@@ -727,13 +781,10 @@
       refill_inflight <= refill_go;
       refill_hold_valid <= refill_go || (refill_hold_valid && (release_tail || release_cell));
       if (refill_bad) begin
-        free_count <= 12'd0;
         free_empty <= 1'b1;
       end else if (spill_go) begin
-        free_count <= free_count + 12'd1;
         free_empty <= 1'b0;
       end else if (refill_go) begin
-        free_count <= free_count - 12'd1;
         free_empty <= free_count == 12'd1;
       end
     end
@@ -817,6 +868,26 @@
     else $error("a refill's find took the place of a dequeue's");
 
   assign ecc_find = find_dequeue || ecc_uncorrected != find_counted;
+
+  // Cells dropped by a bad refill word (from release 1.4)
+  // The counting pulse less the dequeue's and unlink's part is refill_bad one cycle later, so no flop is
+  // added. The rows behind the bad word are free_count in the refill-read cycle, still held in this one; the
+  // bad row itself goes back to the pool through refill_hold_row. The refill grant took one row, so at most
+  // 2,047 are lost. The engine counts drop_rows in the cycles where drop_valid is high.
+  assign refill_lost = ecc_uncorrected != find_counted;
+  assign drop_rows = free_count[10:0];
+  assign drop_valid = refill_lost;
+
+  assert property (@(posedge clk) disable iff (rst) refill_lost == $past(refill_bad))
+    else $error("refill_lost is not the refill's verdict of the cycle before");
+  assert property (@(posedge clk) disable iff (rst) refill_bad |=> refill_lost && !refill_inflight && !refill_go)
+    else $error("a refill in the cycle after a bad refill word");
+  assert property (@(posedge clk) disable iff (rst) refill_bad |-> !spill_go && !refill_go)
+    else $error("a spill or refill granted in the refill-read cycle");
+  assert property (@(posedge clk) disable iff (rst) refill_lost |-> !free_count[11])
+    else $error("more than 2,047 rows behind a bad refill word");
+  assert property (@(posedge clk) disable iff (rst) refill_lost |=> free_count == 12'($past(spill_go)))
+    else $error("the free list after a bad word did not restart at the spill");
   assign ecc_find_refill = !find_dequeue;
   assign ecc_find_pointer = !find_dequeue ? {refill_hold_row, SLICE}
                             : (find_unlink ? unlink_find_pointer : {back_head[12:2], SLICE});
