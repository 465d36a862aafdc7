// Self-checking top-level testbench of gypsum_qm
`timescale 1ns / 1ps
module gypsum_qm_tb;

  import qm_tb_pkg::*;

  // Clocks and resets
  real  core_period = 1.25;
  logic core_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic core_rst_n = 1;
  logic tx_rst_n = 1;
  logic rx_rst0_n = 1;
  logic rx_rst1_n = 1;
  logic rx_rst2_n = 1;
  logic ring_rst_n = 1;

  // Ports
  logic        enq_valid = 0;
  logic [47:0] enq_desc = '0;
  logic        enq_ready;
  logic        enq_resp_valid;
  logic        enq_resp_admit;
  logic [12:0] enq_resp_ptr;
  logic        deq_valid = 0;
  logic [9:0]  deq_queue = '0;
  logic        deq_ready;
  logic        deq_resp_valid;
  logic [28:0] deq_resp_data;
  logic        deq_free_valid = 0;
  logic [12:0] deq_free_ptr = '0;
  logic        deq_free_ready;
  logic        rx0_valid;
  logic [31:0] rx0_data;
  logic        rx1_valid;
  logic [31:0] rx1_data;
  logic        rx2_valid;
  logic [31:0] rx2_data;
  logic        tx0_fclk;
  logic        tx0_valid;
  logic [31:0] tx0_data;
  logic        tx1_fclk;
  logic        tx1_valid;
  logic [31:0] tx1_data;
  logic        tx2_fclk;
  logic        tx2_valid;
  logic [31:0] tx2_data;
  logic        ring_in_frame;
  logic [7:0]  ring_in_data;
  logic        ring_out_frame;
  logic [7:0]  ring_out_data;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  gypsum_qm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .enq_ready      (enq_ready),
    .enq_resp_valid (enq_resp_valid),
    .enq_resp_admit (enq_resp_admit),
    .enq_resp_ptr   (enq_resp_ptr),
    .deq_valid      (deq_valid),
    .deq_queue      (deq_queue),
    .deq_ready      (deq_ready),
    .deq_resp_valid (deq_resp_valid),
    .deq_resp_data  (deq_resp_data),
    .deq_free_valid (deq_free_valid),
    .deq_free_ptr   (deq_free_ptr),
    .deq_free_ready (deq_free_ready),
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rx_clk2        (rx_clk2),
    .rx_rst0_n      (rx_rst0_n),
    .rx_rst1_n      (rx_rst1_n),
    .rx_rst2_n      (rx_rst2_n),
    .rx0_valid      (rx0_valid),
    .rx0_data       (rx0_data),
    .rx1_valid      (rx1_valid),
    .rx1_data       (rx1_data),
    .rx2_valid      (rx2_valid),
    .rx2_data       (rx2_data),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx0_fclk       (tx0_fclk),
    .tx0_valid      (tx0_valid),
    .tx0_data       (tx0_data),
    .tx1_fclk       (tx1_fclk),
    .tx1_valid      (tx1_valid),
    .tx1_data       (tx1_data),
    .tx2_fclk       (tx2_fclk),
    .tx2_valid      (tx2_valid),
    .tx2_data       (tx2_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Partner dies, each with its own lane clock phase
  qm_partner_die #(.LINK(0), .PHASE_NS(0.13)) u_partner0 (
    .rx_clk   (rx_clk0),
    .rx_valid (rx0_valid),
    .rx_data  (rx0_data),
    .tx_fclk  (tx0_fclk),
    .tx_valid (tx0_valid),
    .tx_data  (tx0_data)
  );

  qm_partner_die #(.LINK(1), .PHASE_NS(0.47)) u_partner1 (
    .rx_clk   (rx_clk1),
    .rx_valid (rx1_valid),
    .rx_data  (rx1_data),
    .tx_fclk  (tx1_fclk),
    .tx_valid (tx1_valid),
    .tx_data  (tx1_data)
  );

  qm_partner_die #(.LINK(2), .PHASE_NS(0.81)) u_partner2 (
    .rx_clk   (rx_clk2),
    .rx_valid (rx2_valid),
    .rx_data  (rx2_data),
    .tx_fclk  (tx2_fclk),
    .tx_valid (tx2_valid),
    .tx_data  (tx2_data)
  );

  qm_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data)
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  qm_rand rnd;
  int unsigned cycle = 0;
  bit core_live = 0;
  int reset_edges = 0;
  int release_cycle = 0;
  int answer_quiet_until = 0;

  localparam int GEN_OFF    = 0;
  localparam int GEN_ROTATE = 1;
  localparam int GEN_RANDOM = 2;

  int gen_enq = GEN_OFF;
  int gen_deq = GEN_OFF;
  int enq_permille = 0;
  int deq_permille = 0;
  int remote_permille = 500;
  int de_permille = 0;
  int link_mask = 7;
  int enq_rotation = 0;
  int deq_rotation = 2;
  qm_int_list queue_set[4];
  bit auto_free = 1;
  int free_delay_min = 3;
  int free_delay_span = 10;

  enq_req_t enq_script[$];
  enq_req_t enq_current;
  bit enq_have = 0;
  int enq_seq = 0;
  deq_req_t deq_script[$];
  deq_req_t deq_current;
  bit deq_have = 0;
  free_req_t free_script[$];
  free_req_t free_current;
  bit free_have = 0;
  bit free_probe = 0;

  int enq_taken_count = 0;
  int deq_taken_count = 0;
  int last_enq_take = 0;
  int last_deq_take = 0;
  int free_taken_count = 0;
  int last_deq_answer[4];
  int last_free_take[4];
  logic [28:0] last_answer_data[int];
  bit window_on = 0;
  int window_enq = 0;
  int window_deq = 0;
  int window_start = 0;
  int figure_enq = -1;
  int figure_deq = -1;
  int figure_lane = -1;
  int tx_reset_edges = 0;
  int tx_valid_in_reset = 0;

  // Resets fall before the first clock edge. A two-state simulator sees no edge in a
  // reset that starts low, and the synchronizers would then run a cycle unreset.
  initial begin
    #0.05;
    core_rst_n = 0;
    tx_rst_n = 0;
    rx_rst0_n = 0;
    rx_rst1_n = 0;
    rx_rst2_n = 0;
    ring_rst_n = 0;
  end

  // Clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    #0.2;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.35;
    forever #0.5 tx_clk = ~tx_clk;
  end

  initial begin
    #2.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    cycle++;
    now = cycle;
    if (!core_rst_n)
      reset_edges++;
  end

  // Time of the last core edge and the period seen, to place a request on a core cycle ahead
  real core_rise = 0.0;
  real core_period_seen = 0.0;

  always @(posedge core_clk) begin
    if (core_rise > 0.0)
      core_period_seen = $realtime - core_rise;
    core_rise = $realtime;
  end

  // Descriptor layout
  function automatic logic [47:0] descriptor(enq_req_t r);
    logic [47:0] d;
    d[9:0] = r.queue[9:0];
    d[23:10] = r.meta[13:0];
    d[24] = r.de;
    d[31:25] = r.seq[6:0];
    d[47:32] = r.bytes[15:0];
    return d;
  endfunction

  function automatic bit slice_busy(int slice, int t_take);
    if (last_deq_answer[slice] + 3 >= t_take)
      return 1;
    foreach (model.deq_pending[i])
      if (queue_slice(model.deq_pending[i].queue) == slice)
        return 1;
    return 0;
  endfunction

  function automatic bit enq_slice_busy(int slice);
    foreach (model.enq_pending[i])
      if (queue_slice(model.enq_pending[i].queue) == slice)
        return 1;
    return enq_have && queue_slice(enq_current.queue) == slice;
  endfunction

  // Traffic generators
  function automatic void set_clear(int slice);
    qm_int_list list;
    list = queue_set[slice];
    list.items.delete();
  endfunction

  function automatic void set_add(int slice, int queue);
    qm_int_list list;
    list = queue_set[slice];
    list.items.push_back(queue);
  endfunction

  function automatic int random_queue(int slice);
    if (queue_set[slice].items.size() == 0)
      return queue_number(model.die_id, slice, 0);
    return queue_set[slice].items[rnd.below(queue_set[slice].items.size())];
  endfunction

  function automatic bit next_enqueue(output enq_req_t r);
    int slice;
    r.queue = 0;
    r.meta = rnd.below(16384);
    r.de = rnd.chance(de_permille);
    r.bytes = 64 + rnd.below(1500);
    r.seq_skip = 0;
    r.not_before = 0;
    r.t_take = 0;
    r.uncontended = 0;
    r.seq = 0;
    if (enq_script.size() > 0) begin
      if (enq_script[0].not_before > cycle)
        return 0;
      r = enq_script.pop_front();
      return 1;
    end
    case (gen_enq)
      GEN_ROTATE: begin
        slice = enq_rotation;
        enq_rotation = (enq_rotation + 1) & 3;
      end
      GEN_RANDOM: begin
        if (!rnd.chance(enq_permille))
          return 0;
        slice = rnd.below(4);
      end
      default: return 0;
    endcase
    r.queue = random_queue(slice);
    return 1;
  endfunction

  function automatic bit next_dequeue(output deq_req_t r);
    int slice, start, size;
    r.queue = 0;
    r.t_take = 0;
    r.not_before = 0;
    r.uncontended = 0;
    if (deq_script.size() > 0) begin
      if (deq_script[0].not_before > cycle)
        return 0;
      r = deq_script.pop_front();
      return 1;
    end
    case (gen_deq)
      GEN_ROTATE: begin
        slice = deq_rotation;
        deq_rotation = (deq_rotation + 1) & 3;
      end
      GEN_RANDOM: begin
        if (!rnd.chance(deq_permille))
          return 0;
        slice = rnd.below(4);
      end
      default: return 0;
    endcase
    size = queue_set[slice].items.size();
    r.queue = random_queue(slice);
    start = rnd.below(size > 0 ? size : 1);
    for (int i = 0; i < size; i++) begin
      int queue;
      queue = queue_set[slice].items[(start + i) % size];
      if (model.ready_cells(queue) > model.queues[queue].inflight_deq) begin
        r.queue = queue;
        break;
      end
    end
    return 1;
  endfunction

  // Request ports, driven half a cycle ahead of the edge that takes them
  task automatic drive_ports();
    enq_req_t er;
    deq_req_t dr;

    if (!enq_have && next_enqueue(er)) begin
      if (er.seq_skip != 0)
        enq_seq = (enq_seq + er.seq_skip) & 127;
      er.seq = enq_seq;
      enq_seq = (enq_seq + 1) & 127;
      enq_current = er;
      enq_have = 1;
    end
    if (enq_have) begin
      enq_valid <= 1;
      enq_desc <= descriptor(enq_current);
      if (enq_ready === 1'b1 && core_live) begin
        er = enq_current;
        er.t_take = cycle + 1;
        er.uncontended = model.enq_pending.size() == 0 && !slice_busy(queue_slice(er.queue), er.t_take) &&
                         !model.unlink_near(queue_slice(er.queue), er.t_take);
        model.enq_taken(er);
        last_enq_take = er.t_take;
        enq_have = 0;
        enq_taken_count++;
        if (window_on && er.t_take > window_start && er.t_take <= window_start + 1000)
          window_enq++;
      end
    end else begin
      enq_valid <= 0;
    end

    if (!deq_have && next_dequeue(dr)) begin
      deq_current = dr;
      deq_have = 1;
    end
    if (deq_have) begin
      deq_valid <= 1;
      deq_queue <= deq_current.queue[9:0];
      if (deq_ready === 1'b1 && core_live) begin
        dr = deq_current;
        dr.t_take = cycle + 1;
        dr.uncontended = model.deq_pending.size() == 0 && !enq_slice_busy(queue_slice(dr.queue)) &&
                         last_deq_answer[queue_slice(dr.queue)] + 3 < dr.t_take &&
                         last_free_take[queue_slice(dr.queue)] + 4 < dr.t_take &&
                         !model.unlink_near(queue_slice(dr.queue), dr.t_take);
        model.deq_taken(dr);
        last_deq_take = dr.t_take;
        deq_have = 0;
        deq_taken_count++;
        if (window_on && dr.t_take > window_start && dr.t_take <= window_start + 1000)
          window_deq++;
      end
    end else begin
      deq_valid <= 0;
    end

    if (free_probe) begin
      deq_free_valid <= 1;
      deq_free_ptr <= 13'h1abc;
      if (deq_free_ready === 1'b1) begin
        deq_free_valid <= 0;
        free_probe = 0;
      end
    end else begin
      if (!free_have && free_script.size() > 0 && free_script[0].not_before <= cycle) begin
        free_current = free_script.pop_front();
        free_have = 1;
      end
      if (free_have) begin
        deq_free_valid <= 1;
        deq_free_ptr <= free_current.ptr[12:0];
        if (deq_free_ready === 1'b1 && core_live) begin
          model.free_taken(free_current.ptr, cycle + 1);
          last_free_take[free_current.ptr & 3] = cycle + 1;
          free_have = 0;
          free_taken_count++;
        end
      end else begin
        deq_free_valid <= 0;
      end
    end
  endtask

  function automatic void schedule_free(int ptr);
    free_req_t f;
    int index;
    f.ptr = ptr;
    f.not_before = cycle + free_delay_min + rnd.below(free_delay_span);
    index = free_script.size();
    while (index > 0 && free_script[index - 1].not_before > f.not_before)
      index--;
    free_script.insert(index, f);
  endfunction

  // Outputs of the core domain, judged only after reset has acted
  task automatic sample_outputs();
    if (!core_rst_n) begin
      if (reset_edges >= 3) begin
        if (!passed(enq_ready === 1'b0 && deq_ready === 1'b0 && deq_free_ready === 1'b0))
          fail($sformatf("a ready is high (enq %b deq %b free %b) while core_rst_n is asserted", enq_ready, deq_ready,
                        deq_free_ready));
        if (!passed(enq_resp_valid === 1'b0 && deq_resp_valid === 1'b0))
          fail("an answer comes out while core_rst_n is asserted");
      end
      return;
    end
    if (!core_live)
      return;
    if (cycle < release_cycle + 256)
      if (!passed(enq_ready !== 1'b1 && deq_ready !== 1'b1 && deq_free_ready !== 1'b1))
        fail($sformatf("a ready is high %0d cycles after core reset, before the 256-cycle sweep has ended",
                      cycle - release_cycle));
    if (!passed(!$isunknown({enq_ready, deq_ready, deq_free_ready, enq_resp_valid, deq_resp_valid})))
      fail("a ready or answer valid is unknown after reset");
    if (cycle < answer_quiet_until)
      return;
    if (enq_resp_valid === 1'b1) begin
      if (!passed(!$isunknown({enq_resp_admit, enq_resp_ptr})))
        fail("enqueue answer has unknown bits");
      model.enq_answer(enq_resp_admit, int'(enq_resp_ptr), cycle);
    end
    if (deq_resp_valid === 1'b1) begin
      int ptr;
      if (!passed(!$isunknown(deq_resp_data)))
        fail("dequeue answer has unknown bits");
      if (model.deq_pending.size() > 0) begin
        last_deq_answer[queue_slice(model.deq_pending[0].queue)] = cycle;
        last_answer_data[model.deq_pending[0].queue] = deq_resp_data;
      end
      model.deq_answer(deq_resp_data, cycle);
      ptr = deq_resp_data[12:0];
      if (!deq_resp_data[27] && !deq_resp_data[28] && model.owner[ptr] == P_SCHED && auto_free)
        schedule_free(ptr);
    end
  endtask

  always @(negedge core_clk) begin
    if (model != null) begin
      model.tick();
      sample_outputs();
      drive_ports();
    end
  end

  // Transmit lanes while tx_rst_n is asserted
  always @(negedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_reset_edges++;
      if (tx_reset_edges > 6 && (tx0_valid !== 1'b0 || tx1_valid !== 1'b0 || tx2_valid !== 1'b0))
        tx_valid_in_reset++;
    end else begin
      tx_reset_edges = 0;
    end
  end

  // Helpers for the tests
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void enqueue(int queue, int meta = -1, bit de = 0, int bytes = -1, int not_before = 0,
                                  int seq_skip = 0);
    enq_req_t r;
    r.queue = queue;
    r.meta = (meta < 0) ? rnd.below(16384) : meta;
    r.de = de;
    r.bytes = (bytes < 0) ? 64 + rnd.below(1500) : bytes;
    r.not_before = not_before;
    r.seq_skip = seq_skip;
    r.seq = 0;
    r.t_take = 0;
    r.uncontended = 0;
    enq_script.push_back(r);
  endfunction

  function automatic void dequeue(int queue, int not_before = 0);
    deq_req_t r;
    r.queue = queue;
    r.not_before = not_before;
    r.t_take = 0;
    r.uncontended = 0;
    deq_script.push_back(r);
  endfunction

  function automatic bit idle();
    return enq_script.size() == 0 && !enq_have && model.enq_pending.size() == 0 && deq_script.size() == 0 && !deq_have &&
           model.deq_pending.size() == 0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!idle())
      fail($sformatf("requests still outstanding after %0d cycles (%0d enqueues, %0d dequeues)", limit,
                     model.enq_pending.size() + enq_script.size(), model.deq_pending.size() + deq_script.size()));
  endtask

  task automatic drain_frees(int limit = 2000);
    int waited;
    waited = 0;
    while ((free_script.size() > 0 || free_have) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_links(int mask, int limit);
    int waited;
    bit up;
    waited = 0;
    do begin
      up = 1;
      for (int k = 0; k < 3; k++)
        if (mask[k] && model.link_cert[k] != L_UP)
          up = 0;
      if (!up) begin
        @(negedge core_clk);
        waited++;
      end
    end while (!up && waited < limit);
    if (!up)
      fail($sformatf("links %03b not up after %0d cycles (states %0d %0d %0d)", mask, limit, model.link_cert[0],
                     model.link_cert[1], model.link_cert[2]));
  endtask

  // Ring accesses, served one at a time by a single process
  bit          ring_go = 0;
  bit          ring_read = 0;
  int          ring_target = 0;
  bit          ring_done_in = 0;
  logic [15:0] ring_address = '0;
  logic [31:0] ring_data = '0;
  logic [31:0] ring_value = '0;
  int          ring_status = 0;

  initial begin
    forever begin
      wait (ring_go);
      u_ring.access(ring_read, ring_target, ring_done_in, ring_address, ring_data, ring_value, ring_status);
      ring_go = 0;
    end
  end

  task automatic ring_access(input bit read, input int target, input bit done_in, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] value, output int status);
    ring_read = read;
    ring_target = target;
    ring_done_in = done_in;
    ring_address = address;
    ring_data = data;
    ring_go = 1;
    wait (!ring_go);
    value = ring_value;
    status = ring_status;
  endtask

  // Register access over the ring
  task automatic reg_access(input bit read, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int status;
    ring_access(read, model.die_id, 0, address, data, value, status);
    if (status != 0)
      fail($sformatf("ring: %s of register 0x%04h %s", read ? "read" : "write", address,
                     status == 1 ? "came back not done" : "was lost"));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    reg_access(0, address, data, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1, address, '0, value);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (!passed(value == expected))
      fail($sformatf("register %s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic set_thresh(int cls, int limit, int limit_de);
    reg_write(R_THRESH + cls, {limit_de[15:0], limit[15:0]});
    model.set_thresh(cls, {limit_de[15:0], limit[15:0]});
  endtask

  // The whole ledger entry of a queue against the model
  task automatic ledger_check(int queue, string label);
    logic [31:0] value, lo_word, hi_word;
    int t_start, polls;
    int lo[4], hi[4], got[4];
    t_start = cycle;
    reg_write(R_LEDGER_QUERY, queue);
    polls = 0;
    do begin
      reg_read(R_LEDGER_QUERY, value);
      polls++;
    end while (!value[31] && polls < 8);
    if (!passed(value[31] && value[9:0] == queue[9:0]))
      fail($sformatf("LEDGER_QUERY reads 0x%08h after a query of queue 0x%03h", value, queue));
    reg_read(R_LEDGER_LO, lo_word);
    reg_read(R_LEDGER_HI, hi_word);
    got[0] = lo_word[15:0];
    got[1] = lo_word[31:16];
    got[2] = hi_word[15:0];
    got[3] = hi_word[31:16];
    for (int f = 0; f < 4; f++) begin
      model.field_range(queue, f, t_start - 8, cycle, SRC_OTHER, 0, lo[f], hi[f]);
      if (!passed(got[f] >= lo[f] && got[f] <= hi[f]))
        fail($sformatf("%s: ledger entry of queue 0x%03h field %0d reads %0d, expected %0d..%0d", label, queue, f, got[f],
                      lo[f], hi[f]));
    end
  endtask

  task automatic counters_check(string label);
    logic [31:0] value;
    reg_read(R_ADMIT_BYTES, value);
    if (!passed(value == model.saturate32(model.admit_bytes)))
      fail($sformatf("%s: ADMIT_BYTES reads %0d, expected %0d", label, value, model.admit_bytes));
    reg_read(R_REFUSE_BYTES, value);
    if (!passed(value == model.saturate32(model.refuse_bytes)))
      fail($sformatf("%s: REFUSE_BYTES reads %0d, expected %0d", label, value, model.refuse_bytes));
    reg_read(R_SEQ_ERRORS, value);
    if (!passed(value == model.seq_errors))
      fail($sformatf("%s: SEQ_ERRORS reads %0d, expected %0d", label, value, model.seq_errors));
    reg_read(R_ECC_CORRECTED, value);
    if (!passed(value == model.ecc_corrected))
      fail($sformatf("%s: ECC_CORRECTED reads %0d, expected %0d", label, value, model.ecc_corrected));
    reg_read(R_ECC_UNCORR, value);
    if (!passed(value == model.ecc_uncorrected))
      fail($sformatf("%s: ECC_UNCORRECTED reads %0d, expected %0d", label, value, model.ecc_uncorrected));
    reg_read(R_ECC_ADDRESS, value);
    if (!passed(value == model.ecc_address))
      fail($sformatf("%s: ECC_ADDRESS reads 0x%08h, expected 0x%08h", label, value, model.ecc_address));
  endtask

  // ECC_ADDRESS against a value worked out by the test, which the model must agree with
  task automatic address_expect(logic [31:0] expected, string label);
    logic [31:0] value;
    if (!passed(model.ecc_address == expected))
      fail($sformatf("%s: the model holds ECC_ADDRESS 0x%08h, the test expects 0x%08h", label, model.ecc_address,
                     expected));
    reg_read(R_ECC_ADDRESS, value);
    if (!passed(value == expected))
      fail($sformatf("%s: ECC_ADDRESS reads 0x%08h, expected 0x%08h", label, value, expected));
  endtask

  task automatic address_clear(logic [31:0] data);
    reg_write(R_ECC_ADDRESS, data);
    model.ecc_address = '0;
  endtask

  // A cell of an unused local queue with a double-bit error in its link word, then dequeued.
  // The link memory must be quiet, or the injection lands on another write of the slice.
  task automatic plant_find(int queue, int bit_index, string label, output logic [31:0] expected);
    qm_queue q;
    expected = 0;
    drain();
    reg_write(R_INJECT, (queue_slice(queue) << 8) | (bit_index << 2) | 3);
    enqueue(queue);
    drain();
    q = model.queues[queue];
    if (q.cells.size() != 1) begin
      fail($sformatf("%s: the enqueue of queue 0x%03h was not admitted", label, queue));
      return;
    end
    q.cells[0].corrupt = 2;
    expected = 32'h8000_0000 | q.cells[0].ptr;
    dequeue(queue);
    drain();
    address_expect(expected, label);
  endtask

  task automatic protocol_errors(input int k, output int count);
    logic [31:0] value;
    reg_read(R_LINK_ERRORS + k, value);
    count = value[15:0];
  endtask

  task automatic status_check(int links);
    logic [31:0] value;
    reg_read(R_STATUS, value);
    if (!passed(value[2:0] == links[2:0] && value[3]))
      fail($sformatf("STATUS reads 0x%08h, expected links %03b and sweep done", value,
                                                          links));
  endtask

  // Queue sets of the generators, local and of every partner
  function automatic void build_queue_set(int local_count, int remote_count, int classes = 8);
    for (int s = 0; s < 4; s++) begin
      set_clear(s);
      for (int i = 0; i < local_count; i++)
        set_add(s, queue_number(model.die_id, ((i % 8) << 2) | s, (i * 3 + s) % classes));
      for (int k = 0; k < 3; k++)
        if (link_mask[k])
          for (int i = 0; i < remote_count; i++)
            set_add(s, queue_number(partner_die(model.die_id, k), ((i * 3 % 8) << 2) | s,
                                                (i + k + s) % classes));
    end
  endfunction

  function automatic int local_queue(int slice, int port_high, int cls);
    return queue_number(model.die_id, (port_high << 2) | slice, cls);
  endfunction

  function automatic int remote_queue(int k, int slice, int port_high, int cls);
    return queue_number(partner_die(model.die_id, k), (port_high << 2) | slice, cls);
  endfunction

  function automatic void partners_traffic(int depth, int tokens, int dequeues);
    u_partner0.depth_permille = depth;
    u_partner1.depth_permille = depth;
    u_partner2.depth_permille = depth;
    u_partner0.token_permille = tokens;
    u_partner1.token_permille = tokens;
    u_partner2.token_permille = tokens;
    u_partner0.own_dequeue_permille = dequeues;
    u_partner1.own_dequeue_permille = dequeues;
    u_partner2.own_dequeue_permille = dequeues;
  endfunction

  function automatic void partners_token_queues(int count);
    u_partner0.token_queues.delete();
    u_partner1.token_queues.delete();
    u_partner2.token_queues.delete();
    for (int i = 0; i < count; i++) begin
      int queue;
      queue = queue_number(model.die_id, (i * 5) & 31, (i * 3) & 7);
      u_partner0.token_queues.push_back(queue);
      u_partner1.token_queues.push_back(queue ^ (1 << 3));
      u_partner2.token_queues.push_back(queue ^ (2 << 3));
    end
  endfunction

  function automatic void partners_identity(int grace);
    u_partner0.die = partner_die(model.die_id, 0);
    u_partner1.die = partner_die(model.die_id, 1);
    u_partner2.die = partner_die(model.die_id, 2);
    u_partner0.dut_die = model.die_id;
    u_partner1.dut_die = model.die_id;
    u_partner2.dut_die = model.die_id;
    u_partner0.die_grace_until = grace;
    u_partner1.die_grace_until = grace;
    u_partner2.die_grace_until = grace;
  endfunction

  function automatic void frame_grace(int limit);
    u_partner0.frame_grace_until = limit;
    u_partner1.frame_grace_until = limit;
    u_partner2.frame_grace_until = limit;
  endfunction

  // Bring-up with the resets released out of step
  int startup_late = -1;

  task automatic startup(int die);
    u_partner0.seed(seed);
    u_partner1.seed(seed);
    u_partner2.seed(seed);
    partners_identity(0);
    u_partner0.enabled = die == 0 && startup_late != 0;
    u_partner1.enabled = die == 0 && startup_late != 1;
    u_partner2.enabled = die == 0 && startup_late != 2;
    #31.3 tx_rst_n = 1;
    #2.9 rx_rst2_n = 1;
    #3.7 rx_rst0_n = 1;
    #4.1 core_rst_n = 1;
    release_cycle = cycle;
    core_live = 1;
    #2.3 rx_rst1_n = 1;
    #9.6 ring_rst_n = 1;
    wait_cycles(300);
    if (die != 0) begin
      reg_write(R_CTRL, 32'h1C | die);
      model.set_ctrl(32'h1C | die);
      for (int k = 0; k < 3; k++)
        model.down_event(k, cycle - 200, cycle);
      partners_identity(cycle + 400);
      u_partner0.enabled = startup_late != 0;
      u_partner1.enabled = startup_late != 1;
      u_partner2.enabled = startup_late != 2;
    end
    if (startup_late >= 0) begin
      // A silent partner keeps its link down
      wait_cycles(60);
      model.link_set(startup_late, L_DOWN, 0);
    end
    wait_links((startup_late >= 0) ? (7 & ~(1 << startup_late)) : 7, 3000);
  endtask

  // Figures and verdict
  task automatic finish_bench();
    int pending;
    $display("bench: %0d enqueues (%0d admitted, %0d refused), %0d dequeues (%0d cells, %0d empty, %0d error), %0d frees",
             enq_taken_count, model.admits, model.refusals, deq_taken_count, model.deq_valid_answers,
             model.deq_empty_answers, model.deq_error_answers, free_taken_count);
    $display("bench: %0d admission decisions judged exactly, %0d in a window of doubt; %0d owner-side results, %0d depth reports",
             model.strict_decisions, model.loose_decisions, model.owner_checks, model.depth_reports);
    $display("bench: partner tokens sent %0d %0d %0d, results sent %0d %0d %0d, ring frames %0d, lost %0d",
             u_partner0.tokens_sent, u_partner1.tokens_sent, u_partner2.tokens_sent, u_partner0.results_sent,
             u_partner1.results_sent, u_partner2.results_sent, u_ring.frames, u_ring.lost);
    if (fail_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks of %0d", fail_count, check_count);
    $finish;
  endtask

  task automatic lane_figures();
    int lowest;
    lowest = 1000;
    lowest = (u_partner0.rate_rx_msgs < lowest) ? u_partner0.rate_rx_msgs : lowest;
    lowest = (u_partner1.rate_rx_msgs < lowest) ? u_partner1.rate_rx_msgs : lowest;
    lowest = (u_partner2.rate_rx_msgs < lowest) ? u_partner2.rate_rx_msgs : lowest;
    lowest = (u_partner0.rate_tx_msgs < lowest) ? u_partner0.rate_tx_msgs : lowest;
    lowest = (u_partner1.rate_tx_msgs < lowest) ? u_partner1.rate_tx_msgs : lowest;
    lowest = (u_partner2.rate_tx_msgs < lowest) ? u_partner2.rate_tx_msgs : lowest;
    $display("bench: lane messages in 1000 lane cycles: rx %0d %0d %0d, tx %0d %0d %0d", u_partner0.rate_rx_msgs,
             u_partner1.rate_rx_msgs, u_partner2.rate_rx_msgs, u_partner0.rate_tx_msgs, u_partner1.rate_tx_msgs,
             u_partner2.rate_tx_msgs);
    figure_lane = lowest;
  endtask

  task automatic arm_lane_rates();
    u_partner0.rate_arm_rx = 1;
    u_partner1.rate_arm_rx = 1;
    u_partner2.rate_arm_rx = 1;
    u_partner0.rate_arm_tx = 1;
    u_partner1.rate_arm_tx = 1;
    u_partner2.rate_arm_tx = 1;
  endtask

  // Sustained traffic, one enqueue and one dequeue a cycle on slices out of step
  task automatic test_workload();
    int probes;
    link_mask = 7;
    partners_token_queues(16);
    partners_traffic(300, 60, 80);
    startup(0);
    build_queue_set(4, 2);
    gen_enq = GEN_ROTATE;
    enq_rotation = 0;
    wait_cycles(400);
    deq_rotation = (enq_rotation + 2) & 3;
    gen_deq = GEN_ROTATE;
    wait_cycles(300);
    window_start = cycle;
    window_on = 1;
    arm_lane_rates();
    wait_cycles(1400);
    figure_enq = window_enq;
    figure_deq = window_deq;
    lane_figures();
    $display("FIGURE enq_per_kcycle %0d", figure_enq);
    $display("FIGURE deq_per_kcycle %0d", figure_deq);
    if (!passed(figure_enq >= 1000))
      fail($sformatf("sustained enqueue rate %0d in 1000 cycles, the specification asks one a cycle", figure_enq));
    if (!passed(figure_deq >= 1000))
      fail($sformatf("sustained dequeue rate %0d in 1000 cycles, the specification asks one a cycle", figure_deq));
    if (!passed(figure_lane >= 500))
      fail($sformatf("lowest lane carried %0d messages in 1000 lane cycles, the specification asks 500",
                                        figure_lane));

    // Uncontended admissions while the lanes stay busy
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    probes = 0;
    while (probes < 48) begin
      int slice, queue;
      slice = rnd.below(4);
      queue = random_queue(slice);
      enqueue(queue);
      if (probes % 3 == 0)
        dequeue(random_queue((slice + 2) & 3), cycle + 8);
      wait_cycles(10);
      drain();
      probes++;
    end
    $display("FIGURE admit_cycles %0d", model.max_admit_cycles);
    $display("FIGURE lane_msgs_per_kcycle %0d", figure_lane);
    if (!passed(model.uncontended_count >= 40))
      fail($sformatf("only %0d uncontended admissions were measured", model.uncontended_count));

    partners_traffic(0, 0, 0);
    drain_frees();
    wait_cycles(200);
    counters_check("workload");
    for (int k = 0; k < 3; k++) begin
      int count;
      protocol_errors(k, count);
      if (!passed(count == 0))
        fail($sformatf("LINK_ERRORS %0d counts %0d protocol errors in clean traffic", k, count));
    end
    status_check(7);
  endtask

  // Results owed by the partners, then the confirm writes they cause
  task automatic links_settle();
    int waited;
    waited = 0;
    while ((u_partner0.results.size() > 0 || u_partner1.results.size() > 0 || u_partner2.results.size() > 0) &&
           waited < 2000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (!passed(waited < 2000))
      fail("the partners still owe results after 2000 cycles");
    wait_cycles(200);
  endtask

  // Core reset alone in the middle of traffic
  task automatic test_reset_core();
    logic [31:0] value;
    int status;
    link_mask = 7;
    partners_token_queues(8);
    partners_traffic(200, 40, 60);
    startup(0);
    build_queue_set(3, 2);
    plant_find(local_queue(2, 5, 6), 13, "before the first core reset", value);
    set_thresh(3, 16'h0400, 16'h0200);
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 600;
    deq_permille = 500;
    wait_cycles(1500);

    for (int round = 0; round < 2; round++) begin
      // Traffic stops while a find is planted, because a confirm write or a spill in the
      // slice would take the injection
      if (round == 1) begin
        gen_enq = GEN_OFF;
        gen_deq = GEN_OFF;
        drain();
        drain_frees();
        links_settle();
        plant_find(local_queue(3, 5, 6), 30, "before the second core reset", value);
        gen_enq = GEN_RANDOM;
        gen_deq = GEN_RANDOM;
        wait_cycles(400);
      end

      reset_first_edge_wait();
      #0.37;
      core_rst_n = 0;
      reset_edges = 0;
      answer_quiet_until = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        model.down_event(k, cycle, cycle + 20);
        model.link_set(k, L_DOWN, 60);
      end
      frame_grace(cycle + 400);
      model.core_reset();
      partners_identity(0);
      free_script.delete();
      free_have = 0;
      free_probe = 1;
      enq_seq = 0;
      if (enq_have) begin
        enq_current.seq = 0;
        enq_seq = 1;
      end

      // A ring access while the core is held in reset
      wait_cycles(6);
      ring_access(0, 0, 0, R_THRESH + 3, 32'h0111_0222, value, status);
      if (!passed(status == 1))
        fail($sformatf("ring write during core reset came back with status %0d, expected not done", status));
      wait_cycles(20);

      // ECC_ADDRESS read in the first core cycle out of reset. The node raises its request on
      // the ring edge after the one that takes the last byte, and the reset is released so
      // that the request and the release leave their synchronizers in the same cycle. One
      // cycle later and the read arrives during reset and comes back not done.
      fork
        ring_access(1, 0, 0, R_ECC_ADDRESS, '0, value, status);
        begin
          @(posedge ring_in_frame);
          repeat (8) @(posedge ring_clk);
          @(posedge core_clk);
          @(negedge core_clk);
          #0.21;
          core_rst_n = 1;
          release_cycle = cycle + 1;
          enq_seq = 0;
          if (enq_have) begin
            enq_current.seq = 0;
            enq_seq = 1;
          end
          if (!enq_have)
            enqueue(random_queue(round));
          if (!deq_have)
            dequeue(random_queue(round + 2));
        end
      join
      if (!passed(status == 0))
        fail($sformatf("ECC_ADDRESS read in the first cycle after core reset came back %s",
                       (status == 1) ? "not done" : "lost"));
      else if (!passed(value == 0))
        fail($sformatf("ECC_ADDRESS reads 0x%08h in the first cycle after core reset, expected 0", value));

      // The sweep plus the reset synchronizer, with a few cycles to spare
      while (free_probe && cycle < release_cycle + 256 + 16)
        @(negedge core_clk);
      if (!passed(!free_probe))
        fail("deq_free_ready stayed low after the sweep");
      wait_links(7, 3000);
      wait_cycles(1200);
    end

    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    wait_cycles(100);
    reg_expect(R_CTRL, 32'h1C, "CTRL after core reset");
    reg_expect(R_THRESH + 3, 32'h1000_2000, "THRESH 3 after core reset");
    counters_check("after core reset");
    status_check(7);
  endtask

  // Transmit and receive resets alone
  int fclk_at_reset = 0;
  int fclk_in_reset = 0;

  task automatic lane_reset(int which, real hold_ns);
    int first_cycle;
    @(negedge core_clk);
    #0.43;
    case (which)
      0: rx_rst0_n = 0;
      1: rx_rst1_n = 0;
      2: rx_rst2_n = 0;
      default: tx_rst_n = 0;
    endcase
    for (int k = 0; k < 3; k++) begin
      if (which == 3 || which == k) begin
        model.down_event(k, cycle, cycle + 30);
        model.link_set(k, L_DOWN, 30);
      end
    end
    if (which == 3)
      frame_grace(cycle + 200);
    fclk_at_reset = u_partner1.fclk_edges;
    #(hold_ns);
    fclk_in_reset = u_partner1.fclk_edges - fclk_at_reset;
    case (which)
      0: rx_rst0_n = 1;
      1: rx_rst1_n = 1;
      2: rx_rst2_n = 1;
      default: tx_rst_n = 1;
    endcase

    // An access in the first cycle after the reset ends
    first_cycle = cycle + 1;
    for (int k = 0; k < 3; k++)
      if (which == 3 || which == k)
        enq_script.push_front('{queue: remote_queue(k, k, 1, 2), meta: 77, de: 0, seq: 0, bytes: 100,
                                t_take: 0, uncontended: 0, not_before: 0, seq_skip: 0});
    enq_script.push_front('{queue: local_queue(3, 6, 1), meta: 78, de: 0, seq: 0, bytes: 100, t_take: 0,
                            uncontended: 0, not_before: 0, seq_skip: 0});
  endtask

  task automatic test_reset_lanes();
    logic [31:0] planted;
    link_mask = 7;
    partners_token_queues(8);
    partners_traffic(250, 40, 60);
    startup(0);
    build_queue_set(3, 2);
    plant_find(local_queue(1, 5, 6), 11, "before the lane resets", planted);
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 500;
    deq_permille = 450;
    wait_cycles(1200);

    // Transmit reset of all three lanes
    lane_reset(3, 80.0);
    if (!passed(tx_valid_in_reset == 0))
      fail("a transmit lane kept valid high while tx_rst_n was asserted");
    if (!passed(fclk_in_reset >= 75))
      fail($sformatf("tx1_fclk gave %0d edges in 80 ns of tx_rst_n", fclk_in_reset));
    wait_links(7, 4000);
    address_expect(planted, "after the transmit reset");
    wait_cycles(800);

    // Receive resets, one lane at a time
    for (int k = 0; k < 3; k++) begin
      lane_reset(k, 50.0 + 7.3 * k);
      wait_links(7, 4000);
      wait_cycles(600);
    end
    address_expect(planted, "after the receive resets");

    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    wait_cycles(200);
    counters_check("lane resets");
    status_check(7);
  endtask

  // Ring reset alone, frames for other dies and finished frames
  task automatic test_reset_ring();
    logic [31:0] value, planted;
    int status;
    link_mask = 7;
    partners_token_queues(8);
    partners_traffic(200, 30, 60);
    startup(0);
    build_queue_set(3, 2);
    plant_find(local_queue(2, 5, 6), 23, "before the ring reset", planted);
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 500;
    deq_permille = 450;
    set_thresh(2, 16'h0800, 16'h0400);
    set_thresh(5, 16'h0900, 16'h0300);

    // Frames for another die or already done pass unchanged
    ring_access(0, 3, 0, R_THRESH + 2, 32'h0000_0001, value, status);
    if (!passed(status == 1))
      fail($sformatf("write frame for die 3 came back with status %0d", status));
    ring_access(1, 0, 1, R_THRESH + 2, 32'h1234_5678, value, status);
    if (!passed(status == 1))
      fail($sformatf("a frame with done set came back with status %0d", status));
    reg_expect(R_THRESH + 2, 32'h0400_0800, "THRESH 2 after frames for others");
    wait_cycles(2000);

    fork
      begin
        ring_access(0, 0, 0, R_THRESH + 6, 32'h0055_0066, value, status);
      end
      begin
        repeat (4) @(negedge ring_clk);
        #1.3;
        ring_rst_n = 0;
        u_ring.grace_until = cycle + 200;
        #35;
        @(negedge ring_clk);
        #2.0;
        ring_rst_n = 1;
      end
    join
    // A frame in the first ring cycle after the reset is taken whole or not at all
    u_ring.grace_until = cycle + 40;
    ring_access(1, 0, 0, R_THRESH + 5, '0, value, status);
    if (status == 0)
      if (!passed(value == 32'h0300_0900))
        fail($sformatf("THRESH 5 read right after ring reset gives 0x%08h", value));
    repeat (30) @(negedge ring_clk);
    reg_expect(R_THRESH + 2, 32'h0400_0800, "THRESH 2 after ring reset");
    reg_expect(R_THRESH + 5, 32'h0300_0900, "THRESH 5 after ring reset");
    address_expect(planted, "after ring reset");
    reg_read(R_THRESH + 6, value);
    if (!passed(value == 32'h1000_2000 || value == 32'h0055_0066))
      fail($sformatf("THRESH 6 reads 0x%08h after a write cut by ring reset", value));
    model.set_thresh(6, value);
    wait_cycles(1500);

    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    wait_cycles(200);
    counters_check("ring reset");
    status_check(7);
  endtask

  // Links taken down with tokens outstanding, stale results, restarts and a late partner
  task automatic test_linkdown();
    int count, errors_before;
    link_mask = 7;
    startup_late = 2;
    startup(2);
    partners_token_queues(8);
    partners_traffic(150, 30, 60);
    build_queue_set(2, 3);
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 450;
    deq_permille = 400;

    // Partner 2 leaves its reset long after the block
    wait_cycles(1500);
    u_partner2.enabled = 1;
    wait_links(7, 4000);
    wait_cycles(800);

    // Link 1 taken down by link_enable while its tokens are outstanding
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    u_partner1.hold_results = 1;
    for (int i = 0; i < 10; i++)
      enqueue(remote_queue(1, i & 3, 5, 6));
    drain();
    wait_cycles(100);
    if (!passed(u_partner1.results.size() >= 10))
      fail($sformatf("partner 1 holds %0d token checks, expected at least 10", u_partner1.results.size()));
    model.down_event(1, cycle, cycle + 400);
    reg_write(R_CTRL, 32'h00 | (5 << 2) | 2);
    model.down_l1[1] = cycle + 10;
    model.link_set(1, L_DOWN, 30);
    model.set_ctrl((5 << 2) | 2);
    wait_cycles(SETTLE_PURGE + 50);
    for (int i = 0; i < 4; i++)
      enqueue(remote_queue(1, i, 5, 6));
    for (int i = 0; i < 4; i++)
      dequeue(remote_queue(1, i, 5, 6));
    drain();
    ledger_check(remote_queue(1, 0, 5, 6), "link 1 down");
    u_partner1.hold_results = 0;
    reg_write(R_CTRL, 32'h1C | 2);
    model.set_ctrl(32'h1C | 2);
    wait_links(7, 4000);
    for (int i = 0; i < 4; i++) begin
      enqueue(remote_queue(1, i, 5, 6));
      dequeue(remote_queue(1, i, 5, 6), cycle + 300);
    end
    drain();

    // Receive reset of lane 0 while partner 0 holds token checks. Their results
    // come back after the restart with the old epoch and must be dropped.
    protocol_errors(0, errors_before);
    u_partner0.hold_results = 1;
    u_partner0.stale_mode = 1;
    for (int i = 0; i < 6; i++)
      enqueue(remote_queue(0, i & 3, 2, 4));
    drain();
    wait_cycles(100);
    if (!passed(u_partner0.results.size() >= 4))
      fail($sformatf("only %0d token checks are held in partner 0", u_partner0.results.size()));
    lane_reset(0, 70.0);
    wait_links(7, 4000);
    for (int i = 0; i < 6; i++)
      enqueue(remote_queue(0, i & 3, 3, 5));
    drain();
    wait_cycles(100);
    u_partner0.release_stale = 1;
    wait_cycles(300);
    if (!passed(u_partner0.stale_sent >= 4))
      fail($sformatf("partner 0 sent only %0d stale results", u_partner0.stale_sent));
    for (int i = 0; i < 4; i++)
      dequeue(remote_queue(0, i & 3, 3, 5));
    drain();
    protocol_errors(0, count);
    if (!passed(count - errors_before >= u_partner0.stale_sent))
      fail($sformatf("LINK_ERRORS 0 counted %0d protocol errors for %0d stale results", count - errors_before,
                     u_partner0.stale_sent));
    u_partner0.stale_mode = 0;
    u_partner0.release_stale = 0;
    u_partner0.hold_results = 0;
    wait_cycles(400);
    for (int i = 0; i < 6; i++)
      dequeue(remote_queue(0, i & 3, 3, 5));
    for (int i = 0; i < 6; i++)
      dequeue(remote_queue(0, i & 3, 2, 4));
    drain();

    // Partner 2 restarts from its own core reset under traffic
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    wait_cycles(400);
    u_partner2.partner_reset();
    wait_links(7, 4000);
    wait_cycles(1000);

    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    linkdown_mix_case();
    wait_cycles(200);
    counters_check("linkdown");
    reg_expect(R_CTRL, 32'h1C | 2, "CTRL");
    status_check(7);
    die_id_move_case();
    counters_check("die_id_move");
    reg_expect(R_CTRL, 32'h1C | model.die_id, "CTRL");
    status_check(7);
    purge_during_unlink_case();
    counters_check("purge_during_unlink");
    reg_expect(R_CTRL, 32'h1C | model.die_id, "CTRL");
    status_check(7);
    refresh_after_purge_case();
    counters_check("refresh_after_purge");
    reg_expect(R_CTRL, 32'h1C | model.die_id, "CTRL");
    status_check(7);
  endtask

  // Link 1 taken down with confirmed, rejected and outstanding cells in three queues of slice 1. The
  // purge unlinks every outstanding cell, and the confirmed ones become the heads.
  task automatic linkdown_mix_case();
    int queues[3];
    for (int i = 0; i < 3; i++)
      queues[i] = remote_queue(1, 1, (i == 0) ? 1 : (i == 1) ? 2 : 4, 2);
    case_start($sformatf("linkdown_mix: link 1 down with queues 0x%03h 0x%03h 0x%03h of slice 1 each holding %s",
                         queues[0], queues[1], queues[2], "confirmed and outstanding cells"));
    empty_slice(1);
    prefill(1, 128);
    confirmed_head(1, queues[0]);

    // Tokens 0 to 14 go to the three queues in turn. The last 8 results leave, last token first,
    // with rejects of tokens 9 and 12, and the first 7 tokens stay outstanding.
    u_partner1.hold_results = 1;
    for (int i = 0; i < 15; i++) begin
      partner_verdict(1, i != 9 && i != 12);
      enqueue(queues[i % 3]);
    end
    drain();
    wait_held(1, 15, "linkdown_mix");
    u_partner1.reverse_results();
    u_partner1.results_release = 8;
    wait_cycles(100);
    if (!passed(partner_held(1) == 7))
      fail($sformatf("linkdown_mix: partner 1 holds %0d results, expected 7", partner_held(1)));

    // The results that left are settled before the link goes down
    wait_cycles(SETTLE_MSG + 50);
    model.down_event(1, cycle, cycle + 400);
    reg_write(R_CTRL, 32'h00 | (5 << 2) | 2);
    model.down_l1[1] = cycle + 10;
    model.link_set(1, L_DOWN, 30);
    model.set_ctrl((5 << 2) | 2);
    pointer_check(1, "linkdown_mix");
    for (int i = 0; i < 3; i++)
      dequeue_all(queues[i], "linkdown_mix");

    u_partner1.hold_results = 0;
    u_partner1.results_release = 0;
    reg_write(R_CTRL, 32'h1C | 2);
    model.set_ctrl(32'h1C | 2);
    wait_links(7, 4000);
    pointer_check(1, "linkdown_mix, queues emptied");
    case_end("linkdown_mix");
  endtask

  // A new die id with tokens outstanding on all three links, all of them for queues of slice 3.
  // Every link must stay down until the last of those cells is unlinked, and the slice unlinks one
  // cell in 5 cycles at most, so no INIT may leave before 5 cycles a cell after the CTRL write began.
  task automatic die_id_move_case();
    int queues[3], counts[3], inits_before[3], new_link[3];
    int old_die, new_die, outstanding, write_start, first_init, first_link, waited;
    bit pattern[] = '{1, 0, 1, 1, 0, 0, 1, 0};
    old_die = model.die_id;
    new_die = (old_die + 3) & 3;
    counts = '{2, 24, 64};
    for (int k = 0; k < 3; k++)
      queues[k] = remote_queue(k, 3, 2 + k, 5);
    for (int k = 0; k < 3; k++)
      new_link[k] = (queue_owner(queues[k]) == new_die) ? -1 : link_of(queues[k], new_die);
    case_start($sformatf("die_id_move: die id %0d to %0d with %0d %0d %0d tokens outstanding for queues %s", old_die,
                         new_die, counts[0], counts[1], counts[2],
                         $sformatf("0x%03h 0x%03h 0x%03h of slice 3", queues[0], queues[1], queues[2])));
    empty_slice(3);
    prefill(3, 160);

    // Confirmed heads, settled before the links go down, then tokens held by every partner
    for (int k = 0; k < 3; k++)
      confirmed_head(k, queues[k]);
    wait_cycles(SETTLE_MSG + 50);
    for (int k = 0; k < 3; k++)
      partner_hold(k, 1);
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < counts[k]; i++)
        enqueue(queues[k]);
    drain();
    outstanding = 0;
    for (int k = 0; k < 3; k++) begin
      wait_held(k, counts[k], "die_id_move");
      outstanding += counts[k];
    end

    // New die id
    inits_before = '{u_partner0.inits_seen, u_partner1.inits_seen, u_partner2.inits_seen};
    write_start = cycle;
    for (int k = 0; k < 3; k++)
      model.down_event(k, cycle, cycle + 400);
    reg_write(R_CTRL, 32'h1C | new_die);
    model.set_ctrl(32'h1C | new_die);
    for (int k = 0; k < 3; k++) begin
      model.down_l1[k] = cycle + 10;
      model.link_set(k, L_DOWN, 30);
    end
    partners_identity(cycle + 400);

    // The first INIT of any link after the change
    first_init = 0;
    first_link = -1;
    waited = 0;
    while (first_init == 0 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
      if (u_partner0.inits_seen != inits_before[0])
        first_link = 0;
      else if (u_partner1.inits_seen != inits_before[1])
        first_link = 1;
      else if (u_partner2.inits_seen != inits_before[2])
        first_link = 2;
      if (first_link >= 0)
        first_init = cycle;
    end
    $display("bench: die_id_move: first INIT on link %0d, %0d cycles after the CTRL write began, %0d unlinks in slice 3",
             first_link, first_init - write_start, outstanding);
    if (!passed(first_init != 0 && first_init - write_start >= 5 * outstanding))
      fail($sformatf("die_id_move: link %0d sent INIT %0d cycles after the die id write began, expected no INIT before %0d %s",
                     first_link, first_init - write_start, 5 * outstanding,
                     $sformatf("(%0d cells of slice 3 to unlink first)", outstanding)));
    wait_links(7, 4000);
    for (int k = 0; k < 3; k++)
      partner_hold(k, 0);

    // New cells of the same queues on their new links, or as local cells
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 3; k++) begin
        if (new_link[k] >= 0)
          partner_verdict(new_link[k], pattern[i]);
        enqueue(queues[k]);
      end
    drain();
    links_settle();
    pointer_check(3, "die_id_move, new cells");
    for (int k = 0; k < 3; k++)
      dequeue_all(queues[k], "die_id_move");
    pointer_check(3, "die_id_move, queues emptied");
    for (int k = 0; k < 3; k++)
      ledger_check(queues[k], "die_id_move, queues emptied");
    case_end("die_id_move");
  endtask

  // Link 0 taken down by link_enable while its tracker unlinks a rejected cell that has outstanding
  // cells on both sides. The purge walk reads one token word a cycle from id 0, and each round times a
  // reject so that an unlink would write its fix of a neighbour's word in the cycle in which the walk
  // reads that word. No token read may fall between an unlink's start and its fixes, and the tracker's
  // assertion stops the run when one does.
  task automatic purge_during_unlink_case();
    int queue;
    queue = remote_queue(0, 3, 4, 3);
    case_start($sformatf("purge_during_unlink: link 0 down while queue 0x%03h of slice 3 unlinks a rejected %s", queue,
                         "cell between two outstanding ones"));
    prefill(3, 64);
    partner_hold(0, 1);
    neighbour_fix_round(queue, 1);
    neighbour_fix_round(queue, 0);
    waiting_unlink_round(queue);

    // New cells on the link that came back
    partner_hold(0, 0);
    for (int i = 0; i < 4; i++) begin
      partner_verdict(0, 1);
      enqueue(queue);
    end
    drain();
    links_settle();
    pointer_check(3, "purge_during_unlink");
    dequeue_all(queue, "purge_during_unlink");
    case_end("purge_during_unlink");
  endtask

  // Leads of the CONFIRM, in lane cycles after the falling ring_clk edge that the bench waits for
  // before the CTRL write, measured at a 1.25 ns core period. Link 0 sees the write 73 core cycles
  // after that edge, and the walk reads id i 3 + i cycles after that. A single reject sent after a
  // lead of 71 has its unlink report in the cycle in which the link sees the write, and 4 core cycles
  // later take 5 lane cycles more. Two rejects sent after a lead of 67 start the second unlink 2 cycles
  // after the link sees the write, in the cycle in which the walk is due. At another period the rounds
  // still check every cell, but their timing is no longer aimed.
  localparam int PURGE_REPORT_LEAD = 71;
  localparam int PURGE_WAITING_LEAD = 67;

  // Three outstanding cells and the middle one rejected. The fix of the cell in front is written one
  // cycle after the unlink's report and the fix of the cell behind one cycle later, so the report is
  // aimed at id + 2 or id + 1 cycles after the link sees the write.
  task automatic neighbour_fix_round(int queue, bit aim_behind);
    qm_result front, rejected, behind;
    qm_result rejects[$];
    int aim_id, delay, lead;
    for (int i = 0; i < 3; i++) begin
      partner_verdict(0, i != 1);
      enqueue(queue);
    end
    drain();
    wait_held(0, 3, "purge_during_unlink");
    front = u_partner0.results[0];
    rejected = u_partner0.results[1];
    behind = u_partner0.results[2];
    u_partner0.results.delete(1);
    rejects.push_back(rejected);

    aim_id = aim_behind ? behind.id : front.id;
    delay = aim_behind ? behind.id + 1 : front.id + 2;
    lead = PURGE_REPORT_LEAD + delay + (delay + 1) / 4;
    $display("bench: purge_during_unlink: token ids %0d %0d %0d in queue order, the reject of id %0d sent %0d %s %0d",
             front.id, rejected.id, behind.id, rejected.id, lead + 1,
             "lane cycles into the CTRL write, so that the walk reads the fixed word of id", aim_id);
    link_down_with_rejects(queue, lead, rejects);
  endtask

  // Ten outstanding cells. The head's reject goes first and alone, so that the tracker then takes
  // the rejected ids in rotation from the one above it. Two more rejects follow in one CONFIRM, and
  // the second unlink waits for the first. Its fixes come 8 and 9 cycles after its start, so they meet
  // the walk when the cell in front holds id 7 or the cell behind holds id 8. The first reject is the
  // fourth cell, so that its own fixes go to outstanding words too.
  task automatic waiting_unlink_round(int queue);
    qm_result rejects[$];
    int ids[10];
    int first, second;
    for (int i = 0; i < 10; i++) begin
      partner_verdict(0, i != 0);
      enqueue(queue);
    end
    drain();
    wait_held(0, 10, "purge_during_unlink");
    foreach (ids[i])
      ids[i] = u_partner0.results[i].id;
    u_partner0.results_release = 1;
    wait_cycles(100);
    if (!passed(partner_held(0) == 9))
      fail($sformatf("purge_during_unlink: partner 0 holds %0d results after the head's reject, expected 9",
                     partner_held(0)));

    first = 3;
    second = -1;
    for (int i = first + 2; i < 9 && second < 0; i++)
      if (ids[i - 1] == 7 || ids[i + 1] == 8)
        second = i;
    if (!passed(second > 0 && ids[0] < ids[first] && ids[first] < ids[second])) begin
      fail($sformatf("purge_during_unlink: token ids %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d leave no second reject %s",
                     ids[0], ids[1], ids[2], ids[3], ids[4], ids[5], ids[6], ids[7], ids[8], ids[9],
                     "with neighbours of ids 7 or 8"));
      return;
    end
    rejects.push_back(u_partner0.results[first - 1]);
    rejects.push_back(u_partner0.results[second - 1]);
    u_partner0.results.delete(second - 1);
    u_partner0.results.delete(first - 1);
    $display("bench: purge_during_unlink: token ids %0d to %0d, the rejects of ids %0d and %0d sent %0d %s %0d and %0d",
             ids[0], ids[9], ids[first], ids[second], PURGE_WAITING_LEAD + 1,
             "lane cycles into the CTRL write, so that the second unlink is due with the walk and fixes ids",
             ids[second - 1], ids[second + 1]);
    link_down_with_rejects(queue, PURGE_WAITING_LEAD, rejects);
  endtask

  // One CONFIRM of rejects from partner 0, timed from the CTRL write that takes link 0 down, and then
  // the link back up
  task automatic link_down_with_rejects(int queue, int lead, qm_result rejects[$]);
    logic [52:0] body;
    logic [61:0] m;
    body = '0;
    body[52] = rejects[0].epoch;
    body[51:49] = rejects.size();
    foreach (rejects[i])
      body[48 - 8 * i -: 8] = {rejects[i].id[6:0], 1'b0};

    // The ring write starts on a ring_clk edge, and every clock of the bench keeps its phase to it
    @(negedge ring_clk);
    model.down_event(0, cycle, cycle + 400);
    fork
      reg_write(R_CTRL, 32'h18 | model.die_id);
      begin
        repeat (lead) @(posedge rx_clk0);
        // An idle beat when the partner would start a message on the next edge, so that the CONFIRM
        // always leaves one lane cycle after this one
        if (!u_partner0.second_beat)
          u_partner0.raw_beats.push_back('0);
        m = make_msg(M_CONFIRM, u_partner0.read_count[5:0], body);
        u_partner0.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
        u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
        foreach (rejects[i])
          model.result_sent(0, rejects[i].target, 0);
      end
    join
    model.down_l1[0] = cycle + 10;
    model.link_set(0, L_DOWN, 30);
    model.set_ctrl(32'h18 | model.die_id);

    reg_write(R_CTRL, 32'h1C | model.die_id);
    model.set_ctrl(32'h1C | model.die_id);
    wait_links(7, 4000);

    // A reject leaves the partner's shadow of the queue at 0xFFFF
    partner_depth_zero(0, queue);
  endtask

  // Refresh bound, the window run's deadline and the slack of a walk after the links come up, in time
  localparam real REFRESH_BOUND_NS = 8192.0;
  localparam real REFRESH_DEADLINE_NS = 8692.5;
  localparam real REFRESH_WALK_ALLOWANCE_NS = 32.0;

  // Window overflow under a busy lane, then refresh convergence within 8.2 us
  task automatic test_window();
    int refresh_cycles, flight_cycles, deadline, mismatches, checked, drops;
    logic [31:0] value;
    link_mask = 1;
    partners_token_queues(8);
    partners_traffic(150, 0, 0);
    u_partner0.token_permille = 200;
    startup(0);
    for (int s = 0; s < 4; s++) begin
      set_clear(s);
      for (int i = 0; i < 12; i++)
        set_add(s, remote_queue(0, s, i & 7, i >> 3));
    end
    gen_enq = GEN_ROTATE;
    gen_deq = GEN_OFF;
    auto_free = 1;
    wait_cycles(700);
    u_partner2.partner_reset();
    wait_cycles(900);
    gen_enq = GEN_OFF;
    drain();
    partners_traffic(0, 0, 0);
    wait_links(7, 4000);

    // One cell each for 64 remote queues of link 0 and 32 local queues, none used before. The
    // TOKENs keep link 0 busy, so its window overflows and partner 0 gets the depths of the local
    // queues only from the refresh walk, while links 1 and 2 are idle.
    for (int i = 0; i < 64; i++) begin
      enqueue(remote_queue(0, i & 3, (i >> 2) & 7, 2 + (i >> 5)));
      if (i % 2 == 1)
        enqueue(local_queue((i >> 1) & 3, (i >> 3) & 7, 6 + (i >> 5)));
    end
    drain();

    reg_read(R_LINK_ERRORS + 0, value);
    drops = value[31:16];
    $display("bench: window drops on link 0: %0d", drops);
    if (!passed(drops > 0))
      fail("the coalescing window of link 0 never overflowed, so the refresh was not tested");
    reg_write(R_LINK_ERRORS + 0, 32'h0000_0001);
    reg_expect(R_LINK_ERRORS + 0, 0, "LINK_ERRORS 0 after a write");

    // The specification bounds this at 512 pairs x 8 messages x 2 ns = 8,192 ns, counted here in
    // whole core cycles of the period given. The lanes do not run on core_clk, so a fixed count
    // would judge too early at a shorter period. The last report may still be on its way: it gets
    // the rest of 8,692.5 ns (6,554 + 400 cycles at 1.25 ns), so that no period judges later.
    refresh_cycles = $rtoi(REFRESH_BOUND_NS / core_period);
    if (refresh_cycles * core_period < REFRESH_BOUND_NS)
      refresh_cycles++;
    flight_cycles = $rtoi((REFRESH_DEADLINE_NS - refresh_cycles * core_period) / core_period);
    deadline = model.last_local_change + refresh_cycles + flight_cycles;
    $display("bench: refresh deadline %0d + %0d core cycles (%0.1f ns) after the last local change at cycle %0d",
             refresh_cycles, flight_cycles, (refresh_cycles + flight_cycles) * core_period, model.last_local_change);
    while (cycle < deadline)
      @(negedge core_clk);
    mismatches = 0;
    checked = 0;
    for (int q = 0; q < 1024; q++) begin
      int depth;
      if (!model.local_exact(q, depth))
        continue;
      checked++;
      if (u_partner0.pshadow[q] != depth || u_partner1.pshadow[q] != depth || u_partner2.pshadow[q] != depth) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("queue 0x%03h local depth %0d, partners hold %0d %0d %0d one refresh period after the last change",
                         q, depth, u_partner0.pshadow[q], u_partner1.pshadow[q], u_partner2.pshadow[q]));
      end
    end
    if (!passed(checked > 1000))
      fail($sformatf("only %0d queues had a settled local depth", checked));
    if (!passed(mismatches == 0))
      fail($sformatf("%0d queues not converged after the refresh bound", mismatches));

    // Our shadows of partner 2 after its restart, through its refresh walk
    for (int i = 0; i < 3; i++)
      ledger_check(queue_set[i].items[i], "after refresh");
    counters_check("window");
    refresh_slot_test();
    refresh_snapshot_test();
  endtask

  // Refresh pairs on the transmit lanes
  bit          refresh_watch = 0;
  bit          refresh_held[3];
  logic [30:0] refresh_first_beat[3];
  int          refresh_since[3];
  int          refresh_last[3];
  int          refresh_gaps[3];
  int          refresh_late[3];
  int          refresh_longest[3];
  string       refresh_label = "refresh_slot";

  // A refresh pair is a DEPTH of an even queue and the next one. The test's own traffic changes
  // only odd queues, so no window report can look like one.
  function automatic void refresh_lane(int k, logic valid, logic [31:0] data);
    logic [61:0] m;
    int queue, expected;
    if (!refresh_watch || valid !== 1'b1) begin
      refresh_held[k] = 0;
      return;
    end
    if (data[31]) begin
      refresh_first_beat[k] = data[30:0];
      refresh_held[k] = 1;
      return;
    end
    if (!refresh_held[k])
      return;
    refresh_held[k] = 0;
    m = {refresh_first_beat[k], data[30:0]};
    refresh_since[k]++;
    if (m[61:59] != M_DEPTH || !m[52] || m[42] || m[25:16] != m[51:42] + 10'd1)
      return;

    queue = m[51:42];
    if (refresh_last[k] >= 0) begin
      expected = (refresh_last[k] + 2) & 1023;
      refresh_gaps[k]++;
      if (refresh_since[k] > refresh_longest[k])
        refresh_longest[k] = refresh_since[k];
      if (!passed(refresh_since[k] == 8 && queue == expected)) begin
        refresh_late[k]++;
        if (refresh_late[k] <= 2)
          fail($sformatf("TEST %s: lane tx%0d sent the pair of 0x%03h %0d messages after 0x%03h, expected 0x%03h after 8",
                         refresh_label, k, queue, refresh_since[k], refresh_last[k], expected));
      end
    end
    refresh_last[k] = queue;
    refresh_since[k] = 0;
  endfunction

  always @(negedge tx0_fclk) refresh_lane(0, tx0_valid, tx0_data);
  always @(negedge tx1_fclk) refresh_lane(1, tx1_valid, tx1_data);
  always @(negedge tx2_fclk) refresh_lane(2, tx2_valid, tx2_data);

  // Watches the lanes until each has shown the given number of gaps between pairs
  task automatic refresh_gaps_check(string label, int pairs);
    int limit, waited, fewest;
    for (int k = 0; k < 3; k++) begin
      refresh_since[k] = 0;
      refresh_last[k] = -1;
      refresh_gaps[k] = 0;
      refresh_late[k] = 0;
      refresh_longest[k] = 0;
    end
    refresh_watch = 1;

    // Twice the time that the pairs take at 8 messages of 2 ns each
    limit = $rtoi((pairs + 1) * 32.0 / core_period);
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      fewest = refresh_gaps[0];
      for (int k = 1; k < 3; k++)
        if (refresh_gaps[k] < fewest)
          fewest = refresh_gaps[k];
    end while (fewest < pairs && waited < limit);
    refresh_watch = 0;

    for (int k = 0; k < 3; k++) begin
      $display("TEST refresh_slot: %s, lane tx%0d: %0d of %0d gaps not 8 messages, longest %0d", label, k,
               refresh_late[k], refresh_gaps[k], refresh_longest[k]);
      if (!passed(refresh_gaps[k] >= pairs))
        fail($sformatf("TEST refresh_slot: %s, lane tx%0d showed %0d gaps between refresh pairs in %0d cycles, expected %0d",
                       label, k, refresh_gaps[k], waited, pairs));
      if (!passed(refresh_late[k] == 0))
        fail($sformatf("TEST refresh_slot: %s, lane tx%0d: %0d of %0d pairs missed their slot (longest gap %0d), expected every gap 8",
                       label, k, refresh_late[k], refresh_gaps[k], refresh_longest[k]));
    end
  endtask

  // Every refresh pair in its slot, idle and under local traffic, at the core period of the run
  task automatic refresh_slot_test();
    $display("TEST refresh_slot: every refresh pair 8 messages after the one before on all three lanes, core_clk %0.3f ns",
             core_period);
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    partners_traffic(0, 0, 0);
    wait_links(7, 4000);
    refresh_gaps_check("idle", 64);

    // Local queues of odd classes only, so that no TOKEN holds a pair back by its count
    for (int s = 0; s < 4; s++) begin
      set_clear(s);
      for (int i = 0; i < 6; i++)
        set_add(s, local_queue(s, i, 2 * (i & 3) + 1));
    end
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 600;
    deq_permille = 550;
    wait_cycles(100);
    refresh_gaps_check("enqueues and dequeues", 64);
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
  endtask

  // Every link taken down by link_enable while TOKENs of link 1 wait for credits that partner 1 holds
  // back. The purge takes those tokens back, so refresh pairs read before the down carry an admitted
  // count for link 1 that its sent count never reaches again. Once the links are up, every lane must
  // still carry a full walk in its slots and the partners' shadows must converge.
  task automatic refresh_after_purge_case();
    qm_link_book book;
    logic [61:0] m;
    int queues[16];
    int die, hold_at, stream, start, admits_before, refusals_before, queued, unsent, inits, waited, up_at;
    int window_cycles, pairs, refresh_cycles, flight_cycles, judge_from, deadline, mismatches, checked, depth;
    die = model.die_id;
    for (int i = 0; i < 16; i++)
      queues[i] = remote_queue(1, (i & 1) << 1, i >> 1, 0);
    hold_at = 10 + rnd.below(51);
    stream = 120 + rnd.below(141);
    case_start($sformatf("refresh_after_purge: every link down while link 1 holds unsent tokens, %0d enqueues %s %0d %s",
                         stream, "and partner 1 stops reading", hold_at, "cycles into them"));

    // One enqueue a cycle to class 0 queues of partner 1, slices 0 and 2 by turns
    admits_before = model.admits;
    refusals_before = model.refusals;
    start = cycle + 2;
    for (int i = 0; i < stream; i++)
      enqueue(queues[i & 15], -1, 0, -1, start + i);
    while (cycle < start + hold_at)
      @(negedge core_clk);
    u_partner1.hold_reads = 1;
    drain();
    wait_cycles(50);

    // Tokens admitted for link 1 that are neither read by partner 1 nor waiting in its FIFO
    queued = 0;
    for (int i = 0; i < u_partner1.fifo.size(); i++) begin
      m = u_partner1.fifo[i];
      if (m[61:59] == M_TOKEN)
        queued += m[51] + m[33];
    end
    book = model.book[1];
    unsent = book.await_token.size() - queued;
    $display("bench: refresh_after_purge: %0d enqueues admitted and %0d refused, %0d tokens in partner 1's FIFO, %0d unsent",
             model.admits - admits_before, model.refusals - refusals_before, queued, unsent);
    if (!passed(unsent > 0))
      fail("TEST refresh_after_purge: no token waited unsent on link 1 when the links went down, so the case tests nothing");

    // Every link down for 300 cycles, and until link 1's purge has ended. Links 0 and 2 purge at once,
    // and if they came up alone the walk would move on and take the pairs read before the down past
    // link 1 while it is still down. All three must come up together for those pairs to meet link 1 up.
    for (int k = 0; k < 3; k++)
      model.down_event(k, cycle, cycle + 400);
    reg_write(R_CTRL, die);
    model.set_ctrl(die);
    for (int k = 0; k < 3; k++) begin
      model.down_l1[k] = cycle + 10;
      model.link_set(k, L_DOWN, 30);
    end
    wait_cycles(300);
    while (model.unlinks_open(1) > 0)
      wait_cycles(10);
    inits = u_partner1.inits_seen;
    reg_write(R_CTRL, 32'h1C | die);
    model.set_ctrl(32'h1C | die);

    // Partner 1 reads again once the block's INIT has restarted it, which empties its FIFO of the
    // old TOKENs
    waited = 0;
    while (u_partner1.inits_seen == inits && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    u_partner1.hold_reads = 0;
    wait_links(7, 4000);
    up_at = cycle;

    // A full walk on every lane, in order and 8 messages apart. The first pair of a walk leaves within
    // one slot and the last 511 slots later, and the allowance takes the slot that a link coming up
    // may cost the others and the phase of the slots against this window.
    for (int k = 0; k < 3; k++) begin
      refresh_since[k] = 0;
      refresh_last[k] = -1;
      refresh_gaps[k] = 0;
      refresh_late[k] = 0;
      refresh_longest[k] = 0;
    end
    refresh_label = "refresh_after_purge";
    refresh_watch = 1;
    window_cycles = $rtoi((REFRESH_BOUND_NS + REFRESH_WALK_ALLOWANCE_NS) / core_period);
    wait_cycles(window_cycles);
    refresh_watch = 0;
    refresh_label = "refresh_slot";
    for (int k = 0; k < 3; k++) begin
      pairs = refresh_gaps[k] + ((refresh_last[k] >= 0) ? 1 : 0);
      $display("TEST refresh_after_purge: lane tx%0d carried %0d refresh pairs in %0d cycles after the links came up, %0d gaps not 8 messages",
               k, pairs, window_cycles, refresh_late[k]);
      if (!passed(pairs >= 512))
        fail($sformatf("TEST refresh_after_purge: lane tx%0d carried %0d refresh pairs in the %0.1f ns after every link came up, expected the 512 of a full walk",
                       k, pairs, window_cycles * core_period));
    end

    // Shadows judged as the window run judges them, from the later of the last local change and the
    // link up, since no walk moves while every link is down
    refresh_cycles = $rtoi(REFRESH_BOUND_NS / core_period);
    if (refresh_cycles * core_period < REFRESH_BOUND_NS)
      refresh_cycles++;
    flight_cycles = $rtoi((REFRESH_DEADLINE_NS - refresh_cycles * core_period) / core_period);
    judge_from = (model.last_local_change > up_at) ? model.last_local_change : up_at;
    deadline = judge_from + refresh_cycles + flight_cycles;
    while (cycle < deadline)
      @(negedge core_clk);
    mismatches = 0;
    checked = 0;
    for (int q = 0; q < 1024; q++) begin
      if (!model.local_exact(q, depth))
        continue;
      checked++;
      if (u_partner0.pshadow[q] != depth || u_partner1.pshadow[q] != depth || u_partner2.pshadow[q] != depth) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("TEST refresh_after_purge: queue 0x%03h local depth %0d, partners hold %0d %0d %0d %0d cycles after the links came up",
                         q, depth, u_partner0.pshadow[q], u_partner1.pshadow[q], u_partner2.pshadow[q], cycle - up_at));
      end
    end
    $display("TEST refresh_after_purge: %0d settled local depths against the partners' shadows, %0d differ", checked,
             mismatches);
    if (!passed(checked > 1000))
      fail($sformatf("TEST refresh_after_purge: only %0d queues had a settled local depth", checked));
    if (!passed(mismatches == 0))
      fail($sformatf("TEST refresh_after_purge: %0d queues not converged after the refresh bound", mismatches));

    for (int i = 0; i < 16; i++)
      dequeue_all(queues[i], "refresh_after_purge");
    case_end("refresh_after_purge");
  endtask

  // Refresh pairs read as one snapshot
  bit          snapshot_watch = 0;
  int          snapshot_queue = -1;
  int          snapshot_offset;
  int          snapshot_walk;
  bit          snapshot_held[3];
  logic [30:0] snapshot_first_beat[3];
  int          snapshot_count[3];
  int          snapshot_recent0[3][8];
  int          snapshot_recent1[3][8];
  int          snapshot_report0[3];
  int          snapshot_report1[3];
  int          snapshot_judged;
  int          snapshot_worst;

  // Every DEPTH that carries both queues of the pair is judged, window reports included. The one
  // sent 8 messages before the next pair of the walk is the refresh report.
  function automatic void snapshot_lane(int k, logic valid, logic [31:0] data);
    logic [61:0] m;
    int queue, lead, slot, before0, before1;
    if (!snapshot_watch || valid !== 1'b1) begin
      snapshot_held[k] = 0;
      return;
    end
    if (data[31]) begin
      snapshot_first_beat[k] = data[30:0];
      snapshot_held[k] = 1;
      return;
    end
    if (!snapshot_held[k])
      return;
    snapshot_held[k] = 0;
    m = {snapshot_first_beat[k], data[30:0]};
    slot = snapshot_count[k] % 8;
    snapshot_count[k]++;
    before0 = snapshot_recent0[k][slot];
    before1 = snapshot_recent1[k][slot];
    snapshot_recent0[k][slot] = -1;
    snapshot_recent1[k][slot] = -1;
    if (m[61:59] != M_DEPTH || !m[52] || m[42] || m[25:16] != m[51:42] + 10'd1)
      return;

    queue = m[51:42];
    if (k == 0)
      snapshot_walk = queue;
    if (snapshot_queue < 0)
      return;
    if (queue == snapshot_queue) begin
      lead = int'(m[15:0]) - int'(m[41:26]) - snapshot_offset;
      snapshot_judged++;
      if (lead > snapshot_worst)
        snapshot_worst = lead;
      if (!passed(lead >= 0 && lead <= 2))
        fail($sformatf("TEST refresh_snapshot: lane tx%0d reported 0x%03h at %0d and 0x%03h at %0d, the odd queue %0d ahead, expected 0 to 2",
                       k, queue, m[41:26], queue + 1, m[15:0], lead));
      snapshot_recent0[k][slot] = m[41:26];
      snapshot_recent1[k][slot] = m[15:0];
    end else if (queue == snapshot_queue + 2 && before0 >= 0) begin
      snapshot_report0[k] = before0;
      snapshot_report1[k] = before1;
    end
  endfunction

  always @(negedge tx0_fclk) snapshot_lane(0, tx0_valid, tx0_data);
  always @(negedge tx1_fclk) snapshot_lane(1, tx1_valid, tx1_data);
  always @(negedge tx2_fclk) snapshot_lane(2, tx2_valid, tx2_data);

  // The two reads of a pair go to the ledger back to back. We fill both queues of a local pair in
  // step, odd queue first, while the walk passes it, so their depths never differ by more than one
  // decision. A slice takes one request every second cycle, so the odd queue can gain at most one
  // more between the two reads and may lead by 2 at most. A second read taken a slot (12.8 cycles at
  // 1.25 ns) after the first would show a lead of 3 or more.
  task automatic refresh_snapshot_test();
    int target, depth0, depth1, final0, final1, waited, limit, reported;
    bit exact0, exact1;
    $display("TEST refresh_snapshot: both depths of a refresh pair read together, core_clk %0.3f ns", core_period);
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    partners_traffic(0, 0, 0);
    wait_links(7, 4000);
    for (int k = 0; k < 3; k++) begin
      snapshot_count[k] = 0;
      snapshot_report0[k] = -1;
      snapshot_report1[k] = -1;
      for (int i = 0; i < 8; i++) begin
        snapshot_recent0[k][i] = -1;
        snapshot_recent1[k][i] = -1;
      end
    end
    snapshot_walk = -1;
    snapshot_queue = -1;
    snapshot_judged = 0;
    snapshot_worst = 0;
    snapshot_watch = 1;

    // A local pair at least 8 pairs ahead of the walk, skipping pairs whose depth the model is unsure of
    limit = $rtoi(2.0 * REFRESH_BOUND_NS / core_period);
    waited = 0;
    target = -1;
    while (target < 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
      if (snapshot_walk < 0 || queue_owner(snapshot_walk) != model.die_id)
        continue;
      for (int queue = snapshot_walk + 16; queue < snapshot_walk + 48 && target < 0; queue += 2) begin
        if (queue_owner(queue) != model.die_id)
          break;
        if (model.local_exact(queue, depth0) && model.local_exact(queue + 1, depth1))
          target = queue;
      end
    end
    if (!passed(target >= 0)) begin
      fail($sformatf("TEST refresh_snapshot: the walk reached no settled local pair in %0d cycles", limit));
      snapshot_watch = 0;
      return;
    end
    snapshot_offset = depth1 - depth0;
    snapshot_queue = target;

    // Fill until every lane has sent the next pair of the walk
    limit = $rtoi(40 * 16.0 / core_period);
    waited = 0;
    do begin
      if (enq_script.size() < 2) begin
        enqueue(target + 1);
        enqueue(target);
      end
      wait_cycles(1);
      waited++;
      reported = 0;
      for (int k = 0; k < 3; k++)
        reported += snapshot_report0[k] >= 0;
    end while (reported < 3 && waited < limit);
    drain();
    wait_cycles(100);
    snapshot_watch = 0;
    snapshot_queue = -1;

    exact0 = model.local_exact(target, final0);
    exact1 = model.local_exact(target + 1, final1);
    if (!passed(exact0 && exact1))
      fail($sformatf("TEST refresh_snapshot: depths of 0x%03h and 0x%03h not settled after the ramp", target, target + 1));
    $display("TEST refresh_snapshot: 0x%03h and 0x%03h filled from %0d %0d to %0d %0d, %0d reports judged, largest lead %0d",
             target, target + 1, depth0, depth1, final0, final1, snapshot_judged, snapshot_worst);
    for (int k = 0; k < 3; k++) begin
      $display("TEST refresh_snapshot: lane tx%0d refresh report %0d %0d", k, snapshot_report0[k], snapshot_report1[k]);
      if (!passed(snapshot_report0[k] > depth0 && snapshot_report1[k] >= 0 && snapshot_report1[k] < final1))
        fail($sformatf("TEST refresh_snapshot: lane tx%0d refresh report of 0x%03h %0d %0d not read while it filled (%0d %0d to %0d %0d)",
                       k, target, snapshot_report0[k], snapshot_report1[k], depth0, depth1, final0, final1));
    end

    // Cells back
    for (int i = depth0; i < final0; i++)
      dequeue(target);
    for (int i = depth1; i < final1; i++)
      dequeue(target + 1);
    drain();
    drain_frees();
  endtask

  // Transfers at a core edge with core_rst_n asserted
  function automatic void reset_transfer(string port, string ready);
    fail($sformatf("TEST reset_first_edge: %s transfer at the core_clk edge at %0.3f ns in core reset (%s 1, expected 0)",
                   port, $realtime, ready));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      if (enq_valid === 1'b1 && enq_ready === 1'b1)
        reset_transfer("enqueue", "enq_ready");
      if (deq_valid === 1'b1 && deq_ready === 1'b1)
        reset_transfer("dequeue", "deq_ready");
      if (deq_free_valid === 1'b1 && deq_free_ready === 1'b1)
        reset_transfer("free-return", "deq_free_ready");
    end
  end

  // Holds the core reset back to a cycle in which all three request ports are about to transfer,
  // so that it falls between two edges with every valid and ready high
  task automatic reset_first_edge_wait();
    int saved_enq, saved_deq, waited;
    bit ready_all;
    saved_enq = enq_permille;
    saved_deq = deq_permille;
    enq_permille = 1000;
    deq_permille = 1000;
    waited = 0;
    do begin
      @(negedge core_clk);
      #0.05;
      ready_all = enq_valid === 1'b1 && enq_ready === 1'b1 && deq_valid === 1'b1 && deq_ready === 1'b1 &&
                  deq_free_valid === 1'b1 && deq_free_ready === 1'b1;
      waited++;
    end while (!ready_all && waited < 400);
    enq_permille = saved_enq;
    deq_permille = saved_deq;
    if (!passed(ready_all))
      fail("TEST reset_first_edge: no cycle in 400 with enqueue, dequeue and free return all about to transfer");
    else
      $display("TEST reset_first_edge: core_rst_n falls at %0.3f ns between two core_clk edges, every valid and ready high",
               $realtime + 0.37);
  endtask

  // SEC-DED injection through INJECT, and the register map
  int injected_ptr = 0;

  task automatic inject_case(int bit_index, bit double_error, int slice, int cells);
    int queue, ptr;
    logic [31:0] value;
    queue = local_queue(slice, 2 + (bit_index & 3), bit_index & 7);
    drain();
    reg_write(R_INJECT, (slice << 8) | (bit_index << 2) | (double_error << 1) | 1);
    reg_read(R_INJECT, value);
    if (!passed(value[0]))
      fail("INJECT arm cleared before any link-word write");
    enqueue(queue);
    drain();
    if (model.queues[queue].cells.size() == 0) begin
      fail($sformatf("INJECT case of bit %0d: the enqueue of queue 0x%03h was not admitted", bit_index, queue));
      return;
    end
    ptr = model.queues[queue].cells[model.queues[queue].cells.size() - 1].ptr;
    model.queues[queue].cells[model.queues[queue].cells.size() - 1].corrupt = double_error ? 2 : 1;
    injected_ptr = ptr;
    reg_read(R_INJECT, value);
    if (!passed(value == ((slice << 8) | (bit_index << 2) | (double_error << 1))))
      fail($sformatf("INJECT reads 0x%08h after the injected write, arm should clear", value));
    for (int i = 1; i < cells; i++)
      enqueue(queue);
    drain();
    for (int i = 0; i < cells; i++)
      dequeue(queue);
    drain();
    if (double_error) begin
      enqueue(queue);
      dequeue(queue);
      drain();

      // The bad word was never a VALID dequeue, so the local depth keeps it
      ledger_check(queue, "double error");
    end
    drain_frees();
  endtask

  // A free-list word spilled with a double-bit error and found by the refill that reads it
  // back. Appends take pool pointers ahead of fresh rows, so 24 of them leave the pool empty.
  // Sixteen cells are then returned in order with INJECT armed, and the first spill, which
  // is the first of them, takes the injection. It goes to the bottom of the free list, so
  // the appends after it must drain the whole list before the refill reaches it.
  task automatic refill_case(int slice, int bit_index);
    int queue, first;
    int taken[$];
    qm_queue q;
    free_req_t f;
    logic [31:0] value, armed;
    queue = local_queue(slice, 6, 2);
    for (int i = 0; i < 24; i++)
      enqueue(queue);
    drain();
    for (int i = 0; i < 16; i++)
      dequeue(queue);
    drain();
    q = model.queues[queue];
    if (q.gone.size() < 16) begin
      fail($sformatf("refill case: queue 0x%03h answered only %0d cells", queue, q.gone.size()));
      return;
    end
    for (int i = 0; i < 16; i++)
      taken.push_back(q.gone[q.gone.size() - 16 + i].ptr);
    first = taken[0];

    // Returns up to a full pool, with the first spill injected
    armed = (slice << 8) | (bit_index << 2) | 3;
    reg_write(R_INJECT, armed);
    foreach (taken[i]) begin
      f.ptr = taken[i];
      f.not_before = cycle;
      free_script.push_back(f);
    end
    drain_frees();
    wait_cycles(20);
    reg_read(R_INJECT, value);
    if (!passed(value == (armed & ~1)))
      fail($sformatf("refill case: INJECT reads 0x%08h after 16 free returns to slice %0d, so no pointer was spilled",
                     value, slice));
    address_expect(0, "refill case, after the spill");

    // Appends until the pool and the free list are both used up
    for (int i = 0; i < 24; i++)
      enqueue(queue);
    drain();
    wait_cycles(20);
    model.uncorrectable(first, 1);
    address_expect(32'h8000_2000 | first, "free-list refill");
  endtask

  // Finds that meet a clear or each other in one core cycle. The node raises its request on
  // the ring edge after the one that takes the last byte, and the core side acts a fixed number
  // of cycles after the first core edge that sees it. A request taken a given number of cycles
  // after that edge has its find a fixed number of cycles later, so timed reads of ECC_ADDRESS
  // give the first offset whose find the access no longer sees, which puts the find in the
  // access cycle. That offset is found for a dequeue and for an append that starts a refill.
  int timed_queues = 0;
  int spill_returns = 0;

  // A ring access, and a request of the queue taken the offset in cycles after that core edge
  task automatic timed_access(bit read, logic [15:0] address, bit append, int queue, int offset,
                              output logic [31:0] value);
    int status, edge_cycle, taken;
    fork
      ring_access(read, model.die_id, 0, address, '0, value, status);
      begin
        real request_time;
        int ahead;
        @(posedge ring_in_frame);
        repeat (6) @(posedge ring_clk);
        request_time = $realtime + 20.0;
        ahead = 1;
        while (core_rise + ahead * core_period_seen <= request_time)
          ahead++;
        edge_cycle = cycle + ahead;
        if (append)
          enqueue(queue, -1, 0, -1, edge_cycle + offset - 1);
        else
          dequeue(queue, edge_cycle + offset - 1);
      end
    join
    drain();
    wait_cycles(10);
    taken = append ? last_enq_take : last_deq_take;
    if (!passed(status == 0))
      fail($sformatf("timed %s of register 0x%04h came back with status %0d", read ? "read" : "write", address, status));
    if (!passed(taken == edge_cycle + offset))
      fail($sformatf("timed request of queue 0x%03h taken at cycle %0d, not %0d", queue, taken, edge_cycle + offset));
  endtask

  // A fresh queue whose only cell is uncorrectable, and the value ECC_ADDRESS takes from it
  task automatic bad_head(int slice, output int queue, output logic [31:0] find);
    qm_queue q;
    queue = local_queue(slice, timed_queues >> 3, timed_queues & 7);
    timed_queues++;
    drain();
    reg_write(R_INJECT, (slice << 8) | (5 << 2) | 3);
    enqueue(queue);
    drain();
    q = model.queues[queue];
    find = 0;
    if (q.cells.size() != 1) begin
      fail($sformatf("the enqueue of queue 0x%03h was not admitted", queue));
      return;
    end
    q.cells[0].corrupt = 2;
    find = 32'h8000_0000 | q.cells[0].ptr;
  endtask

  // Eight pointers in the pool and an uncorrectable word at the head of the free list, so that
  // the next append to the returned queue starts a refill that finds it. The pool is emptied by
  // appends, then refilled by returns with INJECT armed until the first spill. How many returns
  // that takes is found once, by reading INJECT after each.
  task automatic bad_free_head(int slice, output int queue, output logic [31:0] find);
    int count, returned;
    int taken[$];
    qm_queue q;
    free_req_t f;
    logic [31:0] value, armed;
    queue = local_queue(slice, 7, 3);
    drain();
    for (int i = 0; i < 24; i++)
      enqueue(queue);
    drain();
    count = (spill_returns > 0) ? spill_returns : 16;
    for (int i = 0; i < count; i++)
      dequeue(queue);
    drain();
    q = model.queues[queue];
    for (int i = 0; i < count; i++)
      taken.push_back(q.gone[q.gone.size() - count + i].ptr);
    find = 32'h8000_2000 | taken[0];

    armed = (slice << 8) | (9 << 2) | 3;
    reg_write(R_INJECT, armed);
    returned = 0;
    value = armed;
    while (value[0] && returned < count) begin
      f.ptr = taken[returned];
      f.not_before = cycle;
      free_script.push_back(f);
      returned++;
      if (spill_returns == 0 || returned == count) begin
        drain_frees();
        wait_cycles(10);
        reg_read(R_INJECT, value);
      end
    end
    if (!passed(!value[0])) begin
      fail($sformatf("INJECT still armed after %0d free returns to slice %0d, so nothing was spilled", returned, slice));
      return;
    end
    if (spill_returns == 0) begin
      spill_returns = returned;
      $display("bench: the first spill from an empty pool came with free return %0d", returned);
    end

    // The pool holds one less than the returns, and appends take it down to 8
    for (int i = 0; i < spill_returns - 9; i++)
      enqueue(queue);
    drain();
  endtask

  // Whether a read of ECC_ADDRESS sees a find whose request is taken at the offset
  task automatic timed_read(bit refill, int offset, output bit seen);
    int queue;
    logic [31:0] find, value;
    if (refill)
      bad_free_head(3, queue, find);
    else
      bad_head(1, queue, find);
    timed_access(1, R_ECC_ADDRESS, refill, queue, offset, value);
    if (refill)
      model.uncorrectable(find[12:0], 1);
    seen = value == find;
    if (!passed(value == find || value == 0))
      fail($sformatf("ECC_ADDRESS reads 0x%08h in a timed read at offset %0d, expected 0 or 0x%08h", value, offset, find));
    if (!passed(model.ecc_address == find))
      fail($sformatf("the model holds ECC_ADDRESS 0x%08h after a timed read, expected 0x%08h", model.ecc_address, find));
    address_clear(0);
  endtask

  // The offset of a request whose find falls in the cycle of a ring access
  task automatic find_offset(bit refill, output int offset);
    int seen_at, unseen_at, middle;
    bit seen;
    seen_at = -10;
    unseen_at = 6;
    offset = 0;
    timed_read(refill, seen_at, seen);
    if (!passed(seen)) begin
      fail($sformatf("a read does not see a find whose request was taken %0d cycles ahead", -seen_at));
      return;
    end
    timed_read(refill, unseen_at, seen);
    if (!passed(!seen)) begin
      fail($sformatf("a read sees a find whose request was taken %0d cycles after it", unseen_at));
      return;
    end
    while (unseen_at - seen_at > 1) begin
      middle = (seen_at + unseen_at) / 2;
      timed_read(refill, middle, seen);
      if (seen)
        seen_at = middle;
      else
        unseen_at = middle;
    end
    offset = unseen_at;
    if (refill)
      $display("bench: a refill's find falls in the cycle of the ring access when its append is taken at offset %0d",
               offset);
    else
      $display("bench: a dequeue's find falls in the cycle of the ring access when the dequeue is taken at offset %0d",
               offset);
  endtask

  // A clear with a find at the offset, from a clear register or one that holds an earlier find
  task automatic timed_clear(int offset, bit held, bit kept, string label);
    int queue, other;
    logic [31:0] find, earlier, value;
    if (held) begin
      bad_head(1, other, earlier);
      dequeue(other);
      drain();
    end
    bad_head(1, queue, find);
    timed_access(0, R_ECC_ADDRESS, 0, queue, offset, value);
    model.ecc_address = kept ? find : 0;
    address_expect(kept ? find : 0, label);
    address_clear(0);
  endtask

  task automatic timed_count(int offset, bit counted, string label);
    int queue, prior;
    logic [31:0] find, value;
    bad_head(1, queue, find);
    prior = model.ecc_uncorrected;
    timed_access(1, R_ECC_UNCORR, 0, queue, offset, value);
    if (!passed(value == prior + counted))
      fail($sformatf("%s: ECC_UNCORRECTED reads %0d, expected %0d", label, value, prior + counted));
    address_clear(0);
  endtask

  // A refill's find in one slice and a dequeue's find in another, in one cycle
  task automatic two_slice_finds(int refill_slice, int dequeue_slice, int refill_offset, int dequeue_offset,
                                 string label);
    int refill_queue, dequeue_queue, start;
    logic [31:0] refill_find, dequeue_find, expected;
    bad_free_head(refill_slice, refill_queue, refill_find);
    bad_head(dequeue_slice, dequeue_queue, dequeue_find);
    wait_cycles(10);
    start = cycle + 4;
    enqueue(refill_queue, -1, 0, -1, start + refill_offset);
    dequeue(dequeue_queue, start + dequeue_offset);
    drain();
    wait_cycles(10);
    if (!passed(last_enq_take == start + refill_offset + 1 && last_deq_take == start + dequeue_offset + 1))
      fail($sformatf("%s: append taken at cycle %0d and dequeue at %0d, not %0d and %0d", label, last_enq_take,
                     last_deq_take, start + refill_offset + 1, start + dequeue_offset + 1));
    expected = (refill_slice < dequeue_slice) ? refill_find : dequeue_find;
    model.uncorrectable(refill_find[12:0], 1);
    model.ecc_address = expected;
    address_expect(expected, label);
    address_clear(0);
  endtask

  task automatic same_cycle_cases();
    int dequeue_offset, refill_offset;

    // Against a clear
    find_offset(0, dequeue_offset);
    timed_clear(dequeue_offset, 0, 1, "find in the cycle of a clear");
    timed_clear(dequeue_offset, 1, 1, "find in the cycle of a clear, earlier find held");
    timed_clear(dequeue_offset - 1, 1, 0, "find in the cycle before a clear");
    timed_count(dequeue_offset - 1, 0, "count one cycle after ECC_ADDRESS");
    timed_count(dequeue_offset - 2, 1, "count one cycle after ECC_ADDRESS");

    // Two slices, each way round
    find_offset(1, refill_offset);
    two_slice_finds(0, 3, refill_offset, dequeue_offset, "refill of slice 0 and dequeue of slice 3 in one cycle");
    two_slice_finds(3, 0, refill_offset, dequeue_offset, "refill of slice 3 and dequeue of slice 0 in one cycle");
  endtask

  task automatic test_secded();
    logic [31:0] value;
    link_mask = 7;
    partners_traffic(0, 0, 0);
    startup(0);
    auto_free = 0;

    // Reset values and access rules
    reg_expect(R_CTRL, 32'h0000_001C, "CTRL");
    status_check(7);
    for (int a = 2; a <= 6; a++)
      reg_expect(a, 0, $sformatf("counter 0x%04h", a));
    for (int k = 0; k < 3; k++)
      reg_expect(R_LINK_ERRORS + k, 0, "LINK_ERRORS");
    for (int c = 0; c < 8; c++)
      reg_expect(R_THRESH + c, 32'h1000_2000, "THRESH");
    reg_expect(R_INJECT, 0, "INJECT");
    reg_expect(R_LEDGER_QUERY, 0, "LEDGER_QUERY");
    reg_expect(R_LEDGER_LO, 0, "LEDGER_LO");
    reg_expect(R_LEDGER_HI, 0, "LEDGER_HI");
    reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS");
    reg_write(R_ECC_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(R_ECC_ADDRESS, 0, "ECC_ADDRESS after a write");
    reg_write(16'h0030, 32'hFFFF_FFFF);
    reg_expect(16'h0030, 0, "unused 0x0030");
    reg_expect(16'h8421, 0, "unused 0x8421");
    reg_write(R_STATUS, 0);
    status_check(7);
    reg_write(R_SEQ_ERRORS, 32'h0000_0055);
    reg_expect(R_SEQ_ERRORS, 0, "SEQ_ERRORS after a write");
    set_thresh(4, 16'h0456, 16'h0123);
    reg_expect(R_THRESH + 4, 32'h0123_0456, "THRESH 4");
    set_thresh(4, 16'h2000, 16'h1000);

    // Single errors, data, tag, state, next pointer and check bits
    inject_case(0, 0, 0, 1);
    inject_case(3, 0, 1, 1);
    inject_case(4, 0, 2, 2);
    inject_case(12, 0, 3, 1);
    inject_case(25, 0, 0, 3);
    inject_case(31, 0, 1, 2);
    inject_case(32, 0, 2, 1);
    inject_case(38, 0, 3, 1);
    address_expect(0, "single-bit errors");

    // Double errors, the last one wrapping from bit 38 to bit 0. The second is found while
    // ECC_ADDRESS holds the first, and the third after a clear.
    inject_case(7, 1, 3, 1);
    address_expect(32'h8000_0000 | injected_ptr, "first double error");
    value = model.ecc_address;
    inject_case(20, 1, 1, 2);
    address_expect(value, "second double error");
    address_clear(32'h0000_2A5C);
    address_expect(0, "ECC_ADDRESS cleared");
    inject_case(38, 1, 0, 1);
    address_expect(32'h8000_0000 | injected_ptr, "double error after a clear");

    // Free-list refill
    address_clear(0);
    refill_case(2, 9);

    // Finds in the cycle of a clear or of another find
    address_clear(0);
    same_cycle_cases();
    counters_check("after injection");
    reg_write(R_ECC_CORRECTED, 1);
    reg_write(R_ECC_UNCORR, 1);
    model.ecc_corrected = 0;
    model.ecc_uncorrected = 0;

    // Sequence gaps and byte counters
    enqueue(local_queue(0, 7, 7), -1, 0, -1, 0, 5);
    enqueue(local_queue(1, 7, 7));
    enqueue(local_queue(2, 7, 7), -1, 0, -1, 0, 100);
    enqueue(local_queue(3, 7, 7), -1, 0, -1, 0, 1);
    drain();
    if (!passed(model.seq_errors == 3))
      fail($sformatf("the bench counted %0d sequence gaps, it sent 3", model.seq_errors));
    ledger_check(local_queue(1, 7, 7), "registers");
    counters_check("sequence gaps");
    reg_write(R_ADMIT_BYTES, 0);
    reg_write(R_REFUSE_BYTES, 0);
    reg_write(R_SEQ_ERRORS, 0);
    model.admit_bytes = 0;
    model.refuse_bytes = 0;
    model.seq_errors = 0;
    counters_check("cleared");
  endtask

  // Pool exhaustion over many non-empty queues, and token-id exhaustion
  task automatic test_exhaust();
    int queue, admitted, refused, before_admits, before_refusals, remote;
    link_mask = 7;
    partners_traffic(0, 0, 0);
    startup(0);
    auto_free = 0;

    // Every pointer of slice 1 over its 64 local queues, 1,984 cells and 64 placeholders
    queue = local_queue(1, 3, 2);
    before_admits = model.admits;
    before_refusals = model.refusals;
    for (int i = 0; i < 1990; i++)
      enqueue(local_queue(1, (i >> 3) & 7, i & 7));
    drain(12000);
    admitted = model.admits - before_admits;
    refused = model.refusals - before_refusals;
    if (!passed(admitted == 1984 && refused == 6))
      fail($sformatf("slice 1 admitted %0d cells and refused %0d, expected 1984 and 6", admitted, refused));

    // A free return in the same cycle as an enqueue to the empty pool
    dequeue(queue);
    drain();
    if (model.queues[queue].gone.size() == 0) begin
      fail("the full slice answered no cell to a dequeue");
      return;
    end
    begin
      free_req_t f;
      int when;
      when = cycle + 4;
      f.ptr = model.queues[queue].gone[model.queues[queue].gone.size() - 1].ptr;
      f.not_before = when;
      free_script.push_back(f);
      enqueue(queue, -1, 0, -1, when);
      drain();
      drain_frees();
    end
    for (int i = 0; i < 29; i++)
      dequeue(queue);
    for (int i = 0; i < 11; i++)
      dequeue(local_queue(1, 2, 2));
    drain();
    if (model.queues[queue].gone.size() < 30) begin
      fail("the full slice answered too few cells to dequeues");
      return;
    end
    for (int i = 0; i < 29; i++) begin
      free_req_t f;
      f.ptr = model.queues[queue].gone[model.queues[queue].gone.size() - 1 - i].ptr;
      f.not_before = cycle;
      free_script.push_back(f);
    end
    for (int i = 0; i < 11; i++) begin
      free_req_t f;
      qm_queue other;
      other = model.queues[local_queue(1, 2, 2)];
      f.ptr = other.gone[other.gone.size() - 1 - i].ptr;
      f.not_before = cycle;
      free_script.push_back(f);
    end
    drain_frees();
    wait_cycles(100);
    before_admits = model.admits;
    for (int i = 0; i < 30; i++)
      enqueue(queue);
    drain();
    if (!passed(model.admits - before_admits >= 24))
      fail($sformatf("only %0d of 30 enqueues admitted after 41 free returns",
                                                        model.admits - before_admits));

    // Token ids of link 2 with every result held
    remote = remote_queue(2, 2, 4, 1);
    u_partner2.hold_results = 1;
    before_admits = model.admits;
    before_refusals = model.refusals;
    for (int i = 0; i < 134; i++)
      enqueue(remote);
    drain();
    admitted = model.admits - before_admits;
    refused = model.refusals - before_refusals;
    if (!passed(admitted == 127 && refused == 7))
      fail($sformatf("link 2 admitted %0d remote cells and refused %0d with results held, expected 127 and 7", admitted,
                    refused));
    dequeue(remote);
    dequeue(local_queue(0, 1, 1));
    drain();
    u_partner2.hold_results = 0;
    wait_cycles(SETTLE_MSG + 50);
    for (int i = 0; i < 4; i++)
      enqueue(remote);
    for (int i = 0; i < 131; i++)
      dequeue(remote);
    drain(3000);
    if (!passed(model.cell_count(remote) == 0))
      fail($sformatf("queue 0x%03h still holds %0d cells", remote, model.cell_count(remote)));
    ledger_check(remote, "after token exhaustion");
    counters_check("exhaustion");
    pool_refill_case();
  endtask

  // Appends to empty queues while the free list holds the pointers. The phase above used every
  // fresh row of slice 1, so once its cells are back the pool can only refill from the list.
  task automatic pool_refill_case();
    int before_admits, before_refusals, admitted, start;
    free_req_t f;
    $display("TEST pool_refill: 48 enqueues to empty queues of slice 1, one every second cycle, %s",
             "with every pointer in the pool or the free list");

    // Every cell of slice 1 back
    for (int queue = 0; queue < 1024; queue++)
      if (queue_slice(queue) == 1)
        for (int i = model.cell_count(queue); i > 0; i--)
          dequeue(queue);
    drain(8000);
    for (int ptr = 1; ptr < 8192; ptr += 4) begin
      if (model.owner[ptr] == P_SCHED) begin
        f.ptr = ptr;
        f.not_before = cycle;
        free_script.push_back(f);
      end
    end
    drain_frees(6000);
    wait_cycles(50);
    if (!passed(model.n_cells[1] == 0 && model.n_sched[1] == 0 && free_script.size() == 0 && !free_have)) begin
      fail($sformatf("pool_refill: slice 1 still holds %0d cells and %0d unreturned pointers", model.n_cells[1],
                     model.n_sched[1] + free_script.size()));
      return;
    end

    // Two pointers an append, one append every second cycle
    before_admits = model.admits;
    before_refusals = model.refusals;
    start = cycle + 4;
    for (int i = 0; i < 48; i++)
      enqueue(local_queue(1, i >> 3, i & 7), -1, 0, -1, start + 2 * i);
    drain();
    admitted = model.admits - before_admits;
    $display("bench: pool_refill: the 48 enqueues were taken over %0d cycles (95 at one every second cycle)",
             last_enq_take - start);
    if (!passed(admitted == 48))
      fail($sformatf("pool_refill: %0d of 48 enqueues to empty queues of slice 1 admitted and %0d refused, %s",
                     admitted, model.refusals - before_refusals, "expected 48 admitted with 2048 pointers free"));
    counters_check("pool_refill");
  endtask

  // Owner-side checks at the threshold, discard-eligible cells, protocol errors and rejects
  int flood_first_reject = 0;

  // A token of partner k for one of our queues, outside its own traffic and its own depth. With
  // an id given, a token of that id that is still outstanding is replaced and its result is no
  // longer expected.
  function automatic void partner_token(int k, int queue, int id = -1);
    qm_own_token t, old;
    t = new();
    t.queue = queue;
    case (k)
      0: begin
        t.id = (id < 0) ? u_partner0.lowest_free_id() : id;
        t.epoch = u_partner0.epoch;
        old = u_partner0.own_by_id[t.id];
        u_partner0.own_by_id[t.id] = t;
        u_partner0.own_outstanding += (old == null);
        u_partner0.own_unsent.push_back(t);
      end
      1: begin
        t.id = (id < 0) ? u_partner1.lowest_free_id() : id;
        t.epoch = u_partner1.epoch;
        old = u_partner1.own_by_id[t.id];
        u_partner1.own_by_id[t.id] = t;
        u_partner1.own_outstanding += (old == null);
        u_partner1.own_unsent.push_back(t);
      end
      default: begin
        t.id = (id < 0) ? u_partner2.lowest_free_id() : id;
        t.epoch = u_partner2.epoch;
        old = u_partner2.own_by_id[t.id];
        u_partner2.own_by_id[t.id] = t;
        u_partner2.own_outstanding += (old == null);
        u_partner2.own_unsent.push_back(t);
      end
    endcase
    if (old != null)
      model.partner_token_lost(old.op);
  endfunction

  function automatic bit partner_answered(int k, int id);
    case (k)
      0: return u_partner0.own_by_id[id] == null;
      1: return u_partner1.own_by_id[id] == null;
      default: return u_partner2.own_by_id[id] == null;
    endcase
  endfunction

  task automatic test_reject();
    int queue, accepts_before, answered_before, count0, count1, waited;
    int reused_ids[] = '{10, 11, 12, 13, 14, 15, 50, 51};
    logic [52:0] body;
    logic [61:0] m;
    link_mask = 7;
    partners_traffic(0, 0, 0);
    u_partner0.refresh_on = 0;
    u_partner1.refresh_on = 0;
    u_partner2.refresh_on = 0;
    startup(0);
    set_thresh(5, 10, 6);

    // Two tokens of one message for a queue at threshold minus one
    queue = local_queue(1, 3, 5);
    for (int i = 0; i < 9; i++)
      enqueue(queue);
    drain();
    wait_cycles(20);
    answered_before = u_partner0.tokens_answered;
    accepts_before = u_partner0.own_confirmed.size();
    for (int i = 0; i < 2; i++) begin
      qm_own_token t;
      t = new();
      t.id = u_partner0.lowest_free_id();
      t.queue = queue;
      t.epoch = u_partner0.epoch;
      u_partner0.own_by_id[t.id] = t;
      u_partner0.own_unsent.push_back(t);
      u_partner0.own_outstanding++;
      u_partner0.change_local(queue, 1);
    end
    wait_cycles(200);
    if (!passed(u_partner0.tokens_answered - answered_before == 2))
      fail("partner 0 got no answer to its two tokens");
    if (!passed(u_partner0.own_confirmed.size() - accepts_before == 1))
      fail($sformatf("%0d of two tokens at threshold minus one were confirmed", u_partner0.own_confirmed.size() - accepts_before));
    enqueue(queue);
    drain();
    ledger_check(queue, "two tokens");

    // One token in every bank. The partner leaves its own depth alone, so the shadow can only
    // come from the check's increment.
    for (int b = 0; b < 8; b++)
      partner_token(b % 3, queue_number(model.die_id, b, 4));
    wait_cycles(200);
    for (int b = 0; b < 8; b++)
      ledger_check(queue_number(model.die_id, b, 4), "one token in each bank");

    // One token each from two partners at once
    queue = local_queue(2, 4, 5);
    for (int i = 0; i < 9; i++)
      enqueue(queue);
    drain();
    wait_cycles(20);
    count0 = u_partner1.own_confirmed.size() + u_partner2.own_confirmed.size();
    begin
      qm_own_token t1, t2;
      t1 = new();
      t1.id = u_partner1.lowest_free_id();
      t1.queue = queue;
      t1.epoch = u_partner1.epoch;
      t2 = new();
      t2.id = u_partner2.lowest_free_id();
      t2.queue = queue;
      t2.epoch = u_partner2.epoch;
      u_partner1.own_by_id[t1.id] = t1;
      u_partner2.own_by_id[t2.id] = t2;
      u_partner1.own_outstanding++;
      u_partner2.own_outstanding++;
      u_partner1.change_local(queue, 1);
      u_partner2.change_local(queue, 1);
      u_partner1.own_unsent.push_back(t1);
      u_partner2.own_unsent.push_back(t2);
    end
    wait_cycles(200);
    count1 = u_partner1.own_confirmed.size() + u_partner2.own_confirmed.size();
    if (!passed(count1 - count0 == 1))
      fail($sformatf("%0d of two tokens from two partners at threshold minus one were confirmed",
                                          count1 - count0));

    // Discard-eligible cells against THRESH_DE
    queue = local_queue(3, 5, 5);
    for (int i = 0; i < 5; i++)
      enqueue(queue);
    enqueue(queue, -1, 1);
    enqueue(queue, -1, 1);
    enqueue(queue, -1, 0);
    enqueue(queue, -1, 0);
    enqueue(queue, -1, 0);
    drain();
    for (int i = 0; i < 3; i++)
      dequeue(queue);
    enqueue(queue, -1, 1, -1, cycle + 150);
    drain();

    // A token for a queue this die does not own
    protocol_errors(1, count0);
    begin
      qm_own_token t;
      t = new();
      t.id = u_partner1.lowest_free_id();
      t.queue = remote_queue(2, 0, 1, 1);
      t.epoch = u_partner1.epoch;
      u_partner1.own_by_id[t.id] = t;
      u_partner1.own_outstanding++;
      u_partner1.own_unsent.push_back(t);
    end
    wait_cycles(200);
    protocol_errors(1, count1);
    if (!passed(count1 - count0 == 1))
      fail($sformatf("a token for a queue of another die counted %0d protocol errors", count1 - count0));

    // A TOKEN that carries the wrong epoch for partner 2 is dropped and counted. A CONFIRM for
    // its id would fail at the partner, which never sent it.
    protocol_errors(2, count0);
    body = '0;
    body[52] = !u_partner2.epoch;
    body[51] = 1;
    body[50:44] = 7'd127;
    body[43:34] = local_queue(0, 6, 1);
    m = make_msg(M_TOKEN, u_partner2.read_count[5:0], body);
    u_partner2.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
    u_partner2.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    wait_cycles(200);
    protocol_errors(2, count1);
    if (!passed(count1 - count0 == 1))
      fail($sformatf("a TOKEN with a stale epoch counted %0d protocol errors", count1 - count0));

    // Broken framing, an unknown type and an INIT naming the wrong die
    protocol_errors(0, count0);
    wait_cycles(20);
    body = '0;
    body[51:42] = 10'h155;
    body[41:26] = 16'd7;
    m = make_msg(M_DEPTH, u_partner0.read_count[5:0], body);
    u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    u_partner0.raw_beats.push_back({2'b10, 1'b1, m[61:31]});
    body[51:42] = 10'h2aa;
    body[41:26] = 16'd5;
    m = make_msg(M_DEPTH, u_partner0.read_count[5:0], body);
    u_partner0.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
    u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    u_partner0.raw_beats.push_back({2'b00, 32'h0});
    m = make_msg(3'd7, u_partner0.read_count[5:0], '0);
    u_partner0.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
    u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    m = make_msg(M_INIT, 6'd0, init_body(3, 0, 0));
    u_partner0.raw_beats.push_back({2'b10, 1'b1, m[61:31]});
    u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
    model.partner_depth_sent(0, 10'h2aa, 5);
    wait_cycles(300);
    protocol_errors(0, count1);
    if (!passed(count1 - count0 == 2))
      fail($sformatf("an unknown message type and a wrong-die INIT counted %0d protocol errors, not 2",
                                          count1 - count0));
    ledger_check(10'h155, "orphan beat");
    ledger_check(10'h2aa, "first beat after first beat");

    // Results on token ids 104 to 111 of link 2, after a result on id 120, so that the CONFIRM
    // builder finds them only when it wraps to the lowest pending id
    partner_token(2, local_queue(0, 7, 6), 120);
    wait_cycles(100);
    if (!passed(partner_answered(2, 120)))
      fail("link 2: no result came back for token id 120");
    for (int id = 104; id < 112; id++)
      partner_token(2, local_queue(id & 3, (id >> 2) & 7, 6), id);
    wait_cycles(200);
    for (int id = 104; id < 112; id++)
      if (!passed(partner_answered(2, id)))
        fail($sformatf("link 2: no result came back for token id %0d", id));

    // Partner 1 stops reading, so the block uses up its credits. Six results fill the CONFIRM that
    // waits for a credit, and the result of id 50 stays pending behind them. A TOKEN whose second
    // token reuses id 50 is then a protocol error, and only the new check is answered.
    protocol_errors(1, count0);
    u_partner1.hold_reads = 1;
    waited = 0;
    while (u_partner1.fifo.size() < u_partner1.grant && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (!passed(u_partner1.fifo.size() == u_partner1.grant))
      fail($sformatf("link 1 sent %0d messages while partner 1 read none, expected its %0d credits", u_partner1.fifo.size(),
                     u_partner1.grant));
    for (int id = 10; id < 16; id++)
      partner_token(1, local_queue(id & 3, 6, 6), id);
    u_partner1.send_tokens_now();
    wait_cycles(60);
    partner_token(1, local_queue(0, 5, 6), 50);
    u_partner1.send_tokens_now();
    wait_cycles(60);
    partner_token(1, local_queue(1, 5, 6), 51);
    partner_token(1, local_queue(0, 5, 6), 50);
    u_partner1.send_tokens_now();
    wait_cycles(60);
    u_partner1.hold_reads = 0;
    wait_cycles(200);
    protocol_errors(1, count1);
    if (!passed(count1 - count0 == 1))
      fail($sformatf("a TOKEN reusing id 50 with its result pending counted %0d protocol errors", count1 - count0));
    foreach (reused_ids[i])
      if (!passed(partner_answered(1, reused_ids[i])))
        fail($sformatf("link 1: no result came back for token id %0d", reused_ids[i]));

    // A flood of requests to a remote queue whose owner rejects every token. Once
    // the first reject is back, the 0xFFFF shadow must refuse the rest.
    queue = remote_queue(1, 0, 6, 2);
    u_partner1.reject_queue = queue;
    flood_first_reject = 0;
    for (int i = 0; i < 300; i++)
      enqueue(queue);
    drain(2000);
    if (!passed(model.last_admit_of(queue) > 0 && model.last_admit_of(queue) < model.first_reject_of(queue) + 200))
      fail($sformatf("queue 0x%03h still admitted cells at cycle %0d, the owner's first reject left at cycle %0d",
                     queue, model.last_admit_of(queue), model.first_reject_of(queue)));
    $display("bench: reject flood of queue 0x%03h: first reject sent at cycle %0d, last admission answered at cycle %0d",
             queue, model.first_reject_of(queue), model.last_admit_of(queue));
    for (int i = 0; i < 8; i++)
      dequeue(queue);
    drain();
    u_partner1.reject_queue = -1;

    // Random rejects under mixed traffic
    partners_token_queues(8);
    partners_traffic(150, 30, 60);
    u_partner0.refresh_on = 1;
    u_partner1.refresh_on = 1;
    u_partner2.refresh_on = 1;
    build_queue_set(2, 3);
    u_partner0.reject_permille = 350;
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 450;
    deq_permille = 400;
    wait_cycles(1500);
    u_partner0.reject_permille = 0;
    if (!passed(u_partner0.rejects_sent > 10))
      fail($sformatf("partner 0 rejected only %0d tokens", u_partner0.rejects_sent));
    wait_cycles(300);
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    wait_cycles(200);
    status_check(7);
    counters_check("reject");
  endtask

  // A series of admission races on one remote queue, each ended by the owner's rejects. X keeps a
  // confirmed head that is never dequeued, so no walk can return the rejected cells. The partner's
  // DEPTH (X, 0) before each round clears the 0xFFFF shadow that the last round's rejects set.
  task automatic reject_release_case();
    int queue, spare_queue, admits_before, admitted, short_rounds, waited;
    logic [52:0] body;
    logic [61:0] m;
    queue = remote_queue(2, 3, 7, 1);
    spare_queue = local_queue(3, 7, 1);
    case_start($sformatf("reject_release: 18 rounds of 120 cells of queue 0x%03h rejected by partner 2, %s 0x%03h of slice 3",
                         queue, "then 8 enqueues to empty queue", spare_queue));

    // Confirmed head
    enqueue(queue);
    drain();
    links_settle();
    if (!passed(model.cell_count(queue) == 1)) begin
      fail($sformatf("reject_release: queue 0x%03h holds %0d cells after its first enqueue, expected 1", queue,
                     model.cell_count(queue)));
      case_end("reject_release");
      return;
    end

    u_partner2.reject_queue = queue;
    short_rounds = 0;
    for (int round = 1; round <= 18; round++) begin
      body = '0;
      body[51:42] = queue;
      m = make_msg(M_DEPTH, u_partner2.read_count[5:0], body);
      u_partner2.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
      u_partner2.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
      model.partner_depth_sent(2, queue, 0);
      wait_cycles(40);

      // Every token checked and held before the first reject leaves
      u_partner2.hold_results = 1;
      admits_before = model.admits;
      for (int i = 0; i < 120; i++)
        enqueue(queue, -1, 0, -1, cycle + 2 + 2 * i);
      drain();
      admitted = model.admits - admits_before;
      if (!passed(admitted == 120)) begin
        short_rounds++;
        if (short_rounds <= 3)
          fail($sformatf("reject_release round %0d: %0d of 120 enqueues to queue 0x%03h admitted, expected 120 %s",
                         round, admitted, queue, $sformatf("(%0d cells rejected so far)", u_partner2.rejects_sent)));
      end
      waited = 0;
      while ((u_partner2.results.size() < admitted || u_partner2.pshadow[queue] != 1 + admitted) && waited < 1000) begin
        wait_cycles(10);
        waited += 10;
      end
      u_partner2.hold_results = 0;

      // The last back-out brings the local depth of X, as the partner hears it, back to 1
      while ((u_partner2.results.size() > 0 || u_partner2.pshadow[queue] != 1) && waited < 3000) begin
        wait_cycles(10);
        waited += 10;
      end
      if (!passed(waited < 3000)) begin
        fail($sformatf("reject_release round %0d: partner 2 owes %0d results and hears depth %0d of queue 0x%03h %s",
                       round, u_partner2.results.size(), u_partner2.pshadow[queue], queue, "after 3000 cycles"));
        break;
      end

      // A rejected cell keeps its token id until its unlink ends, so the next round waits for them all
      while (model.unlinks_open(2) > 0)
        wait_cycles(10);
      wait_cycles(20);
    end
    u_partner2.reject_queue = -1;
    if (short_rounds > 3)
      fail($sformatf("reject_release: %0d of 18 rounds were short", short_rounds));

    // The slice must have the rejected pointers back
    admits_before = model.admits;
    for (int i = 0; i < 8; i++)
      enqueue(spare_queue);
    drain();
    admitted = model.admits - admits_before;
    if (!passed(admitted == 8))
      fail($sformatf("reject_release: %0d of 8 enqueues to empty queue 0x%03h admitted after %0d rejects of %s",
                     admitted, spare_queue, u_partner2.rejects_sent, $sformatf("queue 0x%03h, expected 8", queue)));
    counters_check("reject_release");
    case_end("reject_release");
  endtask

  // Partner settings by link number
  function automatic void partner_hold(int k, bit hold);
    case (k)
      0: u_partner0.hold_results = hold;
      1: u_partner1.hold_results = hold;
      default: u_partner2.hold_results = hold;
    endcase
  endfunction

  function automatic void partner_verdict(int k, bit accept);
    case (k)
      0: u_partner0.verdicts.push_back(accept);
      1: u_partner1.verdicts.push_back(accept);
      default: u_partner2.verdicts.push_back(accept);
    endcase
  endfunction

  function automatic int partner_held(int k);
    case (k)
      0: return u_partner0.results.size();
      1: return u_partner1.results.size();
      default: return u_partner2.results.size();
    endcase
  endfunction

  task automatic wait_held(int k, int count, string label);
    int waited;
    waited = 0;
    while (partner_held(k) < count && waited < 1000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (!passed(partner_held(k) >= count))
      fail($sformatf("%s: partner %0d holds %0d token checks, expected %0d", label, k, partner_held(k), count));
  endtask

  // A remote queue with one confirmed cell at its head
  task automatic confirmed_head(int k, int queue);
    partner_verdict(k, 1);
    enqueue(queue);
    drain();
    links_settle();
  endtask

  // Every cell answered, one dequeue every 8 cycles so that each one is uncontended
  task automatic dequeue_all(int queue, string label);
    int count;
    count = model.cell_count(queue);
    for (int i = 0; i <= count; i++)
      dequeue(queue, cycle + 8 * i);
    drain(8 * count + 400);
    if (!passed(model.cell_count(queue) == 0))
      fail($sformatf("%s: queue 0x%03h still holds %0d cells after %0d dequeues", label, queue, model.cell_count(queue),
                     count + 1));
  endtask

  // Every queue of the slice dequeued to empty, so that no cell is left whose fate the model does not know
  task automatic empty_slice(int slice);
    for (int queue = 0; queue < 1024; queue++)
      if (queue_slice(queue) == slice && !model.queues[queue].error)
        for (int i = model.cell_count(queue); i >= 0; i--)
          dequeue(queue);
    drain(8000);
    drain_frees();
  endtask

  // Local cells that leave only a few pointers of the slice free, so that a pointer check is short
  task automatic prefill(int slice, int keep);
    int lo, hi, queue, count;
    drain();
    drain_frees();
    wait_cycles(20);
    model.slice_free(slice, lo, hi);
    queue = local_queue(slice, 6, 0);
    count = lo - keep - ((model.cell_count(queue) == 0) ? 1 : 0);
    $display("bench: %0d cells of queue 0x%03h leave %0d of the %0d free pointers of slice %0d", count, queue, keep, lo,
             slice);
    for (int i = 0; i < count; i++)
      enqueue(queue);
    drain(4 * count + 400);
  endtask

  // Every free pointer of the slice taken by one empty local queue, which is then emptied again. Once
  // the last unlink that the model allows for has ended, the model knows the free count exactly.
  task automatic pointer_check(int slice, string label);
    int lo, hi, waited, queue, admits_before, refusals_before, admitted, refused;
    drain();
    drain_frees();
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      model.slice_free(slice, lo, hi);
    end while (lo != hi && waited < 4000);
    if (!passed(lo == hi)) begin
      fail({$sformatf("%s: the model still counts %0d..%0d free pointers in slice %0d, %0d cells in doubt", label, lo, hi,
                      slice, model.n_ambig[slice]), model.doubt_text(slice)});
      return;
    end
    queue = local_queue(slice, 7, 7);
    admits_before = model.admits;
    refusals_before = model.refusals;
    for (int i = 0; i < lo; i++)
      enqueue(queue);
    drain(4 * lo + 400);
    admitted = model.admits - admits_before;
    refused = model.refusals - refusals_before;
    $display("bench: %s: %0d of %0d enqueues to empty queue 0x%03h admitted with %0d pointers of slice %0d free", label,
             admitted, lo, queue, lo, slice);
    if (!passed(admitted == lo - 1 && refused == 1))
      fail($sformatf("%s: %0d enqueues to empty queue 0x%03h admitted and %0d refused, expected %0d and 1 %s", label,
                     admitted, queue, refused, lo - 1, $sformatf("with %0d pointers of slice %0d free", lo, slice)));
    dequeue_all(queue, label);
    drain_frees();
  endtask

  int case_fails_before = 0;

  function automatic void case_start(string text);
    $display("TEST %s", text);
    case_fails_before = fail_count;
  endfunction

  function automatic void case_end(string name);
    if (fail_count == case_fails_before)
      $display("TEST %s: passed", name);
    else
      $display("TEST %s: %0d failed checks", name, fail_count - case_fails_before);
  endfunction

  // Rejects answered last token first, so that each unlink finds its next cell already gone
  task automatic reject_reverse_case();
    int queue;
    queue = remote_queue(2, 2, 1, 3);
    case_start($sformatf("reject_reverse: 24 cells of queue 0x%03h behind a confirmed head, 16 rejected, %s", queue,
                         "results sent in reverse order of their tokens"));
    confirmed_head(2, queue);
    partner_hold(2, 1);
    for (int i = 0; i < 24; i++) begin
      partner_verdict(2, i % 3 == 2);
      enqueue(queue);
    end
    drain();
    wait_held(2, 24, "reject_reverse");
    u_partner2.reverse_results();
    partner_hold(2, 0);
    pointer_check(2, "reject_reverse");
    dequeue_all(queue, "reject_reverse");
    case_end("reject_reverse");
  endtask

  task automatic reject_alternate_case();
    int queue;
    queue = remote_queue(0, 2, 2, 3);
    case_start($sformatf("reject_alternate: 24 cells of queue 0x%03h behind a confirmed head, rejected and accepted %s",
                         queue, "in turn"));
    confirmed_head(0, queue);
    partner_hold(0, 1);
    for (int i = 0; i < 24; i++) begin
      partner_verdict(0, i & 1);
      enqueue(queue);
    end
    drain();
    wait_held(0, 24, "reject_alternate");
    partner_hold(0, 0);
    pointer_check(2, "reject_alternate");
    dequeue_all(queue, "reject_alternate");
    case_end("reject_alternate");
  endtask

  // The head rejected, alone and in front of other cells
  task automatic reject_head_case();
    int alone, queue;
    bit pattern[] = '{0, 0, 1, 0, 1, 1};
    alone = remote_queue(1, 2, 4, 3);
    queue = remote_queue(1, 2, 5, 3);
    case_start($sformatf("reject_head: the only cell of queue 0x%03h rejected, and queue 0x%03h with %s", alone, queue,
                         "rejects of its first two cells and its fourth"));
    partner_hold(1, 1);
    partner_verdict(1, 0);
    enqueue(alone);
    foreach (pattern[i]) begin
      partner_verdict(1, pattern[i]);
      enqueue(queue);
    end
    drain();
    wait_held(1, 7, "reject_head");
    partner_hold(1, 0);
    pointer_check(2, "reject_head");
    dequeue_all(alone, "reject_head");
    dequeue_all(queue, "reject_head");
    case_end("reject_head");
  endtask

  // Results arrive while the scheduler keeps asking for the queue
  task automatic reject_dequeue_case();
    int queue, start;
    queue = remote_queue(2, 2, 7, 3);
    case_start($sformatf("reject_dequeue: 30 cells of queue 0x%03h, 20 rejected while the queue is dequeued %s", queue,
                         "every 4 cycles"));
    partner_hold(2, 1);
    for (int i = 0; i < 30; i++) begin
      partner_verdict(2, i % 3 == 1);
      enqueue(queue);
    end
    drain();
    wait_held(2, 30, "reject_dequeue");
    start = cycle + 4;
    for (int i = 0; i < 80; i++)
      dequeue(queue, start + 4 * i);
    wait_cycles(40);
    partner_hold(2, 0);
    drain();
    pointer_check(2, "reject_dequeue");
    dequeue_all(queue, "reject_dequeue");
    case_end("reject_dequeue");
  endtask

  // Rejects from all three links at once in one slice
  task automatic reject_three_links_case();
    int queues[3];
    for (int k = 0; k < 3; k++)
      queues[k] = remote_queue(k, 2, (k == 0) ? 1 : (k == 1) ? 2 : 4, 4);
    case_start($sformatf("reject_three_links: 16 cells each of queues 0x%03h 0x%03h 0x%03h of slice 2 behind %s",
                         queues[0], queues[1], queues[2], "confirmed heads, 12 of each rejected, all links at once"));
    for (int k = 0; k < 3; k++)
      confirmed_head(k, queues[k]);
    for (int k = 0; k < 3; k++)
      partner_hold(k, 1);
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 3; k++) begin
        partner_verdict(k, i % 4 == 3);
        enqueue(queues[k]);
      end
    end
    drain();
    for (int k = 0; k < 3; k++)
      wait_held(k, 16, "reject_three_links");
    for (int k = 0; k < 3; k++)
      partner_hold(k, 0);
    pointer_check(2, "reject_three_links");
    for (int k = 0; k < 3; k++)
      dequeue_all(queues[k], "reject_three_links");
    case_end("reject_three_links");
  endtask

  // Rejects in a queue that an uncorrectable head has put in error. The rejected cells go back to the
  // pool, while the confirmed ones and the placeholder stay with the queue until core reset.
  task automatic reject_error_queue_case();
    int queue, bad_ptr;
    logic [31:0] value;
    bit pattern[] = '{1, 0, 1, 0};
    queue = remote_queue(1, 2, 7, 4);
    case_start($sformatf("reject_error_queue: queue 0x%03h put in error by a double-bit error in its confirmed head, %s",
                         queue, "then its second and fourth cells rejected"));
    partner_hold(1, 1);
    foreach (pattern[i]) begin
      partner_verdict(1, pattern[i]);
      enqueue(queue);
    end
    drain();
    wait_held(1, 4, "reject_error_queue");
    drain_frees();
    wait_cycles(50);

    // The head's confirm write is the next link-word write of slice 2
    reg_write(R_INJECT, (2 << 8) | (20 << 2) | 3);
    u_partner1.results_release = 1;
    wait_cycles(100);
    reg_read(R_INJECT, value);
    if (!passed(!value[0] && partner_held(1) == 3)) begin
      fail($sformatf("reject_error_queue: INJECT reads 0x%08h and partner 1 holds %0d results after the first confirm",
                     value, partner_held(1)));
      reg_write(R_INJECT, 0);
    end
    bad_ptr = model.queues[queue].cells[0].ptr;
    model.queues[queue].cells[0].corrupt = 2;
    dequeue(queue, cycle + 20);
    drain();
    if (!passed(model.queues[queue].error))
      fail($sformatf("reject_error_queue: queue 0x%03h is not in error after its bad head was dequeued", queue));
    address_expect(32'h8000_0000 | bad_ptr, "reject_error_queue, bad head");
    address_clear(0);

    // Each unlink reads the cell in front, the first one the bad head itself. The queue is already
    // in error, so neither read may count or leave a find.
    partner_hold(1, 0);
    links_settle();
    wait_cycles(50);
    reg_read(R_ECC_UNCORR, value);
    if (!passed(value == model.ecc_uncorrected))
      fail($sformatf("reject_error_queue: ECC_UNCORRECTED reads %0d after the unlinks, expected %0d", value,
                     model.ecc_uncorrected));
    address_expect(0, "reject_error_queue, unlinks");
    pointer_check(2, "reject_error_queue");
    dequeue(queue);
    drain();
    case_end("reject_error_queue");
  endtask

  // A rejected head whose prev, from its admission, is a cell that has since been dequeued, returned and
  // taken again by another queue, so that its row now holds that queue's link word. The unlink must
  // ignore that word: the queue stays healthy and nothing is counted. It runs in every slice, because
  // each slice has its own unlink pipeline.
  task automatic reject_head_reused_prev_case(int slice);
    int queue, other, front_ptr, reused;
    string name;
    qm_cell rejected, behind;
    logic [28:0] expected, seen;
    logic [31:0] value, uncorrected;
    queue = remote_queue(2, slice, 6, 5);
    other = local_queue(slice, 5, 1);
    name = $sformatf("reject_head_reused_prev slice %0d", slice);
    case_start($sformatf("%s: queue 0x%03h, a rejected cell whose prev is dequeued and %s", name, queue,
                         $sformatf("its row reused by queue 0x%03h before the reject, then a cell accepted behind it", other)));
    confirmed_head(2, queue);
    front_ptr = model.queues[queue].cells[0].ptr;
    partner_hold(2, 1);
    partner_verdict(2, 0);
    partner_verdict(2, 1);
    enqueue(queue);
    enqueue(queue);
    drain();
    wait_held(2, 2, name);
    rejected = model.queues[queue].cells[1];
    behind = model.queues[queue].cells[2];

    // Old head out and back to the pool
    dequeue(queue, cycle + 8);
    drain();
    drain_frees();
    wait_cycles(20);
    if (!passed(model.owner[front_ptr] == P_FREE && model.queues[queue].cells[0] == rejected))
      fail($sformatf("%s: cell 0x%04h was not answered and returned ahead of 0x%04h", name, front_ptr, rejected.ptr));

    // Its row rewritten by appends of another queue
    for (int i = 0; i < 24; i++)
      enqueue(other);
    drain();
    reused = 0;
    foreach (model.queues[other].cells[i])
      if (model.queues[other].cells[i].ptr == front_ptr)
        reused = 1;
    if (!passed(reused))
      fail($sformatf("%s: row 0x%04h is not a cell of queue 0x%03h after 24 appends, so the %s", name, front_ptr,
                     other, "unlink would read its old word"));

    address_clear(0);
    reg_read(R_ECC_UNCORR, uncorrected);
    partner_hold(2, 0);
    links_settle();
    wait_cycles(50);

    // The cell behind is the new head
    dequeue(queue, cycle + 8);
    drain();
    expected = {2'b00, 14'(behind.meta), 13'(behind.ptr)};
    seen = last_answer_data.exists(queue) ? last_answer_data[queue] : 'x;
    if (!passed(seen === expected))
      fail($sformatf("%s: queue 0x%03h answered error %b empty %b pointer 0x%04h metadata 0x%04h, %s", name, queue,
                     seen[28], seen[27], seen[12:0], seen[26:13],
                     $sformatf("expected cell 0x%04h metadata 0x%04h behind the rejected head", behind.ptr, behind.meta)));
    reg_read(R_ECC_UNCORR, value);
    if (!passed(value == uncorrected))
      fail($sformatf("%s: ECC_UNCORRECTED reads %0d after the unlink, expected %0d as before it", name, value,
                     uncorrected));
    address_expect(0, name);

    dequeue_all(other, name);
    pointer_check(slice, name);
    dequeue_all(queue, name);
    case_end(name);
  endtask

  // A DEPTH of 0 from partner k, which clears the 0xFFFF shadow that a reject left for the queue
  task automatic partner_depth_zero(int k, int queue);
    logic [52:0] body;
    logic [61:0] m;
    body = '0;
    body[51:42] = queue;
    case (k)
      0: begin
        m = make_msg(M_DEPTH, u_partner0.read_count[5:0], body);
        u_partner0.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
        u_partner0.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
      end
      1: begin
        m = make_msg(M_DEPTH, u_partner1.read_count[5:0], body);
        u_partner1.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
        u_partner1.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
      end
      default: begin
        m = make_msg(M_DEPTH, u_partner2.read_count[5:0], body);
        u_partner2.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
        u_partner2.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
      end
    endcase
    model.partner_depth_sent(k, queue, 0);
    wait_cycles(40);
  endtask

  // Partner 1 follows a reject with a second result for the same id in the same CONFIRM, so the
  // second one reaches the tracker while the cell still waits for its unlink. It must be dropped
  // as a protocol error, whatever its verdict.
  task automatic result_after_reject_case();
    int queue, errors_before, errors_after;
    bit second[] = '{1, 0};
    queue = remote_queue(1, 2, 3, 6);
    case_start($sformatf("result_after_reject: queue 0x%03h behind a confirmed head, a reject followed by %s",
                         queue, "an accept and then by a reject of the same token id"));
    confirmed_head(1, queue);
    foreach (second[i]) begin
      qm_result r;
      logic [52:0] body;
      logic [61:0] m;
      partner_depth_zero(1, queue);
      protocol_errors(1, errors_before);
      partner_hold(1, 1);
      partner_verdict(1, 0);
      enqueue(queue);
      drain();
      wait_held(1, 1, "result_after_reject");
      r = u_partner1.results.pop_front();
      body = '0;
      body[52] = r.epoch;
      body[51:49] = 3'd2;
      body[48 -: 8] = {r.id[6:0], 1'b0};
      body[40 -: 8] = {r.id[6:0], second[i]};
      m = make_msg(M_CONFIRM, u_partner1.read_count[5:0], body);
      model.result_sent(1, r.target, 0);
      u_partner1.raw_beats.push_back({2'b11, 1'b1, m[61:31]});
      u_partner1.raw_beats.push_back({2'b10, 1'b0, m[30:0]});
      partner_hold(1, 0);
      wait_cycles(200);
      protocol_errors(1, errors_after);
      if (!passed(errors_after - errors_before == 1))
        fail($sformatf("result_after_reject: a second result (%s) for rejected token id %0d counted %0d %s",
                       second[i] ? "accept" : "reject", r.id, errors_after - errors_before,
                       "protocol errors on link 1, expected 1"));
      ledger_check(queue, second[i] ? "result_after_reject, accept after reject" :
                          "result_after_reject, reject after reject");
    end
    pointer_check(2, "result_after_reject");
    dequeue_all(queue, "result_after_reject");
    ledger_check(queue, "result_after_reject, queue emptied");
    case_end("result_after_reject");
  endtask

  // Time of the first answer that carries a given cell
  int watch_ptr = -1;
  int watch_seen = 0;

  always @(posedge core_clk)
    if (watch_ptr >= 0 && watch_seen == 0 && deq_resp_valid === 1'b1 && !deq_resp_data[27] && !deq_resp_data[28] &&
        deq_resp_data[12:0] == watch_ptr[12:0])
      watch_seen = cycle;

  // A rejected head with three accepted cells behind it, while a stream of 100 accepts for other
  // queues of link 0 keeps the tracker's result input busy. The CONFIRMs carry the three accepts
  // and then the head's reject first, so the head's reject is the fourth result the tracker takes.
  // Bound on the next cell's answer, in core cycles from the release of the results:
  //   12 for the first CONFIRM to cross the lane and reach the tracker,
  //   4 for the three accepts and the reject, one result a cycle,
  //   4 for the results that may go ahead of the unlink, then 3 for the read stage and the last
  //   confirm write to clear,
  //   2 for the token read and the offer, 4 for a dequeue that holds the slice (they take turns),
  //   5 for the unlink in the slice, which writes the new head at t+4,
  //   4 for the next dequeue of the 4-cycle series and 5 for its answer.
  // That is 43 cycles, while the stream alone takes 100 cycles of result reads.
  localparam int HEAD_STREAM_BOUND = 43;

  task automatic rejected_head_stream_case();
    int queue, release_cycle, waited;
    int others[4];
    qm_result front[$], rest[$];
    queue = remote_queue(0, 2, 3, 6);
    for (int i = 0; i < 4; i++)
      others[i] = remote_queue(0, 1, 4 + i, 6);
    case_start($sformatf("rejected_head_stream: rejected head of queue 0x%03h with 3 accepted cells behind it, %s",
                         queue, "while 100 accepts of other queues of link 0 follow its reject"));
    partner_hold(0, 1);
    for (int i = 0; i < 4; i++) begin
      partner_verdict(0, i != 0);
      enqueue(queue);
    end
    for (int i = 0; i < 100; i++) begin
      partner_verdict(0, 1);
      enqueue(others[i & 3]);
    end
    drain();
    wait_held(0, 104, "rejected_head_stream");

    // The three accepts, then the head's reject, then the stream
    foreach (u_partner0.results[i]) begin
      if (u_partner0.results[i].target != null && u_partner0.results[i].target.queue == queue) begin
        if (u_partner0.results[i].accept)
          front.push_back(u_partner0.results[i]);
        else
          rest.push_front(u_partner0.results[i]);
      end
    end
    foreach (u_partner0.results[i])
      if (u_partner0.results[i].target == null || u_partner0.results[i].target.queue != queue)
        rest.push_back(u_partner0.results[i]);
    u_partner0.results = {front, rest};
    watch_ptr = model.queues[queue].cells[1].ptr;
    watch_seen = 0;

    release_cycle = cycle;
    for (int i = 0; i < 40; i++)
      dequeue(queue, release_cycle + 4 * i);
    partner_hold(0, 0);
    waited = 0;
    while (watch_seen == 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    $display("bench: rejected_head_stream: the cell behind the rejected head answered %0d cycles after the release",
             watch_seen - release_cycle);
    if (!passed(watch_seen != 0 && watch_seen - release_cycle <= HEAD_STREAM_BOUND))
      fail($sformatf("rejected_head_stream: queue 0x%03h answered its next cell 0x%04h %0d cycles after %s, expected %0d at most",
                     queue, watch_ptr, (watch_seen == 0) ? waited : watch_seen - release_cycle,
                     "the results were released", HEAD_STREAM_BOUND));
    watch_ptr = -1;
    drain();
    links_settle();
    dequeue_all(queue, "rejected_head_stream");
    for (int i = 0; i < 4; i++)
      dequeue_all(others[i], "rejected_head_stream");
    case_end("rejected_head_stream");
  endtask

  task automatic reject_order_cases();
    partners_traffic(0, 0, 0);
    empty_slice(2);
    prefill(2, 128);
    reject_reverse_case();
    reject_alternate_case();
    reject_head_case();
    reject_dequeue_case();
    reject_three_links_case();
    reject_error_queue_case();
    reject_head_reused_prev_case(2);
    result_after_reject_case();
    rejected_head_stream_case();
    pointer_check(2, "reject cases, queues emptied");

    // The stale prev in the other slices. Slice 3 is emptied again afterwards, so that the release
    // rounds that follow do not run with only 128 of its pointers free.
    for (int slice = 0; slice < 4; slice++)
      if (slice != 2) begin
        empty_slice(slice);
        prefill(slice, 128);
        reject_head_reused_prev_case(slice);
      end
    empty_slice(3);
    counters_check("reject cases");
  endtask

  // Empty and PENDING heads, and enqueues right behind the dequeue that empties a queue
  task automatic test_empty();
    int queue, answers;
    link_mask = 7;
    partners_token_queues(4);
    partners_traffic(100, 10, 30);
    startup(0);

    // Never used, and PENDING at the head
    dequeue(local_queue(2, 5, 5));
    dequeue(remote_queue(1, 1, 2, 3));
    queue = remote_queue(0, 2, 6, 3);
    u_partner0.hold_results = 1;
    for (int i = 0; i < 4; i++)
      enqueue(queue);
    drain();
    wait_cycles(100);
    dequeue(queue);
    dequeue(queue);
    drain();
    u_partner0.hold_results = 0;
    wait_cycles(150);
    for (int i = 0; i < 5; i++)
      dequeue(queue);
    drain();

    // Five results in one CONFIRM from partner 2
    queue = remote_queue(2, 1, 6, 3);
    u_partner2.hold_results = 1;
    for (int i = 0; i < 5; i++)
      enqueue(queue);
    drain();
    wait_cycles(100);
    if (!passed(u_partner2.results.size() == 5))
      fail($sformatf("partner 2 holds %0d token checks, expected 5", u_partner2.results.size()));
    u_partner2.hold_results = 0;
    wait_cycles(150);
    answers = model.deq_valid_answers;
    for (int i = 0; i < 5; i++)
      dequeue(queue);
    drain();
    if (!passed(model.deq_valid_answers == answers + 5))
      fail($sformatf("%0d of five cells confirmed in one CONFIRM were answered", model.deq_valid_answers - answers));

    // With a local queue empty and its slice idle, an enqueue and a dequeue taken
    // in the same cycle are handled enqueue first, so the dequeue gets the cell.
    for (int i = 0; i < 8; i++) begin
      int when;
      queue = local_queue(i & 3, 4 + (i >> 2), 6);
      when = cycle + 6;
      answers = model.deq_valid_answers;
      enqueue(queue, -1, 0, -1, when);
      dequeue(queue, when);
      drain();
      if (!passed(model.deq_valid_answers == answers + 1))
        fail($sformatf("enqueue and dequeue of empty queue 0x%03h in one cycle: the dequeue did not get the cell", queue));
    end

    // One cell, then its dequeue and, 0 to 5 cycles later, a new enqueue
    for (int gap = 0; gap < 6; gap++) begin
      for (int s = 0; s < 4; s++) begin
        int when;
        queue = local_queue(s, gap & 7, 3);
        enqueue(queue);
        drain();
        when = cycle + 6;
        dequeue(queue, when);
        enqueue(queue, -1, 0, -1, when + gap);
        dequeue(queue, when + gap + 12);
        drain();
        queue = remote_queue(s % 3, s, gap & 7, 4);
        enqueue(queue);
        drain();
        wait_cycles(80);
        when = cycle + 6;
        dequeue(queue, when);
        enqueue(queue, -1, 0, -1, when + gap);
        dequeue(queue, when + gap + 100);
        drain();
      end
    end

    // Two dequeues of one queue back to back, in order
    queue = local_queue(3, 1, 1);
    for (int i = 0; i < 6; i++)
      enqueue(queue);
    drain();
    for (int i = 0; i < 7; i++)
      dequeue(queue);
    drain();
    queue_pace_case();
    drain_frees();
    wait_cycles(100);
    counters_check("empty");
    status_check(7);
  endtask

  // One queue dequeued back to back while the scheduler returns each cell in the cycle after its answer
  bit pace_on = 0;
  int pace_answers[$];

  always @(negedge core_clk)
    if (pace_on && deq_resp_valid === 1'b1)
      pace_answers.push_back(cycle);

  task automatic queue_pace_case();
    int queue, saved_min, saved_span, saved_depth, saved_tokens, saved_dequeues, late, largest, gap;
    bit saved_auto;
    queue = local_queue(2, 7, 4);
    $display("TEST queue_pace: 300 cells of queue 0x%03h dequeued back to back, each returned in the cycle after its answer",
             queue);
    for (int i = 0; i < 300; i++)
      enqueue(queue);
    drain();
    if (!passed(model.cell_count(queue) == 300)) begin
      fail($sformatf("queue_pace: queue 0x%03h holds %0d cells, expected 300", queue, model.cell_count(queue)));
      return;
    end

    // The partners keep quiet, because their depth writes can hold back the dequeues' decrements
    saved_depth = u_partner0.depth_permille;
    saved_tokens = u_partner0.token_permille;
    saved_dequeues = u_partner0.own_dequeue_permille;
    partners_traffic(0, 0, 0);
    u_partner0.refresh_on = 0;
    u_partner1.refresh_on = 0;
    u_partner2.refresh_on = 0;
    saved_auto = auto_free;
    saved_min = free_delay_min;
    saved_span = free_delay_span;
    auto_free = 1;
    free_delay_min = 1;
    free_delay_span = 0;
    pace_answers.delete();
    pace_on = 1;
    for (int i = 0; i < 300; i++)
      dequeue(queue);
    drain();
    pace_on = 0;
    auto_free = saved_auto;
    free_delay_min = saved_min;
    free_delay_span = saved_span;
    partners_traffic(saved_depth, saved_tokens, saved_dequeues);
    u_partner0.refresh_on = 1;
    u_partner1.refresh_on = 1;
    u_partner2.refresh_on = 1;

    // The first hundred answers fill the pool, the rest show the steady pace
    late = 0;
    largest = 0;
    for (int i = 100; i < pace_answers.size(); i++) begin
      gap = pace_answers[i] - pace_answers[i - 1];
      if (gap > 2)
        late++;
      if (gap > largest)
        largest = gap;
    end
    if (pace_answers.size() > 0)
      $display("bench: queue_pace: %0d answers from cycle %0d to %0d", pace_answers.size(), pace_answers[0],
               pace_answers[pace_answers.size() - 1]);
    if (!passed(pace_answers.size() == 300 && late == 0))
      fail($sformatf("queue_pace: %0d answers, and %0d of the last 200 of queue 0x%03h came more than 2 cycles %s %0d), %s",
                     pace_answers.size(), late, queue, "after the one before (largest gap", largest,
                     "expected 300 answers 2 cycles apart"));
  endtask

  // A ledger bank swamped by every link while an enqueue burst goes to it
  task automatic test_stall();
    int waited;
    bit settled;
    link_mask = 7;
    u_partner0.depth_bank = 5;
    u_partner1.depth_bank = 5;
    u_partner2.depth_bank = 5;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 6; i++) begin
        int queue;
        queue = queue_number(0, (i << 3) | 5, i);
        case (k)
          0: u_partner0.token_queues.push_back(queue);
          1: u_partner1.token_queues.push_back(queue);
          default: u_partner2.token_queues.push_back(queue);
        endcase
      end
    end
    partners_traffic(1000, 250, 100);

    // Partners 1 and 2 grant only a few credits, which the block takes from their INITs, so
    // that results wait in the block's result store for credits. Partner 2 also reads slowly.
    u_partner1.grant = 8;
    u_partner2.grant = 6;
    startup(0);
    for (int s = 0; s < 4; s++) begin
      set_clear(s);
      for (int i = 0; i < 4; i++) begin
        set_add(s, queue_number(model.die_id, (i << 3) | 5, i));
        for (int k = 0; k < 3; k++)
          set_add(s, queue_number(partner_die(model.die_id, k), (i << 3) | 5, i + k));
      end
    end
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 900;
    deq_permille = 450;
    wait_cycles(1000);
    u_partner0.read_gap = 3;
    u_partner2.read_gap = 5;
    wait_cycles(1000);
    u_partner0.read_gap = 0;
    u_partner2.read_gap = 0;
    wait_cycles(500);

    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    partners_traffic(0, 0, 0);
    drain();
    waited = 0;
    do begin
      settled = u_partner0.own_outstanding == 0 && u_partner1.own_outstanding == 0 && u_partner2.own_outstanding == 0 &&
                u_partner0.results.size() == 0 && u_partner1.results.size() == 0 && u_partner2.results.size() == 0 &&
                u_partner0.dirty_list.size() == 0 && u_partner1.dirty_list.size() == 0 && u_partner2.dirty_list.size() == 0;
      wait_cycles(10);
      waited += 10;
    end while (!settled && waited < 4000);
    if (!passed(settled))
      fail($sformatf("the links did not drain after the stall: own tokens %0d %0d %0d, results %0d %0d %0d",
                             u_partner0.own_outstanding, u_partner1.own_outstanding, u_partner2.own_outstanding,
                             u_partner0.results.size(), u_partner1.results.size(), u_partner2.results.size()));
    wait_cycles(SETTLE_MSG + 50);
    for (int s = 0; s < 4; s++) begin
      int queue;
      queue = queue_set[s].items[0];
      for (int i = 0; i < model.cell_count(queue) + 1; i++)
        dequeue(queue);
    end
    drain();
    drain_frees();

    // Dequeues of bank 5 back to back while every link keeps the bank busy with depth writes,
    // so that its decrement queue fills
    for (int i = 0; i < 40; i++)
      enqueue(queue_number(model.die_id, ((i & 3) << 3) | 5, i & 3));
    drain();
    partners_traffic(1000, 0, 0);
    wait_cycles(100);
    for (int i = 0; i < 40; i++)
      dequeue(queue_number(model.die_id, ((i & 3) << 3) | 5, i & 3));
    drain();
    partners_traffic(0, 0, 0);
    wait_cycles(SETTLE_MSG + 50);
    drain_frees();
    for (int i = 0; i < 4; i++)
      ledger_check(queue_number(model.die_id, (i << 3) | 5, i), "bank 5 dequeue burst");
    ledger_check(queue_set[1].items[0], "after the stall");
    ledger_check(queue_set[2].items[1], "after the stall");
    counters_check("stall");
    status_check(7);
  endtask

  // Everything at moderate rates on die 3, with thresholds in play
  task automatic test_mixed();
    link_mask = 7;
    startup(3);
    partners_token_queues(12);
    partners_traffic(250, 50, 80);
    set_thresh(1, 24, 12);
    set_thresh(4, 40, 8);
    build_queue_set(3, 2);
    de_permille = 250;
    gen_enq = GEN_RANDOM;
    gen_deq = GEN_RANDOM;
    enq_permille = 700;
    deq_permille = 550;
    u_partner1.reject_permille = 100;
    u_partner0.accept_mode = 1;
    u_partner0.partner_thresh = 20;
    wait_cycles(2500);
    u_partner1.reject_permille = 0;
    u_partner0.partner_reset();
    wait_links(7, 4000);
    wait_cycles(1500);
    gen_enq = GEN_OFF;
    gen_deq = GEN_OFF;
    drain();
    drain_frees();
    partners_traffic(0, 0, 0);
    wait_cycles(200);
    ledger_check(queue_set[0].items[0], "mixed");
    counters_check("mixed");
    status_check(7);
  endtask

  // Run limit, in simulated time
  real watchdog_us = 60.0;

  initial begin
    #1;
    // The release rounds wait for 2,160 unlinks of one link, one at a time
    if (test_name == "reject_release")
      watchdog_us = 100.0;
    if (test_name == "reject")
      watchdog_us = 200.0;
    // The linkdown run ends with a full refresh walk after every link came back
    if (test_name == "linkdown")
      watchdog_us = 80.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.1f us", watchdog_us));
    finish_bench();
  end

  bit tests_go = 0;
  bit test_known = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rnd = new(seed);
    model = new();
    for (int s = 0; s < 4; s++)
      queue_set[s] = new();
    for (int s = 0; s < 4; s++) begin
      last_deq_answer[s] = -100;
      last_free_take[s] = -100;
    end
    $display("bench: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload",
      "reset_core",
      "reset_lanes",
      "reset_ring",
      "linkdown",
      "window",
      "secded",
      "exhaust",
      "reject",
      "empty",
      "stall",
      "mixed",
      "reject_release": test_known = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    tests_go = 1;
  end

  // One process a test, so that each test is compiled on its own
  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_lanes") begin
      test_reset_lanes();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "linkdown") begin
      test_linkdown();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "window") begin
      test_window();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "secded") begin
      test_secded();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "exhaust") begin
      test_exhaust();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "empty") begin
      test_empty();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reject") begin
      test_reject();
      reject_order_cases();
      reject_release_case();
      finish_bench();
    end
  end

  // The release rounds alone, as the reject run ends them
  initial begin
    wait (tests_go);
    if (test_name == "reject_release") begin
      test_reject();
      reject_release_case();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "stall") begin
      test_stall();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mixed") begin
      test_mixed();
      finish_bench();
    end
  end

endmodule
