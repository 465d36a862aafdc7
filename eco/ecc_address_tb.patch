ECC_ADDRESS checks of the testbench and the reference model, for release 1.2.
Applied with patch -p1 to a copy of the released testbench.

diff --git a/tb/gypsum_qm_tb.sv b/tb/gypsum_qm_tb.sv
index d1b7fdb..8cbf2ce 100644
--- a/tb/gypsum_qm_tb.sv
+++ b/tb/gypsum_qm_tb.sv
@@ -188,6 +188,8 @@ module gypsum_qm_tb;
 
   int enq_taken_count = 0;
   int deq_taken_count = 0;
+  int last_enq_take = 0;
+  int last_deq_take = 0;
   int free_taken_count = 0;
   int last_deq_answer[4];
   int last_free_take[4];
@@ -239,6 +241,16 @@ module gypsum_qm_tb;
       reset_edges++;
   end
 
+  // Time of the last core edge and the period seen, to place a request on a core cycle ahead
+  real core_rise = 0.0;
+  real core_period_seen = 0.0;
+
+  always @(posedge core_clk) begin
+    if (core_rise > 0.0)
+      core_period_seen = $realtime - core_rise;
+    core_rise = $realtime;
+  end
+
   // Descriptor layout
   function automatic logic [47:0] descriptor(enq_req_t r);
     logic [47:0] d;
@@ -377,6 +389,7 @@ module gypsum_qm_tb;
         er.t_take = cycle + 1;
         er.uncontended = model.enq_pending.size() == 0 && !slice_busy(queue_slice(er.queue), er.t_take);
         model.enq_taken(er);
+        last_enq_take = er.t_take;
         enq_have = 0;
         enq_taken_count++;
         if (window_on && er.t_take > window_start && er.t_take <= window_start + 1000)
@@ -400,6 +413,7 @@ module gypsum_qm_tb;
                          last_deq_answer[queue_slice(dr.queue)] + 3 < dr.t_take &&
                          last_free_take[queue_slice(dr.queue)] + 4 < dr.t_take;
         model.deq_taken(dr);
+        last_deq_take = dr.t_take;
         deq_have = 0;
         deq_taken_count++;
         if (window_on && dr.t_take > window_start && dr.t_take <= window_start + 1000)
@@ -687,6 +701,46 @@ module gypsum_qm_tb;
     reg_read(R_ECC_UNCORR, value);
     if (!passed(value == model.ecc_uncorrected))
       fail($sformatf("%s: ECC_UNCORRECTED reads %0d, expected %0d", label, value, model.ecc_uncorrected));
+    reg_read(R_ECC_ADDRESS, value);
+    if (!passed(value == model.ecc_address))
+      fail($sformatf("%s: ECC_ADDRESS reads 0x%08h, expected 0x%08h", label, value, model.ecc_address));
+  endtask
+
+  // ECC_ADDRESS against a value worked out by the test, which the model must agree with
+  task automatic address_expect(logic [31:0] expected, string label);
+    logic [31:0] value;
+    if (!passed(model.ecc_address == expected))
+      fail($sformatf("%s: the model holds ECC_ADDRESS 0x%08h, the test expects 0x%08h", label, model.ecc_address,
+                     expected));
+    reg_read(R_ECC_ADDRESS, value);
+    if (!passed(value == expected))
+      fail($sformatf("%s: ECC_ADDRESS reads 0x%08h, expected 0x%08h", label, value, expected));
+  endtask
+
+  task automatic address_clear(logic [31:0] data);
+    reg_write(R_ECC_ADDRESS, data);
+    model.ecc_address = '0;
+  endtask
+
+  // A cell of an unused local queue with a double-bit error in its link word, then dequeued.
+  // The link memory must be quiet, or the injection lands on another write of the slice.
+  task automatic plant_find(int queue, int bit_index, string label, output logic [31:0] expected);
+    qm_queue q;
+    expected = 0;
+    drain();
+    reg_write(R_INJECT, (queue_slice(queue) << 8) | (bit_index << 2) | 3);
+    enqueue(queue);
+    drain();
+    q = model.queues[queue];
+    if (q.cells.size() != 1) begin
+      fail($sformatf("%s: the enqueue of queue 0x%03h was not admitted", label, queue));
+      return;
+    end
+    q.cells[0].corrupt = 2;
+    expected = 32'h8000_0000 | q.cells[0].ptr;
+    dequeue(queue);
+    drain();
+    address_expect(expected, label);
   endtask
 
   task automatic protocol_errors(input int k, output int count);
@@ -913,6 +967,20 @@ module gypsum_qm_tb;
     status_check(7);
   endtask
 
+  // Results owed by the partners, then the confirm writes they cause
+  task automatic links_settle();
+    int waited;
+    waited = 0;
+    while ((u_partner0.results.size() > 0 || u_partner1.results.size() > 0 || u_partner2.results.size() > 0) &&
+           waited < 2000) begin
+      wait_cycles(10);
+      waited += 10;
+    end
+    if (!passed(waited < 2000))
+      fail("the partners still owe results after 2000 cycles");
+    wait_cycles(200);
+  endtask
+
   // Core reset alone in the middle of traffic
   task automatic test_reset_core();
     logic [31:0] value;
@@ -922,6 +990,7 @@ module gypsum_qm_tb;
     partners_traffic(200, 40, 60);
     startup(0);
     build_queue_set(3, 2);
+    plant_find(local_queue(2, 5, 6), 13, "before the first core reset", value);
     set_thresh(3, 16'h0400, 16'h0200);
     gen_enq = GEN_RANDOM;
     gen_deq = GEN_RANDOM;
@@ -930,6 +999,20 @@ module gypsum_qm_tb;
     wait_cycles(1500);
 
     for (int round = 0; round < 2; round++) begin
+      // Traffic stops while a find is planted, because a confirm write or a spill in the
+      // slice would take the injection
+      if (round == 1) begin
+        gen_enq = GEN_OFF;
+        gen_deq = GEN_OFF;
+        drain();
+        drain_frees();
+        links_settle();
+        plant_find(local_queue(3, 5, 6), 30, "before the second core reset", value);
+        gen_enq = GEN_RANDOM;
+        gen_deq = GEN_RANDOM;
+        wait_cycles(400);
+      end
+
       #0.37;
       core_rst_n = 0;
       reset_edges = 0;
@@ -956,19 +1039,38 @@ module gypsum_qm_tb;
       if (!passed(status == 1))
         fail($sformatf("ring write during core reset came back with status %0d, expected not done", status));
       wait_cycles(20);
-      @(negedge core_clk);
-      #0.21;
-      core_rst_n = 1;
-      release_cycle = cycle + 1;
-      enq_seq = 0;
-      if (enq_have) begin
-        enq_current.seq = 0;
-        enq_seq = 1;
-      end
-      if (!enq_have)
-        enqueue(random_queue(round));
-      if (!deq_have)
-        dequeue(random_queue(round + 2));
+
+      // ECC_ADDRESS read in the first core cycle out of reset. The node raises its request on
+      // the ring edge after the one that takes the last byte, and the reset is released so
+      // that the request and the release leave their synchronizers in the same cycle. One
+      // cycle later and the read arrives during reset and comes back not done.
+      fork
+        ring_access(1, 0, 0, R_ECC_ADDRESS, '0, value, status);
+        begin
+          @(posedge ring_in_frame);
+          repeat (8) @(posedge ring_clk);
+          @(posedge core_clk);
+          @(negedge core_clk);
+          #0.21;
+          core_rst_n = 1;
+          release_cycle = cycle + 1;
+          enq_seq = 0;
+          if (enq_have) begin
+            enq_current.seq = 0;
+            enq_seq = 1;
+          end
+          if (!enq_have)
+            enqueue(random_queue(round));
+          if (!deq_have)
+            dequeue(random_queue(round + 2));
+        end
+      join
+      if (!passed(status == 0))
+        fail($sformatf("ECC_ADDRESS read in the first cycle after core reset came back %s",
+                       (status == 1) ? "not done" : "lost"));
+      else if (!passed(value == 0))
+        fail($sformatf("ECC_ADDRESS reads 0x%08h in the first cycle after core reset, expected 0", value));
+
       // The sweep plus the reset synchronizer, with a few cycles to spare
       while (free_probe && cycle < release_cycle + 256 + 16)
         @(negedge core_clk);
@@ -1033,11 +1135,13 @@ module gypsum_qm_tb;
   endtask
 
   task automatic test_reset_lanes();
+    logic [31:0] planted;
     link_mask = 7;
     partners_token_queues(8);
     partners_traffic(250, 40, 60);
     startup(0);
     build_queue_set(3, 2);
+    plant_find(local_queue(1, 5, 6), 11, "before the lane resets", planted);
     gen_enq = GEN_RANDOM;
     gen_deq = GEN_RANDOM;
     enq_permille = 500;
@@ -1051,6 +1155,7 @@ module gypsum_qm_tb;
     if (!passed(fclk_in_reset >= 75))
       fail($sformatf("tx1_fclk gave %0d edges in 80 ns of tx_rst_n", fclk_in_reset));
     wait_links(7, 4000);
+    address_expect(planted, "after the transmit reset");
     wait_cycles(800);
 
     // Receive resets, one lane at a time
@@ -1059,6 +1164,7 @@ module gypsum_qm_tb;
       wait_links(7, 4000);
       wait_cycles(600);
     end
+    address_expect(planted, "after the receive resets");
 
     gen_enq = GEN_OFF;
     gen_deq = GEN_OFF;
@@ -1072,13 +1178,14 @@ module gypsum_qm_tb;
 
   // Ring reset alone, frames for other dies and finished frames
   task automatic test_reset_ring();
-    logic [31:0] value;
+    logic [31:0] value, planted;
     int status;
     link_mask = 7;
     partners_token_queues(8);
     partners_traffic(200, 30, 60);
     startup(0);
     build_queue_set(3, 2);
+    plant_find(local_queue(2, 5, 6), 23, "before the ring reset", planted);
     gen_enq = GEN_RANDOM;
     gen_deq = GEN_RANDOM;
     enq_permille = 500;
@@ -1120,6 +1227,7 @@ module gypsum_qm_tb;
     repeat (30) @(negedge ring_clk);
     reg_expect(R_THRESH + 2, 32'h0400_0800, "THRESH 2 after ring reset");
     reg_expect(R_THRESH + 5, 32'h0300_0900, "THRESH 5 after ring reset");
+    address_expect(planted, "after ring reset");
     reg_read(R_THRESH + 6, value);
     if (!passed(value == 32'h1000_2000 || value == 32'h0055_0066))
       fail($sformatf("THRESH 6 reads 0x%08h after a write cut by ring reset", value));
@@ -1332,6 +1440,8 @@ module gypsum_qm_tb;
   endtask
 
   // SEC-DED injection through INJECT, and the register map
+  int injected_ptr = 0;
+
   task automatic inject_case(int bit_index, bit double_error, int slice, int cells);
     int queue, ptr;
     logic [31:0] value;
@@ -1349,6 +1459,7 @@ module gypsum_qm_tb;
     end
     ptr = model.queues[queue].cells[model.queues[queue].cells.size() - 1].ptr;
     model.queues[queue].cells[model.queues[queue].cells.size() - 1].corrupt = double_error ? 2 : 1;
+    injected_ptr = ptr;
     reg_read(R_INJECT, value);
     if (!passed(value == ((slice << 8) | (bit_index << 2) | (double_error << 1))))
       fail($sformatf("INJECT reads 0x%08h after the injected write, arm should clear", value));
@@ -1369,6 +1480,291 @@ module gypsum_qm_tb;
     drain_frees();
   endtask
 
+  // A free-list word spilled with a double-bit error and found by the refill that reads it
+  // back. Appends take pool pointers ahead of fresh rows, so 24 of them leave the pool empty.
+  // Sixteen cells are then returned in order with INJECT armed, and the first spill, which
+  // is the first of them, takes the injection. It goes to the bottom of the free list, so
+  // the appends after it must drain the whole list before the refill reaches it.
+  task automatic refill_case(int slice, int bit_index);
+    int queue, first;
+    int taken[$];
+    qm_queue q;
+    free_req_t f;
+    logic [31:0] value, armed;
+    queue = local_queue(slice, 6, 2);
+    for (int i = 0; i < 24; i++)
+      enqueue(queue);
+    drain();
+    for (int i = 0; i < 16; i++)
+      dequeue(queue);
+    drain();
+    q = model.queues[queue];
+    if (q.gone.size() < 16) begin
+      fail($sformatf("refill case: queue 0x%03h answered only %0d cells", queue, q.gone.size()));
+      return;
+    end
+    for (int i = 0; i < 16; i++)
+      taken.push_back(q.gone[q.gone.size() - 16 + i].ptr);
+    first = taken[0];
+
+    // Returns up to a full pool, with the first spill injected
+    armed = (slice << 8) | (bit_index << 2) | 3;
+    reg_write(R_INJECT, armed);
+    foreach (taken[i]) begin
+      f.ptr = taken[i];
+      f.not_before = cycle;
+      free_script.push_back(f);
+    end
+    drain_frees();
+    wait_cycles(20);
+    reg_read(R_INJECT, value);
+    if (!passed(value == (armed & ~1)))
+      fail($sformatf("refill case: INJECT reads 0x%08h after 16 free returns to slice %0d, so no pointer was spilled",
+                     value, slice));
+    address_expect(0, "refill case, after the spill");
+
+    // Appends until the pool and the free list are both used up
+    for (int i = 0; i < 24; i++)
+      enqueue(queue);
+    drain();
+    wait_cycles(20);
+    model.uncorrectable(first, 1);
+    address_expect(32'h8000_2000 | first, "free-list refill");
+  endtask
+
+  // Finds that meet a clear or each other in one core cycle. The node raises its request on
+  // the ring edge after the one that takes the last byte, and the core side acts a fixed number
+  // of cycles after the first core edge that sees it. A request taken a given number of cycles
+  // after that edge has its find a fixed number of cycles later, so timed reads of ECC_ADDRESS
+  // give the first offset whose find the access no longer sees, which puts the find in the
+  // access cycle. That offset is found for a dequeue and for an append that starts a refill.
+  int timed_queues = 0;
+  int spill_returns = 0;
+
+  // A ring access, and a request of the queue taken the offset in cycles after that core edge
+  task automatic timed_access(bit read, logic [15:0] address, bit append, int queue, int offset,
+                              output logic [31:0] value);
+    int status, edge_cycle, taken;
+    fork
+      ring_access(read, model.die_id, 0, address, '0, value, status);
+      begin
+        real request_time;
+        int ahead;
+        @(posedge ring_in_frame);
+        repeat (6) @(posedge ring_clk);
+        request_time = $realtime + 20.0;
+        ahead = 1;
+        while (core_rise + ahead * core_period_seen <= request_time)
+          ahead++;
+        edge_cycle = cycle + ahead;
+        if (append)
+          enqueue(queue, -1, 0, -1, edge_cycle + offset - 1);
+        else
+          dequeue(queue, edge_cycle + offset - 1);
+      end
+    join
+    drain();
+    wait_cycles(10);
+    taken = append ? last_enq_take : last_deq_take;
+    if (!passed(status == 0))
+      fail($sformatf("timed %s of register 0x%04h came back with status %0d", read ? "read" : "write", address, status));
+    if (!passed(taken == edge_cycle + offset))
+      fail($sformatf("timed request of queue 0x%03h taken at cycle %0d, not %0d", queue, taken, edge_cycle + offset));
+  endtask
+
+  // A fresh queue whose only cell is uncorrectable, and the value ECC_ADDRESS takes from it
+  task automatic bad_head(int slice, output int queue, output logic [31:0] find);
+    qm_queue q;
+    queue = local_queue(slice, timed_queues >> 3, timed_queues & 7);
+    timed_queues++;
+    drain();
+    reg_write(R_INJECT, (slice << 8) | (5 << 2) | 3);
+    enqueue(queue);
+    drain();
+    q = model.queues[queue];
+    find = 0;
+    if (q.cells.size() != 1) begin
+      fail($sformatf("the enqueue of queue 0x%03h was not admitted", queue));
+      return;
+    end
+    q.cells[0].corrupt = 2;
+    find = 32'h8000_0000 | q.cells[0].ptr;
+  endtask
+
+  // Eight pointers in the pool and an uncorrectable word at the head of the free list, so that
+  // the next append to the returned queue starts a refill that finds it. The pool is emptied by
+  // appends, then refilled by returns with INJECT armed until the first spill. How many returns
+  // that takes is found once, by reading INJECT after each.
+  task automatic bad_free_head(int slice, output int queue, output logic [31:0] find);
+    int count, returned;
+    int taken[$];
+    qm_queue q;
+    free_req_t f;
+    logic [31:0] value, armed;
+    queue = local_queue(slice, 7, 3);
+    drain();
+    for (int i = 0; i < 24; i++)
+      enqueue(queue);
+    drain();
+    count = (spill_returns > 0) ? spill_returns : 16;
+    for (int i = 0; i < count; i++)
+      dequeue(queue);
+    drain();
+    q = model.queues[queue];
+    for (int i = 0; i < count; i++)
+      taken.push_back(q.gone[q.gone.size() - count + i].ptr);
+    find = 32'h8000_2000 | taken[0];
+
+    armed = (slice << 8) | (9 << 2) | 3;
+    reg_write(R_INJECT, armed);
+    returned = 0;
+    value = armed;
+    while (value[0] && returned < count) begin
+      f.ptr = taken[returned];
+      f.not_before = cycle;
+      free_script.push_back(f);
+      returned++;
+      if (spill_returns == 0 || returned == count) begin
+        drain_frees();
+        wait_cycles(10);
+        reg_read(R_INJECT, value);
+      end
+    end
+    if (!passed(!value[0])) begin
+      fail($sformatf("INJECT still armed after %0d free returns to slice %0d, so nothing was spilled", returned, slice));
+      return;
+    end
+    if (spill_returns == 0) begin
+      spill_returns = returned;
+      $display("bench: the first spill from an empty pool came with free return %0d", returned);
+    end
+
+    // The pool holds one less than the returns, and appends take it down to 8
+    for (int i = 0; i < spill_returns - 9; i++)
+      enqueue(queue);
+    drain();
+  endtask
+
+  // Whether a read of ECC_ADDRESS sees a find whose request is taken at the offset
+  task automatic timed_read(bit refill, int offset, output bit seen);
+    int queue;
+    logic [31:0] find, value;
+    if (refill)
+      bad_free_head(3, queue, find);
+    else
+      bad_head(1, queue, find);
+    timed_access(1, R_ECC_ADDRESS, refill, queue, offset, value);
+    if (refill)
+      model.uncorrectable(find[12:0], 1);
+    seen = value == find;
+    if (!passed(value == find || value == 0))
+      fail($sformatf("ECC_ADDRESS reads 0x%08h in a timed read at offset %0d, expected 0 or 0x%08h", value, offset, find));
+    if (!passed(model.ecc_address == find))
+      fail($sformatf("the model holds ECC_ADDRESS 0x%08h after a timed read, expected 0x%08h", model.ecc_address, find));
+    address_clear(0);
+  endtask
+
+  // The offset of a request whose find falls in the cycle of a ring access
+  task automatic find_offset(bit refill, output int offset);
+    int seen_at, unseen_at, middle;
+    bit seen;
+    seen_at = -10;
+    unseen_at = 6;
+    offset = 0;
+    timed_read(refill, seen_at, seen);
+    if (!passed(seen)) begin
+      fail($sformatf("a read does not see a find whose request was taken %0d cycles ahead", -seen_at));
+      return;
+    end
+    timed_read(refill, unseen_at, seen);
+    if (!passed(!seen)) begin
+      fail($sformatf("a read sees a find whose request was taken %0d cycles after it", unseen_at));
+      return;
+    end
+    while (unseen_at - seen_at > 1) begin
+      middle = (seen_at + unseen_at) / 2;
+      timed_read(refill, middle, seen);
+      if (seen)
+        seen_at = middle;
+      else
+        unseen_at = middle;
+    end
+    offset = unseen_at;
+    if (refill)
+      $display("bench: a refill's find falls in the cycle of the ring access when its append is taken at offset %0d",
+               offset);
+    else
+      $display("bench: a dequeue's find falls in the cycle of the ring access when the dequeue is taken at offset %0d",
+               offset);
+  endtask
+
+  // A clear with a find at the offset, from a clear register or one that holds an earlier find
+  task automatic timed_clear(int offset, bit held, bit kept, string label);
+    int queue, other;
+    logic [31:0] find, earlier, value;
+    if (held) begin
+      bad_head(1, other, earlier);
+      dequeue(other);
+      drain();
+    end
+    bad_head(1, queue, find);
+    timed_access(0, R_ECC_ADDRESS, 0, queue, offset, value);
+    model.ecc_address = kept ? find : 0;
+    address_expect(kept ? find : 0, label);
+    address_clear(0);
+  endtask
+
+  task automatic timed_count(int offset, bit counted, string label);
+    int queue, prior;
+    logic [31:0] find, value;
+    bad_head(1, queue, find);
+    prior = model.ecc_uncorrected;
+    timed_access(1, R_ECC_UNCORR, 0, queue, offset, value);
+    if (!passed(value == prior + counted))
+      fail($sformatf("%s: ECC_UNCORRECTED reads %0d, expected %0d", label, value, prior + counted));
+    address_clear(0);
+  endtask
+
+  // A refill's find in one slice and a dequeue's find in another, in one cycle
+  task automatic two_slice_finds(int refill_slice, int dequeue_slice, int refill_offset, int dequeue_offset,
+                                 string label);
+    int refill_queue, dequeue_queue, start;
+    logic [31:0] refill_find, dequeue_find, expected;
+    bad_free_head(refill_slice, refill_queue, refill_find);
+    bad_head(dequeue_slice, dequeue_queue, dequeue_find);
+    wait_cycles(10);
+    start = cycle + 4;
+    enqueue(refill_queue, -1, 0, -1, start + refill_offset);
+    dequeue(dequeue_queue, start + dequeue_offset);
+    drain();
+    wait_cycles(10);
+    if (!passed(last_enq_take == start + refill_offset + 1 && last_deq_take == start + dequeue_offset + 1))
+      fail($sformatf("%s: append taken at cycle %0d and dequeue at %0d, not %0d and %0d", label, last_enq_take,
+                     last_deq_take, start + refill_offset + 1, start + dequeue_offset + 1));
+    expected = (refill_slice < dequeue_slice) ? refill_find : dequeue_find;
+    model.uncorrectable(refill_find[12:0], 1);
+    model.ecc_address = expected;
+    address_expect(expected, label);
+    address_clear(0);
+  endtask
+
+  task automatic same_cycle_cases();
+    int dequeue_offset, refill_offset;
+
+    // Against a clear
+    find_offset(0, dequeue_offset);
+    timed_clear(dequeue_offset, 0, 1, "find in the cycle of a clear");
+    timed_clear(dequeue_offset, 1, 1, "find in the cycle of a clear, earlier find held");
+    timed_clear(dequeue_offset - 1, 1, 0, "find in the cycle before a clear");
+    timed_count(dequeue_offset - 1, 0, "count one cycle after ECC_ADDRESS");
+    timed_count(dequeue_offset - 2, 1, "count one cycle after ECC_ADDRESS");
+
+    // Two slices, each way round
+    find_offset(1, refill_offset);
+    two_slice_finds(0, 3, refill_offset, dequeue_offset, "refill of slice 0 and dequeue of slice 3 in one cycle");
+    two_slice_finds(3, 0, refill_offset, dequeue_offset, "refill of slice 3 and dequeue of slice 0 in one cycle");
+  endtask
+
   task automatic test_secded();
     logic [31:0] value;
     link_mask = 7;
@@ -1389,7 +1785,9 @@ module gypsum_qm_tb;
     reg_expect(R_LEDGER_QUERY, 0, "LEDGER_QUERY");
     reg_expect(R_LEDGER_LO, 0, "LEDGER_LO");
     reg_expect(R_LEDGER_HI, 0, "LEDGER_HI");
-    reg_expect(16'h0007, 0, "unused 0x0007");
+    reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS");
+    reg_write(R_ECC_ADDRESS, 32'hFFFF_FFFF);
+    reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS after a write");
     reg_write(16'h0030, 32'hFFFF_FFFF);
     reg_expect(16'h0030, 0, "unused 0x0030");
     reg_expect(16'h8421, 0, "unused 0x8421");
@@ -1410,11 +1808,27 @@ module gypsum_qm_tb;
     inject_case(31, 0, 1, 2);
     inject_case(32, 0, 2, 1);
     inject_case(38, 0, 3, 1);
+    address_expect(0, "single-bit errors");
 
-    // Double errors, the last one wrapping from bit 38 to bit 0
+    // Double errors, the last one wrapping from bit 38 to bit 0. The second is found while
+    // ECC_ADDRESS holds the first, and the third after a clear.
     inject_case(7, 1, 3, 1);
+    address_expect(32'h8000_0000 | injected_ptr, "first double error");
+    value = model.ecc_address;
     inject_case(20, 1, 1, 2);
+    address_expect(value, "second double error");
+    address_clear(32'h0000_2A5C);
+    address_expect(0, "ECC_ADDRESS cleared");
     inject_case(38, 1, 0, 1);
+    address_expect(32'h8000_0000 | injected_ptr, "double error after a clear");
+
+    // Free-list refill
+    address_clear(0);
+    refill_case(2, 9);
+
+    // Finds in the cycle of a clear or of another find
+    address_clear(0);
+    same_cycle_cases();
     counters_check("after injection");
     reg_write(R_ECC_CORRECTED, 1);
     reg_write(R_ECC_UNCORR, 1);
diff --git a/tb/qm_ref_model.sv b/tb/qm_ref_model.sv
index ff11745..d2f7d55 100644
--- a/tb/qm_ref_model.sv
+++ b/tb/qm_ref_model.sv
@@ -50,6 +50,7 @@ package qm_tb_pkg;
   localparam logic [15:0] R_SEQ_ERRORS    = 16'h0004;
   localparam logic [15:0] R_ADMIT_BYTES   = 16'h0005;
   localparam logic [15:0] R_REFUSE_BYTES  = 16'h0006;
+  localparam logic [15:0] R_ECC_ADDRESS   = 16'h0007;
   localparam logic [15:0] R_LINK_ERRORS   = 16'h0008;
   localparam logic [15:0] R_THRESH        = 16'h0010;
   localparam logic [15:0] R_INJECT        = 16'h0020;
@@ -315,6 +316,7 @@ package qm_tb_pkg;
     longint refuse_bytes = 0;
     int ecc_corrected = 0;
     int ecc_uncorrected = 0;
+    logic [31:0] ecc_address = '0;
     int seq_errors = 0;
     int last_seq = 0;
     bit seq_started = 0;
@@ -400,6 +402,7 @@ package qm_tb_pkg;
       refuse_bytes = 0;
       ecc_corrected = 0;
       ecc_uncorrected = 0;
+      ecc_address = '0;
       seq_errors = 0;
       seq_started = 0;
       last_seq = 0;
@@ -1079,10 +1082,13 @@ package qm_tb_pkg;
                                                r.queue, ptr, meta));
         if (!q.error) begin
           bit reach;
+          int bad_ptr;
           reach = 0;
+          bad_ptr = 0;
           foreach (q.cells[i]) begin
             if (q.cells[i].corrupt == 2 && may_be_seen(q.cells[i], ad)) begin
               reach = 1;
+              bad_ptr = q.cells[i].ptr;
               break;
             end
             if (!can_skip(q.cells[i], ad))
@@ -1092,7 +1098,7 @@ package qm_tb_pkg;
             fail($sformatf("dequeue of queue 0x%03h answered error, but no uncorrectable word can be at its head", r.queue));
           q.error = 1;
           q.error_time = ad;
-          ecc_uncorrected++;
+          uncorrectable(bad_ptr, 0);
         end
         return;
       end
@@ -1202,6 +1208,13 @@ package qm_tb_pkg;
       end
     endfunction
 
+    // An uncorrectable link word, read by a dequeue or walk step or by a free-list refill
+    function void uncorrectable(int ptr, bit refill);
+      ecc_uncorrected++;
+      if (!ecc_address[31])
+        ecc_address = {1'b1, 17'd0, refill, ptr[12:0]};
+    endfunction
+
     // Free return port
     function void free_taken(int ptr, int t_take);
       int s;
