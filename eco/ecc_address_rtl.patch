ECC_ADDRESS (register 0x0007): the cell pointer of the first uncorrectable link word, for release 1.2.
Applied with patch -p1 to a copy of the released RTL.

diff --git a/rtl/gypsum_qm.sv b/rtl/gypsum_qm.sv
index 03e3359..323f593 100644
--- a/rtl/gypsum_qm.sv
+++ b/rtl/gypsum_qm.sv
@@ -164,6 +164,9 @@ module gypsum_qm #(
   logic [63:0]            qry_entry;
   logic                   ecc_corrected;
   logic                   ecc_uncorrected;
+  logic                   ecc_find;
+  logic                   ecc_find_refill;
+  logic [12:0]            ecc_find_pointer;
   logic                   seq_error;
   logic                   admit_bytes_valid;
   logic                   refuse_bytes_valid;
@@ -271,6 +274,9 @@ module gypsum_qm #(
     .inject_done        (inject_done),
     .ecc_corrected      (ecc_corrected),
     .ecc_uncorrected    (ecc_uncorrected),
+    .ecc_find           (ecc_find),
+    .ecc_find_refill    (ecc_find_refill),
+    .ecc_find_pointer   (ecc_find_pointer),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
@@ -653,6 +659,9 @@ module gypsum_qm #(
     .sweep_done         (sweep_done),
     .ecc_corrected      (ecc_corrected),
     .ecc_uncorrected    (ecc_uncorrected),
+    .ecc_find           (ecc_find),
+    .ecc_find_refill    (ecc_find_refill),
+    .ecc_find_pointer   (ecc_find_pointer),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff --git a/rtl/qm_engine.sv b/rtl/qm_engine.sv
index bcb4fdf..09be6f9 100644
--- a/rtl/qm_engine.sv
+++ b/rtl/qm_engine.sv
@@ -62,6 +62,9 @@ module qm_engine (
 
   output logic             ecc_corrected,
   output logic             ecc_uncorrected,
+  output logic             ecc_find,
+  output logic             ecc_find_refill,
+  output logic [12:0]      ecc_find_pointer,
   output logic             seq_error,
 
   output logic             admit_bytes_valid,
@@ -186,6 +189,9 @@ module qm_engine (
   logic [3:0]       slice_inject_active, slice_inject_fire;
   logic [3:0]       slice_ecc_corrected;
   logic [3:0][1:0]  slice_ecc_uncorrected;
+  logic [3:0]       slice_ecc_find;
+  logic [3:0]       slice_ecc_find_refill;
+  logic [3:0][12:0] slice_ecc_find_pointer;
 
   // Enqueue candidate
   logic [9:0] enq_target;
@@ -565,6 +571,29 @@ module qm_engine (
     end
   end
 
+  // First uncorrectable word, lowest slice first
+  always_comb begin
+    ecc_find = 1'b0;
+    ecc_find_refill = 1'b0;
+    ecc_find_pointer = '0;
+    for (int slice = 3; slice >= 0; slice--) begin
+      if (slice_ecc_find[slice]) begin
+        ecc_find = 1'b1;
+        ecc_find_refill = slice_ecc_find_refill[slice];
+        ecc_find_pointer = slice_ecc_find_pointer[slice];
+      end
+    end
+  end
+
+  // Lowest slice first, whatever finds meet
+  for (genvar slice = 0; slice < 4; slice++) begin : g_find_order
+    assert property (@(posedge clk) disable iff (rst)
+      slice_ecc_find[slice] && (slice_ecc_find & 4'((1 << slice) - 1)) == 4'd0 |->
+        ecc_find && ecc_find_refill == slice_ecc_find_refill[slice] &&
+        ecc_find_pointer == slice_ecc_find_pointer[slice])
+      else $error("ECC_ADDRESS did not take the lowest slice's find");
+  end
+
   // Slices
   qm_slice #(.SLICE(2'd0)) u_slice0 (
     .clk               (clk),
@@ -603,7 +632,10 @@ module qm_engine (
     .inject_mask       (inject_mask),
     .inject_fire       (slice_inject_fire[0]),
     .ecc_corrected     (slice_ecc_corrected[0]),
-    .ecc_uncorrected   (slice_ecc_uncorrected[0])
+    .ecc_uncorrected   (slice_ecc_uncorrected[0]),
+    .ecc_find          (slice_ecc_find[0]),
+    .ecc_find_refill   (slice_ecc_find_refill[0]),
+    .ecc_find_pointer  (slice_ecc_find_pointer[0])
   );
 
   qm_slice #(.SLICE(2'd1)) u_slice1 (
@@ -643,7 +675,10 @@ module qm_engine (
     .inject_mask       (inject_mask),
     .inject_fire       (slice_inject_fire[1]),
     .ecc_corrected     (slice_ecc_corrected[1]),
-    .ecc_uncorrected   (slice_ecc_uncorrected[1])
+    .ecc_uncorrected   (slice_ecc_uncorrected[1]),
+    .ecc_find          (slice_ecc_find[1]),
+    .ecc_find_refill   (slice_ecc_find_refill[1]),
+    .ecc_find_pointer  (slice_ecc_find_pointer[1])
   );
 
   qm_slice #(.SLICE(2'd2)) u_slice2 (
@@ -683,7 +718,10 @@ module qm_engine (
     .inject_mask       (inject_mask),
     .inject_fire       (slice_inject_fire[2]),
     .ecc_corrected     (slice_ecc_corrected[2]),
-    .ecc_uncorrected   (slice_ecc_uncorrected[2])
+    .ecc_uncorrected   (slice_ecc_uncorrected[2]),
+    .ecc_find          (slice_ecc_find[2]),
+    .ecc_find_refill   (slice_ecc_find_refill[2]),
+    .ecc_find_pointer  (slice_ecc_find_pointer[2])
   );
 
   qm_slice #(.SLICE(2'd3)) u_slice3 (
@@ -723,7 +761,10 @@ module qm_engine (
     .inject_mask       (inject_mask),
     .inject_fire       (slice_inject_fire[3]),
     .ecc_corrected     (slice_ecc_corrected[3]),
-    .ecc_uncorrected   (slice_ecc_uncorrected[3])
+    .ecc_uncorrected   (slice_ecc_uncorrected[3]),
+    .ecc_find          (slice_ecc_find[3]),
+    .ecc_find_refill   (slice_ecc_find_refill[3]),
+    .ecc_find_pointer  (slice_ecc_find_pointer[3])
   );
 
   // Issue rules the slices rely on
diff --git a/rtl/qm_ring.sv b/rtl/qm_ring.sv
index 4d6ee94..0628514 100644
--- a/rtl/qm_ring.sv
+++ b/rtl/qm_ring.sv
@@ -29,6 +29,9 @@ module qm_ring (
   input  logic             sweep_done,
   input  logic             ecc_corrected,
   input  logic             ecc_uncorrected,
+  input  logic             ecc_find,
+  input  logic             ecc_find_refill,
+  input  logic [12:0]      ecc_find_pointer,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -271,6 +274,9 @@ module qm_ring (
     .sweep_done         (sweep_done),
     .ecc_corrected      (ecc_corrected),
     .ecc_uncorrected    (ecc_uncorrected),
+    .ecc_find           (ecc_find),
+    .ecc_find_refill    (ecc_find_refill),
+    .ecc_find_pointer   (ecc_find_pointer),
     .seq_error          (seq_error),
     .admit_bytes_valid  (admit_bytes_valid),
     .refuse_bytes_valid (refuse_bytes_valid),
diff --git a/rtl/qm_ring_registers.sv b/rtl/qm_ring_registers.sv
index b317e57..5817155 100644
--- a/rtl/qm_ring_registers.sv
+++ b/rtl/qm_ring_registers.sv
@@ -24,6 +24,9 @@ module qm_ring_registers (
   input  logic             sweep_done,
   input  logic             ecc_corrected,
   input  logic             ecc_uncorrected,
+  input  logic             ecc_find,
+  input  logic             ecc_find_refill,
+  input  logic [12:0]      ecc_find_pointer,
   input  logic             seq_error,
   input  logic             admit_bytes_valid,
   input  logic             refuse_bytes_valid,
@@ -40,6 +43,7 @@ module qm_ring_registers (
   localparam logic [15:0] ADDR_SEQ_ERRORS      = 16'h0004;
   localparam logic [15:0] ADDR_ADMIT_BYTES     = 16'h0005;
   localparam logic [15:0] ADDR_REFUSE_BYTES    = 16'h0006;
+  localparam logic [15:0] ADDR_ECC_ADDRESS     = 16'h0007;
   localparam logic [15:0] ADDR_LINK_ERRORS     = 16'h0008;
   localparam logic [15:0] ADDR_THRESH          = 16'h0010;
   localparam logic [15:0] ADDR_INJECT          = 16'h0020;
@@ -62,6 +66,10 @@ module qm_ring_registers (
   logic [15:0]      refuse_step;
   logic [2:0][15:0] proto_errors;
   logic [2:0][15:0] window_drops;
+  logic             ecc_address_valid;
+  logic             ecc_address_refill;
+  logic [12:0]      ecc_address_pointer;
+  logic             ecc_address_clear;
 
   assign write_valid = access_valid && !access_read;
 
@@ -132,6 +140,32 @@ module qm_ring_registers (
     end
   end
 
+  // First uncorrectable word
+  // A clear acts before a find of the same cycle, so that find is kept.
+  assign ecc_address_clear = write_valid && access_address == ADDR_ECC_ADDRESS;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ecc_address_valid <= 1'b0;
+      ecc_address_refill <= 1'b0;
+      ecc_address_pointer <= '0;
+    end else if (ecc_find && (!ecc_address_valid || ecc_address_clear)) begin
+      ecc_address_valid <= 1'b1;
+      ecc_address_refill <= ecc_find_refill;
+      ecc_address_pointer <= ecc_find_pointer;
+    end else if (ecc_address_clear) begin
+      ecc_address_valid <= 1'b0;
+      ecc_address_refill <= 1'b0;
+      ecc_address_pointer <= '0;
+    end
+  end
+
+  // A find in the cycle of a clear is kept
+  assert property (@(posedge clk) disable iff (rst)
+    ecc_find && ecc_address_clear |=> ecc_address_valid &&
+      {ecc_address_refill, ecc_address_pointer} == $past({ecc_find_refill, ecc_find_pointer}))
+    else $error("ECC_ADDRESS lost a find in the cycle of its clear");
+
   // Counters
   assign admit_step = admit_bytes_valid ? bytes : '0;
   assign refuse_step = refuse_bytes_valid ? bytes : '0;
@@ -226,6 +260,7 @@ module qm_ring_registers (
       ADDR_SEQ_ERRORS:      read_value = {16'd0, seq_error_count};
       ADDR_ADMIT_BYTES:     read_value = admit_bytes;
       ADDR_REFUSE_BYTES:    read_value = refuse_bytes;
+      ADDR_ECC_ADDRESS:     read_value = {ecc_address_valid, 17'd0, ecc_address_refill, ecc_address_pointer};
       ADDR_INJECT:          read_value = {22'd0, inject_slice, inject_bit, inject_double, inject_arm};
       ADDR_LEDGER_QUERY:    read_value = {query_done, 21'd0, qry_queue};
       ADDR_LEDGER_LO:       read_value = ledger_entry[31:0];
diff --git a/rtl/qm_slice.sv b/rtl/qm_slice.sv
index c3b5a55..6f8fed6 100644
--- a/rtl/qm_slice.sv
+++ b/rtl/qm_slice.sv
@@ -52,7 +52,10 @@ module qm_slice #(
   output logic                 inject_fire,
 
   output logic                 ecc_corrected,
-  output logic [1:0]           ecc_uncorrected
+  output logic [1:0]           ecc_uncorrected,
+  output logic                 ecc_find,
+  output logic                 ecc_find_refill,
+  output logic [12:0]          ecc_find_pointer
 );
 
   import qm_pkg::*;
@@ -615,6 +618,38 @@ module qm_slice #(
     end
   end
 
+  // First uncorrectable word
+  // The refill's verdict is read back from the counting pulse, which already holds the decoder's output,
+  // so that no second decoder is needed. A bad head leaves its pointer in back_head, and refill_hold_row
+  // cannot change in the cycle after a refill read, so both pointers are still there one cycle later.
+  logic find_dequeue, find_counted;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      find_dequeue <= 1'b0;
+      find_counted <= 1'b0;
+    end else begin
+      find_dequeue <= s3_valid && s3_dequeue && s3_read && s3_bad;
+      find_counted <= s3_valid && (s3_parity || (s3_dequeue && s3_read && s3_bad));
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst)
+    s3_valid && s3_dequeue && s3_read && s3_bad |=> back_head == $past(s3_head))
+    else $error("a bad head's pointer is not in back_head");
+  assert property (@(posedge clk) disable iff (rst) refill_inflight |=> $stable(refill_hold_row))
+    else $error("refill_hold_row changed after a refill read");
+
+  // A dequeue's find and a refill's find in one cycle keep the dequeue's
+  assert property (@(posedge clk) disable iff (rst)
+    find_dequeue && ecc_uncorrected != {1'b0, find_counted} |->
+      !ecc_find_refill && ecc_find_pointer == {back_head[12:2], SLICE})
+    else $error("a refill's find took the place of a dequeue's");
+
+  assign ecc_find = find_dequeue || ecc_uncorrected != {1'b0, find_counted};
+  assign ecc_find_refill = !find_dequeue;
+  assign ecc_find_pointer = find_dequeue ? {back_head[12:2], SLICE} : {refill_hold_row, SLICE};
+
   // Hazards the issue rules exclude
   always_ff @(posedge clk) begin
     if (!rst) begin
