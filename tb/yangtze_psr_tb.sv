`timescale 1ns/1ps

import psr_tb_pkg::*;

module yangtze_psr_tb;

  // clocks and resets
  real period_ns;
  logic refclk;
  logic test_clk;
  logic rst_n;
  logic ref_rst_n;
  logic test_mode = 1'b0;

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    refclk = 0;
    forever #(period_ns / 2.0) refclk = ~refclk;
  end

  initial begin
    test_clk = 0;
    forever #5.0 test_clk = ~test_clk;
  end

  // ports
  logic clk_core_out;
  logic core_reset;
  logic qm_db_valid;
  logic qm_db_ready;
  logic [63:0] qm_db_data;
  logic qm_head_valid;
  logic qm_head_ready;
  logic [63:0] qm_head_data;
  logic pb_req_valid;
  logic pb_req_ready;
  logic [10:0] pb_req_queue;
  logic [18:0] pb_req_offset;
  logic [2:0] pb_req_beats;
  logic pb_rsp_valid;
  logic [511:0] pb_rsp_data;
  logic cxl_hdr_valid;
  logic cxl_hdr_ready;
  logic [94:0] cxl_hdr;
  logic cxl_data_valid;
  logic cxl_data_ready;
  logic [511:0] cxl_data;
  logic cxl_data_last;
  logic cxl_cpl_valid;
  logic cxl_cpl_ready;
  logic [13:0] cxl_cpl_tag;
  logic [2:0] cxl_cpl_status;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  yangtze_psr dut (
    .refclk(refclk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .ref_rst_n(ref_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .qm_db_valid(qm_db_valid),
    .qm_db_ready(qm_db_ready),
    .qm_db_data(qm_db_data),
    .qm_head_valid(qm_head_valid),
    .qm_head_ready(qm_head_ready),
    .qm_head_data(qm_head_data),
    .pb_req_valid(pb_req_valid),
    .pb_req_ready(pb_req_ready),
    .pb_req_queue(pb_req_queue),
    .pb_req_offset(pb_req_offset),
    .pb_req_beats(pb_req_beats),
    .pb_rsp_valid(pb_rsp_valid),
    .pb_rsp_data(pb_rsp_data),
    .cxl_hdr_valid(cxl_hdr_valid),
    .cxl_hdr_ready(cxl_hdr_ready),
    .cxl_hdr(cxl_hdr),
    .cxl_data_valid(cxl_data_valid),
    .cxl_data_ready(cxl_data_ready),
    .cxl_data(cxl_data),
    .cxl_data_last(cxl_data_last),
    .cxl_cpl_valid(cxl_cpl_valid),
    .cxl_cpl_ready(cxl_cpl_ready),
    .cxl_cpl_tag(cxl_cpl_tag),
    .cxl_cpl_status(cxl_cpl_status),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .clk_core_out(clk_core_out),
    .core_reset(core_reset)
  );

  // neighbours
  psr_tb_register_master u_reg (
    .refclk(refclk),
    .ref_rst_n(ref_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  psr_tb_queue_manager u_qm (
    .clk(clk_core_out),
    .core_reset(core_reset),
    .qm_db_valid(qm_db_valid),
    .qm_db_ready(qm_db_ready),
    .qm_db_data(qm_db_data),
    .qm_head_valid(qm_head_valid),
    .qm_head_ready(qm_head_ready),
    .qm_head_data(qm_head_data)
  );

  psr_tb_packet_buffer u_pb (
    .clk(clk_core_out),
    .core_reset(core_reset),
    .pb_req_valid(pb_req_valid),
    .pb_req_ready(pb_req_ready),
    .pb_req_queue(pb_req_queue),
    .pb_req_offset(pb_req_offset),
    .pb_req_beats(pb_req_beats),
    .pb_rsp_valid(pb_rsp_valid),
    .pb_rsp_data(pb_rsp_data)
  );

  psr_tb_transaction_layer u_north (
    .clk(clk_core_out),
    .core_reset(core_reset),
    .cxl_hdr_valid(cxl_hdr_valid),
    .cxl_hdr_ready(cxl_hdr_ready),
    .cxl_hdr(cxl_hdr),
    .cxl_data_valid(cxl_data_valid),
    .cxl_data_ready(cxl_data_ready),
    .cxl_data(cxl_data),
    .cxl_data_last(cxl_data_last),
    .cxl_cpl_valid(cxl_cpl_valid),
    .cxl_cpl_ready(cxl_cpl_ready),
    .cxl_cpl_tag(cxl_cpl_tag),
    .cxl_cpl_status(cxl_cpl_status)
  );

  psr_ref_model model = new;

  // bench state
  string test_name;
  longint cycle;
  bit active [QUEUES];
  int active_list [$];
  logic [24:0] planned_tail [QUEUES];
  int completion_latency;
  int completion_jitter;
  logic [2:0] status_plan [longint];
  int latency_plan [longint];
  int feed_mode;
  int feed_bytes;
  int feed_size [QUEUES];
  int feed_limit;
  longint close_count;
  int core_resets;
  bit core_reset_seen;
  longint delivery_cycle [2048];
  longint doorbell_cycle [QUEUES];
  longint header_cycle [QUEUES];
  bit log_requests;
  int request_log [$];
  longint tag_zero_headers [$];
  int refused_queue;

  localparam int FEED_NONE = 0;
  localparam int FEED_WHEN_EMPTY = 1;
  localparam int FEED_RANDOM = 2;

  function automatic logic [19:0] pasid_of(int queue);
    return {9'h15A, 11'(queue)};
  endfunction

  function automatic longint plan_key(int queue, logic [24:0] start);
    return (longint'(queue) << 25) | longint'(start);
  endfunction

  function automatic void fail(string what);
    model.fail(what);
  endfunction

  // scoreboard
  always @(posedge clk_core_out) begin
    cycle++;
    model.cycle = cycle;

    while (u_pb.requests.size() != 0) begin
      pb_request_t request;
      request = u_pb.requests.pop_front();
      model.pb_request(request);
      if (log_requests)
        request_log.push_back(request.queue);
    end

    while (u_qm.accepted.size() != 0) begin
      west_transfer_t transfer;
      transfer = u_qm.accepted.pop_front();
      model.doorbell(transfer.data);
      doorbell_cycle[transfer.data[42:32]] = transfer.cycle;
    end

    while (u_north.received.size() != 0) begin
      north_write_t write;
      int queue;
      write = u_north.received.pop_front();
      queue = model.check_write(write);
      if (queue >= 0) begin
        longint key;
        logic [2:0] status;
        longint due;
        key = plan_key(queue, model.writes[queue][$].start);
        status = status_plan.exists(key) ? status_plan[key] : 3'd0;
        due = write.done_cycle + completion_latency;
        if (latency_plan.exists(key))
          due = write.done_cycle + latency_plan[key];
        else if (completion_jitter > 0)
          due += $urandom_range(completion_jitter);
        u_north.schedule(write.header[94:81], status, due);
        header_cycle[queue] = write.header_cycle;
        if (write.header[91:81] == 0 && tag_zero_headers.size() < 2)
          tag_zero_headers.push_back(write.header_cycle);
      end
    end

    while (u_north.delivered.size() != 0) begin
      completion_t completion;
      completion = u_north.delivered.pop_front();
      model.completion(completion.tag, completion.status);
      delivery_cycle[completion.tag[10:0]] = completion.cycle;
    end

    while (u_qm.head_updates.size() != 0) begin
      logic [63:0] data;
      data = u_qm.head_updates.pop_front().data;
      if (model.writes[data[42:32]].size() == 0 && model.tags_out[model.stream[data[42:32]]] == 0)
        refused_queue = int'(data[42:32]);
      model.head_update(data);
      close_count++;
      feed(int'(data[42:32]));
    end

    if (core_reset && !core_reset_seen) begin
      model.core_reset();
      core_resets++;
    end
    core_reset_seen = core_reset;
  end

  // reset and initialisation at the ports
  int reset_edges = 0;
  int init_cycles = 0;
  bit in_init = 0;
  int init_count = 0;
  int last_init_cycles = 0;
  realtime init_ready_time;

  task automatic check_idle(string phase);
    if (qm_db_ready || cxl_cpl_ready || pb_req_valid || cxl_hdr_valid || cxl_data_valid || qm_head_valid)
      fail($sformatf("transfer possible during %s (db_ready %b cpl_ready %b pb %b hdr %b data %b head %b)", phase,
                     qm_db_ready, cxl_cpl_ready, pb_req_valid, cxl_hdr_valid, cxl_data_valid, qm_head_valid));
  endtask

  always @(negedge clk_core_out) begin
    if (core_reset) begin
      reset_edges++;
      in_init = 1;
      init_cycles = 0;
      if (reset_edges >= 2)
        check_idle("core reset");
    end else begin
      reset_edges = 0;
      if (in_init) begin
        init_cycles++;
        if (qm_db_ready || cxl_cpl_ready) begin
          in_init = 0;
          last_init_cycles = init_cycles - 1;
          init_ready_time = $realtime;
          init_count++;
          model.init_done();
          if (!qm_db_ready || !cxl_cpl_ready)
            fail($sformatf("readies leave initialisation apart (db %b cpl %b)", qm_db_ready, cxl_cpl_ready));
          if (last_init_cycles < INIT_CYCLES || last_init_cycles > INIT_CYCLES + 8)
            fail($sformatf("memory initialisation took %0d cycles", last_init_cycles));
        end else
          check_idle("memory initialisation");
      end
    end
  end

  // traffic helpers
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit done;
    u_reg.access(write, address, data, read_data, done);
    if (!done)
      fail($sformatf("register %s of 0x%04h not acknowledged", write ? "write" : "read", address));
  endtask

  // the model takes a write as it is issued, because the block may act on it before the acknowledge
  task automatic reg_write_check(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    void'(model.reg_write(address, data));
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read_check(logic [15:0] address, bit quiet = 1, output logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    reg_access(0, address, 0, value);
    model.reg_read_expect(address, quiet, expected, mask);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("register 0x%04h (queue %0d, stream %0d) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, model.queue_select, model.stream_select, value, expected, mask));
  endtask

  task automatic check_reg(logic [15:0] address, bit quiet = 1);
    logic [31:0] value;
    reg_read_check(address, quiet, value);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_access(0, address, 0, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
  endtask

  task automatic select_queue(int queue);
    if (model.queue_select != 11'(queue))
      reg_write_check(REG_QUEUE_SELECT, queue);
  endtask

  task automatic select_stream(int stream);
    if (model.stream_select != 8'(stream))
      reg_write_check(REG_STREAM_SELECT, stream);
  endtask

  task automatic setup_stream(int stream, int limit, int cap);
    select_stream(stream);
    reg_write_check(REG_S_CREDIT_LIMIT, limit);
    reg_write_check(REG_S_TAG_CAP, cap);
  endtask

  task automatic setup_queue(int queue, int stream, int size_code, logic [47:0] base = 0, int quantum = 0);
    select_queue(queue);
    if (base[31:12] != model.base[queue][31:12])
      reg_write_check(REG_Q_BASE_LO, {base[31:12], 12'd0});
    if (base[47:32] != model.base[queue][47:32])
      reg_write_check(REG_Q_BASE_HI, base[47:32]);
    reg_write_check(REG_Q_CONFIG, {16'd0, 8'(stream), 4'd0, 4'(size_code)});
    reg_write_check(REG_Q_PASID, pasid_of(queue));
    if (quantum != 0)
      reg_write_check(REG_Q_QUANTUM, quantum);
    u_pb.position_mask[queue] = ring_size(4'(size_code)) - 1;
    planned_tail[queue] = model.tail[queue];
    if (!active[queue])
      active_list.push_back(queue);
    active[queue] = 1;
  endtask

  // a queue with the defaults left by initialisation (base 0, PASID 0), found by its reads
  task automatic quick_queue(int queue, int stream, int size_code = 0, int quantum = 0);
    select_queue(queue);
    if (stream != 0 || size_code != 0)
      reg_write_check(REG_Q_CONFIG, {16'd0, 8'(stream), 4'd0, 4'(size_code)});
    if (quantum != 0)
      reg_write_check(REG_Q_QUANTUM, quantum);
    reg_write_check(REG_Q_CONTROL, 32'd1);
    u_pb.position_mask[queue] = ring_size(4'(size_code)) - 1;
    planned_tail[queue] = model.tail[queue];
    if (!active[queue])
      active_list.push_back(queue);
    active[queue] = 1;
  endtask

  task automatic enable_queue(int queue, bit enable);
    select_queue(queue);
    reg_write_check(REG_Q_CONTROL, {31'd0, enable});
  endtask

  // reserved doorbell bits and tail bits above the ring are filled with noise
  task automatic ring(int queue, logic [24:0] new_tail);
    logic [63:0] data;
    logic [24:0] mask;
    mask = model.mask_of(queue);
    data = {$urandom, $urandom};
    data[42:32] = 11'(queue);
    data[24:0] = (new_tail & mask) | (25'($urandom) & ~mask);
    planned_tail[queue] = new_tail & mask;
    u_qm.ring(data);
  endtask

  task automatic add_bytes(int queue, int bytes);
    ring(queue, planned_tail[queue] + 25'(bytes));
  endtask

  function automatic int planned_owed(int queue);
    return int'((planned_tail[queue] - model.head[queue]) & model.mask_of(queue));
  endfunction

  // doorbells after a close, to keep queues supplied
  function automatic void feed(int queue);
    int owed;
    if (feed_mode == FEED_NONE || !active[queue] || !model.enable[queue] || model.error[queue])
      return;
    owed = planned_owed(queue);
    if (feed_mode == FEED_WHEN_EMPTY && owed == 0) begin
      planned_tail[queue] = (planned_tail[queue] + 25'(feed_size[queue] != 0 ? feed_size[queue] : feed_bytes)) & model.mask_of(queue);
      u_qm.doorbells.push_back({21'd0, 11'(queue), 7'd0, planned_tail[queue]});
    end else if (feed_mode == FEED_RANDOM && owed < feed_limit) begin
      int room;
      int bytes;
      room = int'(ring_size(model.size_code[queue])) - owed;
      bytes = 1 + $urandom_range(feed_bytes - 1);
      if (bytes > room)
        bytes = room;
      if (bytes > 0) begin
        planned_tail[queue] = (planned_tail[queue] + 25'(bytes)) & model.mask_of(queue);
        u_qm.doorbells.push_back({21'd0, 11'(queue), 7'd0, planned_tail[queue]});
      end
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core_out);
  endtask

  // a disabled or stopped queue may keep bytes owed, but nothing in flight
  function automatic bit queue_drained(int queue);
    if (!model.queue_quiet(queue))
      return 0;
    return !model.enable[queue] || model.error[queue] || model.head[queue] == planned_tail[queue];
  endfunction

  function automatic bit drained();
    if (u_qm.doorbells.size() != 0 || u_north.pending.size() != 0 || u_north.presenting)
      return 0;
    foreach (active_list[i])
      if (!queue_drained(active_list[i]))
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!drained() && waited < limit_cycles) begin
      core_cycles(16);
      waited += 16;
    end
    if (!drained()) begin
      foreach (active_list[i]) begin
        int queue;
        queue = active_list[i];
        if (!queue_drained(queue)) begin
          fail($sformatf("%s: queue %0d not drained (head 0x%06h, tail 0x%06h, enable %0d, error %0d, %0d writes open%s)", what,
                         queue, model.head[queue], planned_tail[queue], model.enable[queue], model.error[queue], model.writes[queue].size(),
                         model.writes[queue].size() == 0 ? "" : $sformatf(", first at 0x%06h tag %0d %s", model.writes[queue][0].start,
                         model.writes[queue][0].tag, model.writes[queue][0].done ? "completed" : "not completed")));
          break;
        end
      end
    end
    core_cycles(32);
  endtask

  task automatic check_streams_idle(int first, int last);
    for (int stream = first; stream <= last; stream++) begin
      select_stream(stream);
      check_reg(REG_S_CREDITS_USED);
      check_reg(REG_S_TAGS_USED);
      check_reg(REG_S_WAITING);
    end
  endtask

  task automatic check_queue_idle(int queue);
    logic [31:0] value;
    select_queue(queue);
    check_reg(REG_Q_HEAD);
    check_reg(REG_Q_TAIL);
    check_reg(REG_Q_CONTROL);
    reg_access(0, REG_Q_DEFICIT, 0, value);
    model.check_deficit(queue, value);
  endtask

  task automatic check_counters();
    check_reg(REG_STALE_CPL_COUNT);
    check_reg(REG_ERROR_CPL_COUNT);
    check_reg(REG_DROPPED_BEAT_COUNT);
    check_reg(REG_REFUSED_WRITE_COUNT);
    check_reg(REG_STATUS);
  endtask

  task automatic wait_init(string what, int start_count = -1);
    int waited;
    if (start_count < 0)
      start_count = init_count;
    waited = 0;
    while (init_count == start_count && waited < 4000) begin
      @(negedge refclk);
      waited++;
    end
    if (init_count == start_count)
      fail($sformatf("%s: core never left reset and initialisation", what));
  endtask

  // software clears STATUS[4] after every core reset before it programs queues and streams
  task automatic clear_reset_seen();
    reg_write_check(REG_STATUS, 32'h10);
    check_reg(REG_STATUS);
  endtask

  // a core register access raised during reset or initialisation is answered only after it
  task automatic read_across_init(logic [15:0] address, int start_count, string what);
    logic [31:0] value;
    bit done;
    u_reg.access_now(0, address, 0, value, done);
    if (!done || value != 0)
      fail($sformatf("%s read across initialisation: done %0d value 0x%08h", what, done, value));
    if (init_count == start_count)
      fail($sformatf("%s read across initialisation acknowledged before initialisation ended", what));
  endtask

  task automatic bring_up();
    rst_n = 0;
    ref_rst_n = 0;
    repeat (3) @(negedge refclk);
    ref_rst_n = 1;

    // A synchroniser that powers up released, with rst_n already low, sees no falling reset edge
    // and is reset only by a clock edge, so rst_n is held until the core clock has run.
    repeat (4) @(posedge clk_core_out);
    @(negedge refclk);
    rst_n = 1;
    wait_init("bring-up");
    check_reg(REG_ID);
    check_reg(REG_STATUS);
    check_reg(REG_PLL_CONFIG);
    clear_reset_seen();
  endtask

  task automatic forget_queues();
    foreach (active_list[i])
      active[active_list[i]] = 0;
    active_list.delete();
  endtask

  task automatic north_figure_window(longint start_cycle, int length, output real gbps);
    longint beats_start;
    realtime time_start;
    while (cycle < start_cycle)
      core_cycles(1);
    beats_start = u_north.data_beats;
    time_start = $realtime;
    $display("FIGURE workload_start_ns %0.1f", time_start / 1ns);
    core_cycles(length);
    gbps = real'(u_north.data_beats - beats_start) * 64.0 / (($realtime - time_start) / 1ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime / 1ns);
  endtask

`include "psr_tb_tests.svh"

  // run selection and verdict
  initial begin
    cycle = 0;
    completion_latency = 40;
    completion_jitter = 0;
    feed_mode = FEED_NONE;
    feed_bytes = 64;
    feed_limit = 0;
    close_count = 0;
    log_requests = 0;
    refused_queue = -1;
    foreach (active[queue]) begin
      active[queue] = 0;
      feed_size[queue] = 0;
    end
    core_resets = 0;
    core_reset_seen = 0;
    rst_n = 0;
    ref_rst_n = 0;
    // a build with another NUM_TAGS passes the same value here
    void'($value$plusargs("num_tags=%d", model.num_tags));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    case (test_name)
      "workload": test_workload();
      "pool_stress": test_pool_stress();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "refclk_reset": test_refclk_reset();
      "splits": test_splits();
      "errors": test_errors();
      "reconfigure": test_reconfigure();
      "latency": test_latency();
      "races": test_races();
      "batches": test_batches();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (u_reg.timed_out)
      fail("a register access timed out");
    model.failures += u_north.failures + u_pb.failures + u_qm.failures;
    $display("%s: %0d register accesses, %0.0f ns each, %0d core cycles", test_name, u_reg.accesses,
             u_reg.accesses != 0 ? u_reg.busy / 1ns / u_reg.accesses : 0.0, model.cycle);
    if (model.failures != 0)
      $display("BENCH FAIL %s: %0d checks failed", test_name, model.failures);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog after %0.0f us in %s", limit_us, test_name);
    $finish;
  end

endmodule
