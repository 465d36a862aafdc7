FREE_LOST checks of the testbench and the reference model, for release 1.4.
Applied with patch -p1 to a copy of the released testbench.

diff -ruN a/tb/gypsum_qm_tb.sv b/tb/gypsum_qm_tb.sv
--- a/tb/gypsum_qm_tb.sv
+++ b/tb/gypsum_qm_tb.sv
@@ -706,6 +706,9 @@
     reg_read(R_ECC_ADDRESS, value);
     if (!passed(value == model.ecc_address))
       fail($sformatf("%s: ECC_ADDRESS reads 0x%08h, expected 0x%08h", label, value, model.ecc_address));
+    reg_read(R_FREE_LOST, value);
+    if (!passed(value == model.free_lost))
+      fail($sformatf("%s: FREE_LOST reads %0d, expected %0d", label, value, model.free_lost));
   endtask
 
   // ECC_ADDRESS against a value worked out by the test, which the model must agree with
@@ -986,7 +989,7 @@
   // Core reset alone in the middle of traffic
   task automatic test_reset_core();
     logic [31:0] value;
-    int status;
+    int status, queue;
     link_mask = 7;
     partners_token_queues(8);
     partners_traffic(200, 40, 60);
@@ -1009,6 +1012,10 @@
         drain();
         drain_frees();
         links_settle();
+        partners_traffic(0, 0, 0);
+        links_settle();
+        lost_drops("before the second core reset");
+        partners_traffic(200, 40, 60);
         plant_find(local_queue(3, 5, 6), 30, "before the second core reset", value);
         gen_enq = GEN_RANDOM;
         gen_deq = GEN_RANDOM;
@@ -1043,12 +1050,12 @@
         fail($sformatf("ring write during core reset came back with status %0d, expected not done", status));
       wait_cycles(20);
 
-      // ECC_ADDRESS read in the first core cycle out of reset. The node raises its request on
-      // the ring edge after the one that takes the last byte, and the reset is released so
-      // that the request and the release leave their synchronizers in the same cycle. One
-      // cycle later and the read arrives during reset and comes back not done.
+      // ECC_ADDRESS, then FREE_LOST, read in the first core cycle out of reset. The node raises
+      // its request on the ring edge after the one that takes the last byte, and the reset is
+      // released so that the request and the release leave their synchronizers in the same
+      // cycle. One cycle later and the read arrives during reset and comes back not done.
       fork
-        ring_access(1, 0, 0, R_ECC_ADDRESS, '0, value, status);
+        ring_access(1, 0, 0, (round == 0) ? R_ECC_ADDRESS : R_FREE_LOST, '0, value, status);
         begin
           @(posedge ring_in_frame);
           repeat (8) @(posedge ring_clk);
@@ -1069,10 +1076,11 @@
         end
       join
       if (!passed(status == 0))
-        fail($sformatf("ECC_ADDRESS read in the first cycle after core reset came back %s",
-                       (status == 1) ? "not done" : "lost"));
+        fail($sformatf("%s read in the first cycle after core reset came back %s", (round == 0) ? "ECC_ADDRESS" :
+                       "FREE_LOST", (status == 1) ? "not done" : "lost"));
       else if (!passed(value == 0))
-        fail($sformatf("ECC_ADDRESS reads 0x%08h in the first cycle after core reset, expected 0", value));
+        fail($sformatf("%s reads 0x%08h in the first cycle after core reset, expected 0", (round == 0) ?
+                       "ECC_ADDRESS" : "FREE_LOST", value));
 
       // The sweep plus the reset synchronizer, with a few cycles to spare
       while (free_probe && cycle < release_cycle + 256 + 16)
@@ -1091,6 +1099,14 @@
     wait_cycles(100);
     reg_expect(R_CTRL, 32'h1C, "CTRL after core reset");
     reg_expect(R_THRESH + 3, 32'h1000_2000, "THRESH 3 after core reset");
+
+    // Slice 1 has its lost rows back, and a new drop counts from zero
+    links_settle();
+    auto_free = 0;
+    lost_start(12);
+    lost_case(2, 2, 0, "after core reset");
+    lost_expect(2, "after core reset");
+    fill_slice(1, 2048 - model.n_cells[1] - model.n_ph_hi[1] - model.n_sched[1], "after core reset", queue);
     counters_check("after core reset");
     status_check(7);
   endtask
@@ -1143,6 +1159,7 @@
     partners_token_queues(8);
     partners_traffic(250, 40, 60);
     startup(0);
+    lost_drops("before the lane resets");
     build_queue_set(3, 2);
     plant_find(local_queue(1, 5, 6), 11, "before the lane resets", planted);
     gen_enq = GEN_RANDOM;
@@ -1159,6 +1176,7 @@
       fail($sformatf("tx1_fclk gave %0d edges in 80 ns of tx_rst_n", fclk_in_reset));
     wait_links(7, 4000);
     address_expect(planted, "after the transmit reset");
+    lost_expect(9, "after the transmit reset");
     wait_cycles(800);
 
     // Receive resets, one lane at a time
@@ -1168,6 +1186,7 @@
       wait_cycles(600);
     end
     address_expect(planted, "after the receive resets");
+    lost_expect(9, "after the receive resets");
 
     gen_enq = GEN_OFF;
     gen_deq = GEN_OFF;
@@ -1187,6 +1206,7 @@
     partners_token_queues(8);
     partners_traffic(200, 30, 60);
     startup(0);
+    lost_drops("before the ring reset");
     build_queue_set(3, 2);
     plant_find(local_queue(2, 5, 6), 23, "before the ring reset", planted);
     gen_enq = GEN_RANDOM;
@@ -1231,6 +1251,7 @@
     reg_expect(R_THRESH + 2, 32'h0400_0800, "THRESH 2 after ring reset");
     reg_expect(R_THRESH + 5, 32'h0300_0900, "THRESH 5 after ring reset");
     address_expect(planted, "after ring reset");
+    lost_expect(9, "after ring reset");
     reg_read(R_THRESH + 6, value);
     if (!passed(value == 32'h1000_2000 || value == 32'h0055_0066))
       fail($sformatf("THRESH 6 reads 0x%08h after a write cut by ring reset", value));
@@ -1983,6 +2004,7 @@
     // Returns up to a full pool, with the first spill injected
     armed = (slice << 8) | (bit_index << 2) | 3;
     reg_write(R_INJECT, armed);
+    model.inject_spill(slice);
     foreach (taken[i]) begin
       f.ptr = taken[i];
       f.not_before = cycle;
@@ -2090,6 +2112,7 @@
 
     armed = (slice << 8) | (9 << 2) | 3;
     reg_write(R_INJECT, armed);
+    model.inject_spill(slice);
     returned = 0;
     value = armed;
     while (value[0] && returned < count) begin
@@ -2261,6 +2284,10 @@
     reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS");
     reg_write(R_ECC_ADDRESS, 32'hFFFF_FFFF);
     reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS after a write");
+    reg_expect(R_FREE_LOST, 0, "FREE_LOST");
+    reg_write(R_FREE_LOST, 32'hFFFF_FFFF);
+    reg_expect(R_FREE_LOST, 0, "FREE_LOST after a write");
+    reg_expect(16'h000C, 0, "unused 0x000C");
     reg_write(16'h0030, 32'hFFFF_FFFF);
     reg_expect(16'h0030, 0, "unused 0x0030");
     reg_expect(16'h8421, 0, "unused 0x8421");
@@ -2325,6 +2352,9 @@
     model.refuse_bytes = 0;
     model.seq_errors = 0;
     counters_check("cleared");
+
+    // FREE_LOST
+    free_lost_cases();
   endtask
 
   // Pool exhaustion over many non-empty queues, and token-id exhaustion
@@ -3621,6 +3651,507 @@
     status_check(7);
   endtask
 
+  // FREE_LOST against a value worked out by the test, which the model must agree with
+  task automatic lost_expect(int expected, string label);
+    logic [31:0] value;
+    if (!passed(model.free_lost == expected))
+      fail($sformatf("%s: the model holds FREE_LOST %0d, the test expects %0d", label, model.free_lost, expected));
+    reg_read(R_FREE_LOST, value);
+    if (!passed(value == expected))
+      fail($sformatf("%s: FREE_LOST reads %0d, expected %0d", label, value, expected));
+  endtask
+
+  task automatic lost_clear(logic [31:0] data);
+    reg_write(R_FREE_LOST, data);
+    model.free_lost = 0;
+  endtask
+
+  // Local queues of the FREE_LOST cases, handed out in order in each slice
+  int lost_queues[4];
+  int lost_worker[4];
+
+  function automatic int new_lost_queue(int slice);
+    int queue;
+    qm_queue q;
+    do begin
+      queue = local_queue(slice, lost_queues[slice] >> 3, lost_queues[slice] & 7);
+      lost_queues[slice]++;
+      q = model.queues[queue];
+    end while (q.cells.size() > 0 || q.ph_lo || q.ph_hi);
+    return queue;
+  endfunction
+
+  task automatic lost_start(int first);
+    for (int s = 0; s < 4; s++) begin
+      lost_queues[s] = first;
+      lost_worker[s] = new_lost_queue(s);
+    end
+  endtask
+
+  // A free list of good words below a bad one and more good words above it, with nine pointers
+  // in the pool. Appends first take the pool and the list down to nothing, so that the returns
+  // come into an empty pool. The pool spills its oldest pointer, so the return that brings it to
+  // ten spills the one returned nine before it, and that spill takes the injection.
+  task automatic bad_list(int slice, int below, int above, output logic [31:0] find);
+    int queue, returns, appends;
+    int taken[$];
+    qm_queue q;
+    free_req_t f;
+    logic [31:0] value, armed;
+    queue = lost_worker[slice];
+    find = 0;
+    returns = 10 + below + above;
+    drain();
+    appends = model.pool_rows[slice] + model.list_words(slice) + 2;
+    if (model.cell_count(queue) + appends < returns + 1)
+      appends = returns + 1 - model.cell_count(queue);
+    for (int i = 0; i < appends; i++)
+      enqueue(queue);
+    drain();
+    for (int i = 0; i < returns; i++)
+      dequeue(queue);
+    drain();
+    q = model.queues[queue];
+    if (q.gone.size() < returns) begin
+      fail($sformatf("queue 0x%03h answered only %0d cells for a free list", queue, q.gone.size()));
+      return;
+    end
+    for (int i = 0; i < returns; i++)
+      taken.push_back(q.gone[q.gone.size() - returns + i].ptr);
+
+    for (int i = 0; i < 9 + below; i++) begin
+      f.ptr = taken[i];
+      f.not_before = cycle;
+      free_script.push_back(f);
+    end
+    drain_frees();
+    wait_cycles(20);
+    armed = (slice << 8) | (17 << 2) | 3;
+    reg_write(R_INJECT, armed);
+    model.inject_spill(slice);
+    f.ptr = taken[9 + below];
+    f.not_before = cycle;
+    free_script.push_back(f);
+    drain_frees();
+    wait_cycles(20);
+    reg_read(R_INJECT, value);
+    if (!passed(value == (armed & ~1)))
+      fail($sformatf("INJECT reads 0x%08h after a return that fills the pool of slice %0d, so nothing was spilled", value,
+                     slice));
+    find = 32'h8000_2000 | taken[below];
+    for (int i = 10 + below; i < returns; i++) begin
+      f.ptr = taken[i];
+      f.not_before = cycle;
+      free_script.push_back(f);
+    end
+    drain_frees();
+    wait_cycles(20);
+    if (!passed(model.pool_rows[slice] == 9 && model.list_words(slice) == below + 1 + above))
+      fail($sformatf("the model holds %0d pointers in the pool of slice %0d and %0d words in its list, expected 9 and %0d",
+                     model.pool_rows[slice], slice, model.list_words(slice), below + 1 + above));
+  endtask
+
+  // Appends that leave eight pointers in the pool and the bad word at the top of the list, or one
+  // good word above it. The trigger is an append that takes one pointer and refills the bad word,
+  // or an append to an empty queue, which takes two and refills the good word first.
+  task automatic lost_setup(int slice, int below, bit chain, output int trigger, output logic [31:0] find);
+    bad_list(slice, below, chain, find);
+    enqueue(lost_worker[slice]);
+    drain();
+    wait_cycles(10);
+    trigger = chain ? new_lost_queue(slice) : lost_worker[slice];
+  endtask
+
+  task automatic drop_check(int slice, int below, string label);
+    if (!passed(model.last_drop[slice] == below))
+      fail($sformatf("%s: the model dropped %0d words in slice %0d, the test expects %0d", label, model.last_drop[slice],
+                     slice, below));
+    model.last_drop[slice] = -1;
+  endtask
+
+  // A bad word with good words behind it, found by an append that is not timed
+  task automatic lost_case(int slice, int below, bit middle, string label);
+    int queue, prior;
+    logic [31:0] find;
+    prior = model.free_lost;
+    address_clear(0);
+    bad_list(slice, below, middle ? 3 : 0, find);
+    for (int i = 0; i < (middle ? 5 : 2); i++)
+      enqueue(lost_worker[slice]);
+    drain();
+    wait_cycles(20);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(slice, below, label);
+    address_expect(find, label);
+    lost_expect(prior + below, label);
+  endtask
+
+  // Drops of six and three words, with ECC_ADDRESS cleared after them
+  task automatic lost_drops(string label);
+    auto_free = 0;
+    lost_start(4);
+    lost_case(1, 6, 0, label);
+    lost_case(2, 3, 1, label);
+    lost_expect(9, label);
+    address_clear(0);
+    auto_free = 1;
+  endtask
+
+  // Whether a timed read of a register sees the drop of an append taken at the offset
+  task automatic lost_timed_read(int slice, bit chain, logic [15:0] address, int offset, output bit seen);
+    int queue, prior_lost, prior_count;
+    logic [31:0] find, value, unseen, seen_value;
+    address_clear(0);
+    lost_setup(slice, 3, chain, queue, find);
+    prior_lost = model.free_lost;
+    prior_count = model.ecc_uncorrected;
+    timed_access(1, address, 1, queue, offset, value);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(slice, 3, "timed read");
+    case (address)
+      R_FREE_LOST: begin
+        unseen = prior_lost;
+        seen_value = prior_lost + 3;
+      end
+      R_ECC_ADDRESS: begin
+        unseen = 0;
+        seen_value = find;
+      end
+      default: begin
+        unseen = prior_count;
+        seen_value = prior_count + 1;
+      end
+    endcase
+    seen = value == seen_value;
+    if (!passed(value == unseen || value == seen_value))
+      fail($sformatf("register 0x%04h reads 0x%08h in a timed read at offset %0d, expected 0x%08h or 0x%08h", address, value,
+                     offset, unseen, seen_value));
+  endtask
+
+  // The first offset of the append whose drop or find a timed read no longer sees
+  task automatic lost_offset(int slice, bit chain, logic [15:0] address, string name, output int offset);
+    int seen_at, unseen_at, middle;
+    bit seen;
+    seen_at = -12;
+    unseen_at = 6;
+    offset = 0;
+    lost_timed_read(slice, chain, address, seen_at, seen);
+    if (!passed(seen)) begin
+      fail($sformatf("%s: a read does not see a drop whose append was taken %0d cycles ahead", name, -seen_at));
+      return;
+    end
+    lost_timed_read(slice, chain, address, unseen_at, seen);
+    if (!passed(!seen)) begin
+      fail($sformatf("%s: a read sees a drop whose append was taken %0d cycles after it", name, unseen_at));
+      return;
+    end
+    while (unseen_at - seen_at > 1) begin
+      middle = (seen_at + unseen_at) / 2;
+      lost_timed_read(slice, chain, address, middle, seen);
+      if (seen)
+        seen_at = middle;
+      else
+        unseen_at = middle;
+    end
+    offset = unseen_at;
+    $display("bench: %s falls in the cycle of the ring access when its append is taken at offset %0d", name, offset);
+  endtask
+
+  // A clear of FREE_LOST with a drop of four words at the offset
+  task automatic lost_timed_clear(int offset, bit kept, string label);
+    int queue;
+    logic [31:0] find, value;
+    lost_setup(3, 4, 0, queue, find);
+    timed_access(0, R_FREE_LOST, 1, queue, offset, value);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(3, 4, label);
+    model.free_lost = kept ? 4 : 0;
+    lost_expect(kept ? 4 : 0, label);
+  endtask
+
+  // Drops in slices 0 and 3 with their appends taken at their own offsets plus the shift, read
+  // in the cycle where both land with no shift
+  task automatic two_slice_drops(int offset_0, int offset_3, int shift, string label);
+    int queue_0, queue_3, prior, edge_cycle, status;
+    logic [31:0] find_0, find_3, value;
+    address_clear(0);
+    lost_setup(0, 5, 1, queue_0, find_0);
+    lost_setup(3, 2, 0, queue_3, find_3);
+    prior = model.free_lost;
+    fork
+      ring_access(1, model.die_id, 0, R_FREE_LOST, '0, value, status);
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
+        if (offset_0 <= offset_3) begin
+          enqueue(queue_0, -1, 0, -1, edge_cycle + offset_0 + shift - 1);
+          enqueue(queue_3, -1, 0, -1, edge_cycle + offset_3 + shift - 1);
+        end else begin
+          enqueue(queue_3, -1, 0, -1, edge_cycle + offset_3 + shift - 1);
+          enqueue(queue_0, -1, 0, -1, edge_cycle + offset_0 + shift - 1);
+        end
+      end
+    join
+    drain();
+    wait_cycles(10);
+    if (!passed(status == 0))
+      fail($sformatf("%s: timed read came back with status %0d", label, status));
+    begin
+      qm_queue q0, q3;
+      q0 = model.queues[queue_0];
+      q3 = model.queues[queue_3];
+      if (!passed(q0.cells.size() > 0 && q3.cells.size() > 0 &&
+                  q0.cells[q0.cells.size() - 1].t_take == edge_cycle + offset_0 + shift &&
+                  q3.cells[q3.cells.size() - 1].t_take == edge_cycle + offset_3 + shift))
+        fail($sformatf("%s: the appends were not taken at cycles %0d and %0d", label, edge_cycle + offset_0 + shift,
+                       edge_cycle + offset_3 + shift));
+    end
+    model.uncorrectable(find_0[12:0], 1);
+    model.uncorrectable(find_3[12:0], 1);
+    drop_check(0, 5, label);
+    drop_check(3, 2, label);
+    if (shift < 0) begin
+      if (!passed(value == prior + 7))
+        fail($sformatf("%s: FREE_LOST reads %0d one cycle after both drops, expected %0d", label, value, prior + 7));
+    end else begin
+      if (!passed(value == prior))
+        fail($sformatf("%s: FREE_LOST reads %0d in the cycle that both drops reach it, expected %0d", label, value, prior));
+    end
+    address_expect(find_0, label);
+    lost_expect(prior + 7, label);
+  endtask
+
+  // Every pointer that a slice still has, taken by appends to a new queue until they are refused
+  // The appends come one in four cycles, so that the refills keep the pool from running dry
+  // while the free list still holds words.
+  task automatic fill_slice(int slice, int expected, string label, output int queue);
+    int before_admits, before_refusals, admitted, refused, start;
+    queue = new_lost_queue(slice);
+    drain();
+    before_admits = model.admits;
+    before_refusals = model.refusals;
+    start = cycle;
+    for (int i = 0; i < expected + 3; i++)
+      enqueue(queue, -1, 0, -1, start + 4 * i);
+    drain(5 * expected + 400);
+    admitted = model.admits - before_admits;
+    refused = model.refusals - before_refusals;
+    if (!passed(admitted == expected - 1 && refused == 4))
+      fail($sformatf("%s: slice %0d admitted %0d cells and refused %0d, expected %0d and 4", label, slice, admitted,
+                     refused, expected - 1));
+  endtask
+
+  // Every cell of a queue to the scheduler and back
+  task automatic empty_queue(int queue);
+    int rows[$];
+    free_req_t f;
+    qm_queue q;
+    drain();
+    q = model.queues[queue];
+    foreach (q.cells[i])
+      rows.push_back(q.cells[i].ptr);
+    foreach (rows[i])
+      dequeue(queue);
+    drain(4 * rows.size() + 400);
+    foreach (rows[i]) begin
+      f.ptr = rows[i];
+      f.not_before = cycle;
+      free_script.push_back(f);
+    end
+    drain_frees(4 * rows.size() + 400);
+    wait_cycles(20);
+  endtask
+
+  // The largest drop: slice 1 filled, every cell returned and the last spill injected. The pool
+  // keeps nine pointers and the append that finds the word holds two, so all but ten of the
+  // slice's free rows are behind it. With nothing held elsewhere that is 2,038, the most that one
+  // slice can lose.
+  task automatic full_list_drop();
+    int queue, trigger, last, prior, free_rows;
+    int rows[$];
+    free_req_t f;
+    qm_queue q;
+    logic [31:0] armed, value, find;
+    free_rows = 2048 - model.lost_rows[1] - model.n_cells[1] - model.n_ph_hi[1] - model.n_sched[1];
+    $display("bench: slice 1 has %0d free rows for the largest drop", free_rows);
+    fill_slice(1, free_rows, "fill of slice 1", queue);
+    q = model.queues[queue];
+    foreach (q.cells[i])
+      rows.push_back(q.cells[i].ptr);
+    foreach (rows[i])
+      dequeue(queue);
+    drain(4 * rows.size() + 400);
+    last = rows.size() - 1;
+    for (int i = 0; i < last; i++) begin
+      f.ptr = rows[i];
+      f.not_before = cycle;
+      free_script.push_back(f);
+    end
+    drain_frees(8000);
+    wait_cycles(20);
+    armed = (1 << 8) | (26 << 2) | 3;
+    reg_write(R_INJECT, armed);
+    model.inject_spill(1);
+    f.ptr = rows[last];
+    f.not_before = cycle;
+    free_script.push_back(f);
+    drain_frees();
+    wait_cycles(20);
+    reg_read(R_INJECT, value);
+    if (!passed(value == (armed & ~1)))
+      fail($sformatf("INJECT reads 0x%08h after the last return of slice 1, so nothing was spilled", value));
+    find = 32'h8000_2000 | rows[last - 9];
+    prior = model.free_lost;
+    address_clear(0);
+    trigger = new_lost_queue(1);
+    enqueue(trigger);
+    drain();
+    wait_cycles(20);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(1, free_rows - 10, "full free list");
+    address_expect(find, "full free list");
+    lost_expect(prior + free_rows - 10, "full free list");
+
+    // The pool keeps seven pointers and the bad row, and nothing else comes back
+    for (int i = 0; i < 11; i++)
+      enqueue(trigger);
+    drain();
+    if (!passed(model.cell_count(trigger) == 9))
+      fail($sformatf("slice 1 took %0d cells after its largest drop, expected 9", model.cell_count(trigger)));
+  endtask
+
+  // A drop followed at once by returns that spill one word into the emptied list. The returns come
+  // the delay after the append's answer, since the model takes the append first, and the word is
+  // then refilled by two appends.
+  task automatic spill_after_drop(int delay);
+    int queue, held, prior, prior_count;
+    logic [31:0] find;
+    free_req_t f;
+    qm_queue q;
+    held = new_lost_queue(2);
+    for (int i = 0; i < 3; i++)
+      enqueue(held);
+    drain();
+    for (int i = 0; i < 2; i++)
+      dequeue(held);
+    drain();
+    lost_setup(2, 2, 0, queue, find);
+    prior = model.free_lost;
+    prior_count = model.ecc_uncorrected;
+    enqueue(queue);
+    drain();
+    q = model.queues[held];
+    for (int i = 0; i < 2; i++) begin
+      f.ptr = q.gone[q.gone.size() - 2 + i].ptr;
+      f.not_before = cycle + delay;
+      free_script.push_back(f);
+    end
+    drain_frees();
+    wait_cycles(20);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(2, 2, $sformatf("spill %0d cycles after a drop", delay));
+    if (!passed(model.list_words(2) == 1))
+      fail($sformatf("the model holds %0d words in the list of slice 2 after the spill, expected 1", model.list_words(2)));
+    for (int i = 0; i < 2; i++)
+      enqueue(lost_worker[2]);
+    drain();
+    wait_cycles(20);
+    if (!passed(model.list_words(2) == 0))
+      fail($sformatf("the model holds %0d words in the list of slice 2 after the refill", model.list_words(2)));
+    lost_expect(prior + 2, $sformatf("spill %0d cycles after a drop, refilled", delay));
+    reg_expect(R_ECC_UNCORR, prior_count + 1, "ECC_UNCORRECTED after the spill word is refilled");
+  endtask
+
+  task automatic free_lost_cases();
+    int chain_offset, plain_offset, address_offset, count_offset, queue, expected, lost_before;
+    logic [31:0] value, find;
+    auto_free = 0;
+    lost_start(0);
+    lost_clear(32'h0000_0001);
+    lost_expect(0, "FREE_LOST cleared");
+    lost_before = model.lost_rows[2];
+
+    // One-word list with a bad word: nothing lost, and the row goes out again
+    address_clear(0);
+    lost_setup(2, 0, 0, queue, find);
+    enqueue(queue);
+    drain();
+    wait_cycles(20);
+    model.uncorrectable(find[12:0], 1);
+    drop_check(2, 0, "one-word list");
+    address_expect(find, "one-word list");
+    lost_expect(0, "one-word list");
+    for (int i = 0; i < 12; i++)
+      enqueue(queue);
+    drain();
+    begin
+      bit reused;
+      qm_queue q;
+      reused = 0;
+      q = model.queues[queue];
+      foreach (q.cells[i])
+        if (q.cells[i].ptr == find[12:0])
+          reused = 1;
+      if (!passed(reused))
+        fail($sformatf("row 0x%04h of the one-word list was not handed out again", find[12:0]));
+    end
+    empty_queue(queue);
+
+    // Longer lists found at the head and in the middle
+    lost_case(2, 5, 0, "list of six found at its head");
+    lost_case(2, 4, 1, "list of eight found in its middle");
+    lost_clear(32'h0000_1FFF);
+    lost_expect(0, "after a clear");
+
+    // Latency against the refill's find, which ECC_ADDRESS shows two cycles after the refill read.
+    // FREE_LOST shows a drop 4 cycles after the refill read, one cycle after ECC_UNCORRECTED.
+    lost_offset(3, 0, R_FREE_LOST, "a drop", plain_offset);
+    lost_offset(3, 0, R_ECC_ADDRESS, "a refill's find", address_offset);
+    lost_offset(3, 0, R_ECC_UNCORR, "a refill's count", count_offset);
+    $display("bench: FREE_LOST takes a drop %0d core cycles after its refill read", 2 + address_offset - plain_offset);
+    lost_offset(0, 1, R_FREE_LOST, "a drop behind a refilled word", chain_offset);
+
+    // A write's clear reaches the count one cycle after its access: a drop in that cycle, one after and one before
+    lost_timed_clear(plain_offset + 1, 1, "drop in the cycle of a clear");
+    lost_timed_clear(plain_offset + 2, 1, "drop one cycle after a clear");
+    lost_timed_clear(plain_offset, 0, "drop one cycle before a clear");
+
+    // FREE_LOST read right after the first read of ECC_UNCORRECTED that shows the find
+    begin
+      int prior;
+      bit seen;
+      prior = model.free_lost;
+      lost_timed_read(3, 0, R_ECC_UNCORR, count_offset - 1, seen);
+      if (!passed(seen))
+        fail("ECC_UNCORRECTED did not show the find one offset ahead of its own");
+      lost_expect(prior + 3, "FREE_LOST after ECC_UNCORRECTED shows the find");
+    end
+
+    // Drops in two slices in one cycle
+    two_slice_drops(chain_offset, plain_offset, 0, "two drops in the cycle of the read");
+    two_slice_drops(chain_offset, plain_offset, -1, "two drops one cycle before the read");
+
+    // Spills just after a drop, then every pointer of slice 2 against the words lost
+    for (int delay = 0; delay < 6; delay++)
+      spill_after_drop(delay);
+    empty_queue(lost_worker[2]);
+    expected = 2048 - model.lost_rows[2] - model.n_cells[2] - model.n_ph_hi[2] - model.n_sched[2];
+    if (!passed(model.lost_rows[2] - lost_before == 5 + 4 + 6 * 2))
+      fail($sformatf("the model lost %0d words in slice 2, the test dropped %0d", model.lost_rows[2] - lost_before, 21));
+    fill_slice(2, expected, "after the drops", queue);
+
+    // The largest drop
+    full_list_drop();
+    counters_check("FREE_LOST cases");
+  endtask
+
   // Run limit, in simulated time
   real watchdog_us = 60.0;
 
@@ -3653,6 +4184,8 @@
       last_free_take[s] = -100;
     end
     $display("bench: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
+    if (test_name == "secded")
+      watchdog_us = 300.0;
     case (test_name)
       "workload",
       "reset_core",
diff -ruN a/tb/qm_ref_model.sv b/tb/qm_ref_model.sv
--- a/tb/qm_ref_model.sv
+++ b/tb/qm_ref_model.sv
@@ -63,6 +63,7 @@
   localparam logic [15:0] R_REFUSE_BYTES  = 16'h0006;
   localparam logic [15:0] R_ECC_ADDRESS   = 16'h0007;
   localparam logic [15:0] R_LINK_ERRORS   = 16'h0008;
+  localparam logic [15:0] R_FREE_LOST     = 16'h000B;
   localparam logic [15:0] R_THRESH        = 16'h0010;
   localparam logic [15:0] R_INJECT        = 16'h0020;
   localparam logic [15:0] R_LEDGER_QUERY  = 16'h0021;
@@ -246,6 +247,11 @@
     int items[$];
   endclass
 
+  // Words of a slice's free list, bottom first, marked where a spill was injected
+  class qm_free_list;
+    bit bad[$];
+  endclass
+
   // Per-link lists. Queue methods are called only through a handle in a plain
   // variable, because the simulator of sign-off loses pushes and pops made on an
   // indexed array element.
@@ -306,6 +312,14 @@
     free_event_t free_events[$];
     qm_cell unlinks[$];
 
+    // Pool and free list of each slice in their settled state, from release 1.4
+    int pool_rows[4];
+    qm_free_list free_list[4];
+    int spill_inject[4];
+    int lost_rows[4];
+    int last_drop[4];
+    int bad_refills = 0;
+
     enq_req_t enq_pending[$];
     deq_req_t deq_pending[$];
 
@@ -330,6 +344,7 @@
     int ecc_corrected = 0;
     int ecc_uncorrected = 0;
     logic [31:0] ecc_address = '0;
+    int free_lost = 0;
     int seq_errors = 0;
     int last_seq = 0;
     bit seq_started = 0;
@@ -387,6 +402,11 @@
         n_ph_lo[s] = 0;
         n_ph_hi[s] = 0;
         returned[s] = 0;
+        pool_rows[s] = 0;
+        free_list[s] = new();
+        spill_inject[s] = 0;
+        lost_rows[s] = 0;
+        last_drop[s] = -1;
       end
       free_events.delete();
       unlinks.delete();
@@ -417,6 +437,7 @@
       ecc_corrected = 0;
       ecc_uncorrected = 0;
       ecc_address = '0;
+      free_lost = 0;
       seq_errors = 0;
       seq_started = 0;
       last_seq = 0;
@@ -825,6 +846,47 @@
       e.slice = slice;
       free_events.push_back(e);
       returned[slice]++;
+      pool_change(slice, 1);
+    endfunction
+
+    // The pool spills its oldest pointer from 10 on and refills below 8 while the list holds words.
+    // Both are taken as done at once, which is exact whenever the slice is quiet. A refill that
+    // reads an injected word drops every word behind it and returns the bad row to the pool.
+    function void pool_change(int slice, int count);
+      qm_free_list list;
+      list = free_list[slice];
+      pool_rows[slice] += count;
+      if (pool_rows[slice] < 0)
+        pool_rows[slice] = 0;
+      while (pool_rows[slice] >= 10) begin
+        pool_rows[slice]--;
+        list.bad.push_back(spill_inject[slice] > 0);
+        if (spill_inject[slice] > 0)
+          spill_inject[slice]--;
+      end
+      while (pool_rows[slice] < 8 && list.bad.size() > 0) begin
+        bit bad;
+        bad = list.bad.pop_back();
+        pool_rows[slice]++;
+        if (bad) begin
+          last_drop[slice] = list.bad.size();
+          lost_rows[slice] += list.bad.size();
+          free_lost += list.bad.size();
+          bad_refills++;
+          list.bad.delete();
+        end
+      end
+    endfunction
+
+    // INJECT armed for the next spill of a slice
+    function void inject_spill(int slice);
+      spill_inject[slice]++;
+    endfunction
+
+    function int list_words(int slice);
+      qm_free_list list;
+      list = free_list[slice];
+      return list.bad.size();
     endfunction
 
     // Cells leave a list
@@ -922,8 +984,8 @@
         if (unlinks[i].t_gone_late + 8 >= r.t_take)
           used_hi++;
       end
-      free_hi = 2048 - used_lo;
-      free_lo = 2048 - used_hi;
+      free_hi = 2048 - used_lo - lost_rows[s];
+      free_lo = 2048 - used_hi - lost_rows[s];
       foreach (free_events[i]) begin
         if (free_events[i].slice != s)
           continue;
@@ -1068,6 +1130,9 @@
         end
       end
 
+      // An append to an empty queue takes its placeholder too
+      pool_change(s, (q.cells.size() == 0) ? -2 : -1);
+
       c = new();
       c.ptr = ptr;
       c.queue = r.queue;
