FREE_LOST (register 0x000B): the cells that bad refill words have dropped from the free lists, for release 1.4.
Applied with patch -p1 to a copy of the released RTL.

diff --git a/rtl/gypsum_qm.sv b/rtl/gypsum_qm.sv
index 323f593..a9c60d7 100644
--- a/rtl/gypsum_qm.sv
+++ b/rtl/gypsum_qm.sv
@@ -167,6 +167,7 @@ module gypsum_qm #(
   logic                   ecc_find;
   logic                   ecc_find_refill;
   logic [12:0]            ecc_find_pointer;
+  logic [12:0]            free_lost_step;
   logic                   seq_error;
   logic                   admit_bytes_valid;
   logic                   refuse_bytes_valid;
@@ -277,6 +278,7 @@ module gypsum_qm #(
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
@@ -662,6 +664,7 @@ module gypsum_qm #(
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff --git a/rtl/qm_engine.sv b/rtl/qm_engine.sv
index 09be6f9..dfe741d 100644
--- a/rtl/qm_engine.sv
+++ b/rtl/qm_engine.sv
@@ -65,6 +65,7 @@ module qm_engine (
   output logic             ecc_find,
   output logic             ecc_find_refill,
   output logic [12:0]      ecc_find_pointer,
+  output logic [12:0]      free_lost_step,
   output logic             seq_error,
 
   output logic             admit_bytes_valid,
@@ -192,6 +193,7 @@ module qm_engine (
   logic [3:0]       slice_ecc_find;
   logic [3:0]       slice_ecc_find_refill;
   logic [3:0][12:0] slice_ecc_find_pointer;
+  logic [3:0][10:0] slice_free_drop;
 
   // Enqueue candidate
   logic [9:0] enq_target;
@@ -585,6 +587,62 @@ module qm_engine (
     end
   end
 
+  // Cells that bad refill words dropped, summed over the slices (from release 1.4)
+  // Drops in several slices in one cycle all count, at most 4 x 2,047 cells. The sum is built from full
+  // adders, which the spare cells give: two rows take the four drops to a sum and a carry word, and a ripple
+  // row adds those.
+  logic [10:0] first_sum, second_sum;
+  logic [11:0] first_carry, second_carry;
+  logic [12:0] ripple_carry;
+  logic [12:0] drop_total;
+
+  assign first_carry[0] = 1'b0;
+  assign second_carry[0] = 1'b0;
+  assign ripple_carry[0] = 1'b0;
+
+  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_drop_rows
+    qm_full_adder u_first (
+      .a     (slice_free_drop[0][bit_index]),
+      .b     (slice_free_drop[1][bit_index]),
+      .c     (slice_free_drop[2][bit_index]),
+      .sum   (first_sum[bit_index]),
+      .carry (first_carry[bit_index + 1])
+    );
+
+    qm_full_adder u_second (
+      .a     (first_sum[bit_index]),
+      .b     (slice_free_drop[3][bit_index]),
+      .c     (first_carry[bit_index]),
+      .sum   (second_sum[bit_index]),
+      .carry (second_carry[bit_index + 1])
+    );
+  end
+
+  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_drop_ripple
+    qm_full_adder u_ripple (
+      .a     (bit_index < 11 ? second_sum[bit_index] : first_carry[11]),
+      .b     (second_carry[bit_index]),
+      .c     (ripple_carry[bit_index]),
+      .sum   (drop_total[bit_index]),
+      .carry (ripple_carry[bit_index + 1])
+    );
+  end
+
+  assign drop_total[12] = ripple_carry[12];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      free_lost_step <= 13'd0;
+    end else begin
+      free_lost_step <= drop_total;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst)
+    drop_total == 13'(slice_free_drop[0]) + 13'(slice_free_drop[1]) + 13'(slice_free_drop[2]) +
+      13'(slice_free_drop[3]))
+    else $error("the drops' adder rows disagree with their sum");
+
   // Lowest slice first, whatever finds meet
   for (genvar slice = 0; slice < 4; slice++) begin : g_find_order
     assert property (@(posedge clk) disable iff (rst)
@@ -635,7 +693,8 @@ module qm_engine (
     .ecc_uncorrected   (slice_ecc_uncorrected[0]),
     .ecc_find          (slice_ecc_find[0]),
     .ecc_find_refill   (slice_ecc_find_refill[0]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[0])
+    .ecc_find_pointer  (slice_ecc_find_pointer[0]),
+    .free_drop         (slice_free_drop[0])
   );
 
   qm_slice #(.SLICE(2'd1)) u_slice1 (
@@ -678,7 +737,8 @@ module qm_engine (
     .ecc_uncorrected   (slice_ecc_uncorrected[1]),
     .ecc_find          (slice_ecc_find[1]),
     .ecc_find_refill   (slice_ecc_find_refill[1]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[1])
+    .ecc_find_pointer  (slice_ecc_find_pointer[1]),
+    .free_drop         (slice_free_drop[1])
   );
 
   qm_slice #(.SLICE(2'd2)) u_slice2 (
@@ -721,7 +781,8 @@ module qm_engine (
     .ecc_uncorrected   (slice_ecc_uncorrected[2]),
     .ecc_find          (slice_ecc_find[2]),
     .ecc_find_refill   (slice_ecc_find_refill[2]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[2])
+    .ecc_find_pointer  (slice_ecc_find_pointer[2]),
+    .free_drop         (slice_free_drop[2])
   );
 
   qm_slice #(.SLICE(2'd3)) u_slice3 (
@@ -764,7 +825,8 @@ module qm_engine (
     .ecc_uncorrected   (slice_ecc_uncorrected[3]),
     .ecc_find          (slice_ecc_find[3]),
     .ecc_find_refill   (slice_ecc_find_refill[3]),
-    .ecc_find_pointer  (slice_ecc_find_pointer[3])
+    .ecc_find_pointer  (slice_ecc_find_pointer[3]),
+    .free_drop         (slice_free_drop[3])
   );
 
   // Issue rules the slices rely on
diff --git a/rtl/qm_full_adder.sv b/rtl/qm_full_adder.sv
new file mode 100644
index 0000000..0d436c6
--- /dev/null
+++ b/rtl/qm_full_adder.sv
@@ -0,0 +1,22 @@
+// Full adder built as or-and products: the majority is the carry, and the sum is the odd parity of the three
+// inputs, taken as "one at least and not exactly two". The products stay nets of their own, so that each maps
+// to one spare OA or AO cell.
+module qm_full_adder (
+  input  logic a,
+  input  logic b,
+  input  logic c,
+  output logic sum,
+  output logic carry
+);
+
+  (* keep *) logic majority;
+  (* keep *) logic none_or_two;
+  (* keep *) logic all_three;
+
+  assign majority = (a | b) & (a | c) & (b | c);
+  assign none_or_two = !majority;
+  assign all_three = a & b & c;
+  assign carry = majority;
+  assign sum = (a | b | c) & (none_or_two | all_three) & (none_or_two | a);
+
+endmodule
diff --git a/rtl/qm_ring.sv b/rtl/qm_ring.sv
index 0628514..d47357f 100644
--- a/rtl/qm_ring.sv
+++ b/rtl/qm_ring.sv
@@ -32,6 +32,7 @@ module qm_ring (
   input  logic             ecc_find,
   input  logic             ecc_find_refill,
   input  logic [12:0]      ecc_find_pointer,
+  input  logic [12:0]      free_lost_step,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -242,13 +243,31 @@ module qm_ring (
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
@@ -277,6 +296,8 @@ module qm_ring (
     .ecc_find           (ecc_find),
     .ecc_find_refill    (ecc_find_refill),
     .ecc_find_pointer   (ecc_find_pointer),
+    .free_lost_step     (free_lost_step),
+    .free_lost          (free_lost),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff --git a/rtl/qm_ring_registers.sv b/rtl/qm_ring_registers.sv
index 5817155..db10e36 100644
--- a/rtl/qm_ring_registers.sv
+++ b/rtl/qm_ring_registers.sv
@@ -27,6 +27,8 @@ module qm_ring_registers (
   input  logic             ecc_find,
   input  logic             ecc_find_refill,
   input  logic [12:0]      ecc_find_pointer,
+  input  logic [12:0]      free_lost_step,
+  output logic [12:0]      free_lost,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -44,6 +46,7 @@ module qm_ring_registers (
   localparam logic [15:0] ADDR_ADMIT_BYTES     = 16'h0005;
   localparam logic [15:0] ADDR_REFUSE_BYTES    = 16'h0006;
   localparam logic [15:0] ADDR_ECC_ADDRESS     = 16'h0007;
+  localparam logic [15:0] ADDR_FREE_LOST       = 16'h000B;
   localparam logic [15:0] ADDR_LINK_ERRORS     = 16'h0008;
   localparam logic [15:0] ADDR_THRESH          = 16'h0010;
   localparam logic [15:0] ADDR_INJECT          = 16'h0020;
@@ -166,6 +169,37 @@ module qm_ring_registers (
       {ecc_address_refill, ecc_address_pointer} == $past({ecc_find_refill, ecc_find_pointer}))
     else $error("ECC_ADDRESS lost a find in the cycle of its clear");
 
+  // Cells dropped from the free lists (FREE_LOST, from release 1.4)
+  // A clear acts before a drop of the same cycle, so that drop is counted. Lost rows come back only at core
+  // reset, which clears the count too, so it never passes 4 x 2,047 = 8,188 and needs no saturation. The read
+  // is added to the response in the ring node, beside the read value below.
+  logic        free_lost_clear;
+  logic [12:0] free_lost_kept;
+  logic [12:0] free_lost_next;
+  logic [13:0] free_lost_carry;
+
+  assign free_lost_clear = write_valid && access_address == ADDR_FREE_LOST;
+  assign free_lost_kept = free_lost_clear ? 13'd0 : free_lost;
+  assign free_lost_carry[0] = 1'b0;
+
+  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_free_lost
+    qm_full_adder u_add (
+      .a     (free_lost_kept[bit_index]),
+      .b     (free_lost_step[bit_index]),
+      .c     (free_lost_carry[bit_index]),
+      .sum   (free_lost_next[bit_index]),
+      .carry (free_lost_carry[bit_index + 1])
+    );
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      free_lost <= 13'd0;
+    end else begin
+      free_lost <= free_lost_next;
+    end
+  end
+
   // Counters
   assign admit_step = admit_bytes_valid ? bytes : '0;
   assign refuse_step = refuse_bytes_valid ? bytes : '0;
diff --git a/rtl/qm_slice.sv b/rtl/qm_slice.sv
index 6f8fed6..3d72427 100644
--- a/rtl/qm_slice.sv
+++ b/rtl/qm_slice.sv
@@ -55,7 +55,8 @@ module qm_slice #(
   output logic [1:0]           ecc_uncorrected,
   output logic                 ecc_find,
   output logic                 ecc_find_refill,
-  output logic [12:0]          ecc_find_pointer
+  output logic [12:0]          ecc_find_pointer,
+  output logic [10:0]          free_drop
 );
 
   import qm_pkg::*;
@@ -246,7 +247,8 @@ module qm_slice #(
   // Free pool
   logic [10:0] first_row, second_row, oldest_row;
   logic [4:0]  pool_count;
-  logic        pool_take, spill_go;
+  logic        pool_take;
+  (* keep *) logic spill_go;
   logic        push_first_valid, push_second_valid;
   logic [10:0] push_first_row;
   logic        release_head, release_tail;
@@ -339,6 +341,7 @@ module qm_slice #(
   logic        refill_inflight;
   logic        refill_want, refill_go;
   logic        refill_bad;
+  logic        refill_lost;
 
   assign refill_want = pool_count < POOL_REFILL && !free_empty && !refill_inflight && !refill_hold_valid;
   assign refill_bad = refill_inflight && (read_double || read_data[4:3] != STATE_FREE);
@@ -567,9 +570,45 @@ module qm_slice #(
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
+  // The next state is an and of three ors a bit, which one spare OA cell gives: hold and load are never high
+  // together, and with both low (reset, or the cycle after a bad word) it is zero but for a spill then.
+  (* keep *) logic free_count_hold, free_count_load;
+  logic free_count_restart;
+
+  assign free_count_hold = refill_inflight && !rst;
+  assign free_count_load = !refill_inflight && !refill_lost;
+  assign free_count_restart = refill_lost && spill_go && !rst;
+
+  always_ff @(posedge clk) begin
+    free_count <= ({12{free_count_hold}} | free_count_released) & ({12{free_count_load}} | free_count) &
+      {12{free_count_hold || free_count_load}} | {11'd0, free_count_restart};
+  end
+
+  assert property (@(posedge clk)
+    free_count == ($past(rst) ? 12'd0 : $past(refill_inflight) ? $past(free_count) :
+      $past(refill_lost) ? {11'd0, $past(spill_go)} : $past(free_count_released)))
+    else $error("free_count did not hold, restart or load");
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      free_count <= 12'd0;
       free_empty <= 1'b1;
       refill_inflight <= 1'b0;
       refill_hold_valid <= 1'b0;
@@ -577,13 +616,10 @@ module qm_slice #(
       refill_inflight <= refill_go;
       refill_hold_valid <= refill_go || (refill_hold_valid && (release_head || release_tail));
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
@@ -647,6 +683,24 @@ module qm_slice #(
     else $error("a refill's find took the place of a dequeue's");
 
   assign ecc_find = find_dequeue || ecc_uncorrected != {1'b0, find_counted};
+
+  // Cells dropped by a bad refill word (from release 1.4)
+  // The counting pulse less the dequeue's part is refill_bad one cycle later, so no flop is added. The rows
+  // behind the bad word are free_count in the refill-read cycle, still held in this one; the bad row itself
+  // goes back to the pool through refill_hold_row. The refill grant took one row, so at most 2,047 are lost.
+  assign refill_lost = ecc_uncorrected != {1'b0, find_counted};
+  assign free_drop = refill_lost ? free_count[10:0] : 11'd0;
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
   assign ecc_find_pointer = find_dequeue ? {back_head[12:2], SLICE} : {refill_hold_row, SLICE};
 
