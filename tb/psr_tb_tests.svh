  // sustained rate with 1 KB turns and a 5 us round trip, on eight queues more than there are
  // turn slots, every queue rung once all are enabled
  task automatic test_workload();
    real gbps;
    longint headers_before;
    longint headers_seen;
    int turn_slots;
    longint start_cycle;
    longint hold_cycles;
    int window_cycles;
    bring_up();
    turn_slots = model.num_tags / 4;
    completion_latency = 4000;
    reg_write_check(REG_S_CREDIT_LIMIT, 4095);
    reg_write_check(REG_S_TAG_CAP, model.num_tags);
    for (int queue = 0; queue < turn_slots + 8; queue++)
      quick_queue(queue, 0);
    foreach (active_list[i])
      add_bytes(active_list[i], 4096);

    // Steady state starts once tags come back. When the pool cannot cover the tag hold (the
    // reuse interval of tag 0) at four cycles a write, the north port runs in bursts one hold
    // apart, so the window is then stretched to a whole number of holds.
    while (u_north.first_delivery_cycle < 0)
      core_cycles(16);
    start_cycle = cycle + 800;
    while (tag_zero_headers.size() < 2 && cycle < start_cycle)
      core_cycles(1);
    hold_cycles = tag_zero_headers.size() < 2 ? 0 : tag_zero_headers[1] - tag_zero_headers[0];
    window_cycles = 4800;
    if (hold_cycles > 4 * model.num_tags)
      window_cycles = int'(hold_cycles * ((4800 + hold_cycles - 1) / hold_cycles));
    north_figure_window(start_cycle, window_cycles, gbps);
    $display("FIGURE north_gbps %0.2f", gbps);
    $display("workload: %0d writes, %0d closes, pb latency %0d, tag hold %0d cycles, window %0d cycles",
             u_north.header_count, close_count, u_pb.latency, hold_cycles, window_cycles);

    // With completions held, exactly NUM_TAGS/4 turns open at once, so a slot that a close
    // failed to free shows as a missing turn. The queues left over open after the release.
    completion_latency = 40;
    wait_drained(40000, "workload");
    u_north.hold_completions = 1;
    headers_before = u_north.header_count;
    foreach (active_list[i])
      add_bytes(active_list[i], 64);
    headers_seen = -1;
    for (int waited = 0; waited < 8000 && headers_seen != u_north.header_count; waited += 400) begin
      headers_seen = u_north.header_count;
      core_cycles(400);
    end
    if (u_north.header_count - headers_before != turn_slots)
      fail($sformatf("%0d turns open with completions held, expected one for each of the %0d turn slots",
                     u_north.header_count - headers_before, turn_slots));
    u_north.hold_completions = 0;
    wait_drained(8000, "turn slots");
  endtask

  // progress of every stream over a window that outlasts 2(T + R) by its first part, with R taken
  // from the turn rate seen so far, so that a stream stopped after its first grant also shows
  task automatic progress_window(int least, int most, string phase, output int most_tags, output int streams_at_limit);
    longint window_start;
    longint closes_start;
    longint bound;
    longint worst;
    int worst_stream;
    real turn_cycles;
    bit at_limit [STREAMS];
    model.start_gap_window();
    window_start = cycle;
    closes_start = close_count;
    most_tags = 0;
    bound = least;
    for (int stream = 0; stream < STREAMS; stream++)
      at_limit[stream] = 0;
    while (cycle - window_start < bound + least && cycle - window_start < most) begin
      core_cycles(50);
      if (model.tags_total > most_tags)
        most_tags = model.tags_total;
      for (int stream = 0; stream < STREAMS; stream++)
        if (model.credits_out[stream] + 4 > model.effective_limit(stream) || model.tags_out[stream] == model.effective_cap(stream))
          at_limit[stream] = 1;
      turn_cycles = real'(cycle - window_start) / real'(close_count - closes_start + 1);
      if (cycle - window_start >= least)
        bound = 2 * (longint'(completion_latency + completion_jitter + 64) + longint'(real'(active_list.size()) * turn_cycles));
    end
    if (bound + least > cycle - window_start)
      fail($sformatf("%s: window of %0d cycles is shorter than the bound of %0d", phase, cycle - window_start, bound));
    worst = 0;
    worst_stream = 0;
    streams_at_limit = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      longint gap;
      gap = model.max_gap[stream];
      if (cycle - model.last_grant[stream] > gap)
        gap = cycle - model.last_grant[stream];
      if (model.grants[stream] == 0 || gap > bound)
        fail($sformatf("%s: stream %0d granted %0d times, longest wait %0d cycles, bound %0d", phase, stream, model.grants[stream], gap, bound));
      if (gap > worst) begin
        worst = gap;
        worst_stream = stream;
      end
      streams_at_limit += at_limit[stream];
    end
    $display("pool_stress %s: %0d cycles, %0d turns, mean %0.2f cycles, bound 2(T+R) %0d, longest wait %0d (stream %0d)",
             phase, cycle - window_start, close_count - closes_start, turn_cycles, bound, worst, worst_stream);
    $display("pool_stress %s: most tags outstanding %0d of %0d, %0d streams at their credit limit or tag cap",
             phase, most_tags, model.num_tags, streams_at_limit);
  endtask

  // a waiting stream leaves its batch when its queue is disabled
  task automatic release_trial(int stream, int queue, output bit released);
    logic [31:0] waiting;
    released = 0;
    select_stream(stream);
    reg_access(0, REG_S_WAITING, 0, waiting);
    if (waiting[0]) begin
      enable_queue(queue, 0);
      core_cycles(2 * (completion_latency + completion_jitter));
      select_stream(stream);
      expect_reg(REG_S_WAITING, 0, 3, $sformatf("stream %0d waiting after its queue was disabled", stream));
      enable_queue(queue, 1);
      $display("pool_stress: stream %0d left its batch when its queue was disabled", stream);
      released = 1;
    end
  endtask

  // Both pools run near empty across all streams. 240 streams have one queue, a limit of 4 to 8
  // credits and the cap of one tag left by initialisation, and 16 streams have four queues of
  // 8 KB turns and caps of 60, so the caps add up to 1,200. These figures hold at 1,024 tags.
  // At other sizes the heavy streams' caps and the round trip scale with NUM_TAGS, because the
  // north port carries one 256-byte write every four cycles, so the pool empties only when the
  // round trip exceeds four cycles a tag. Above 1,024 tags the window's limit and the drain's
  // grow with the round trip.
  task automatic test_pool_stress();
    int most_tags;
    int at_limit;
    bit released;
    int light_queue [STREAMS];
    int heavy_cap;
    int scale;

    bring_up();
    heavy_cap = 60 * model.num_tags / 1024;
    scale = model.num_tags > 1024 ? model.num_tags : 1024;
    completion_latency = 4000 * model.num_tags / 1024;
    completion_jitter = 400 * model.num_tags / 1024;
    for (int stream = 240; stream < STREAMS; stream++)
      setup_stream(stream, 512, heavy_cap);
    for (int stream = 8; stream < 240; stream += 16) begin
      select_stream(stream);
      reg_write_check(REG_S_CREDIT_LIMIT, 5 + (stream / 16) % 4);
    end

    // Light and heavy queues are interleaved in queue order, so the queues that wait for a turn
    // slot are a mix of both. Numbered in two blocks, the heavy queues wait together, their
    // streams fall below their caps and the tag pool stays about 50 tags short of empty.
    for (int stream = 0; stream < 240; stream++) begin
      light_queue[stream] = 8 * stream;
      quick_queue(light_queue[stream], stream);
      feed_size[light_queue[stream]] = 256;
    end
    for (int k = 0; k < 4; k++)
      for (int stream = 240; stream < STREAMS; stream++) begin
        int queue;
        queue = 32 * (stream - 240 + 16 * k) + 4;
        quick_queue(queue, stream, 1, 128);
        feed_size[queue] = 8192;
      end
    $display("pool_stress: tag caps add up to %0d", 240 + 16 * heavy_cap);
    feed_mode = FEED_WHEN_EMPTY;
    foreach (active_list[i])
      add_bytes(active_list[i], feed_size[active_list[i]]);
    core_cycles(3500);
    progress_window(3000, 32000 * scale / 1024, "window", most_tags, at_limit);
    // near empty is within 32 tags, and within 1/32 of a smaller pool
    if (most_tags < model.num_tags - (model.num_tags < 1024 ? model.num_tags / 32 : 32))
      fail($sformatf("tag pool never came near empty (%0d outstanding at most)", most_tags));
    if (at_limit < STREAMS)
      fail($sformatf("only %0d streams reached their credit limit or tag cap", at_limit));

    // A stream leaves its batch when its queue is disabled. Every 17th light stream is sampled
    // for one that waits. Failing that, a light stream is read as soon as its queue closes a turn
    // without a write while the stream holds no tag, since that turn was refused for want of a tag.
    released = 0;
    for (int stream = 1; stream < 240 && !released; stream += 17)
      release_trial(stream, light_queue[stream], released);
    for (int tries = 0; tries < 20 && !released; tries++) begin
      int queue;
      queue = -1;
      refused_queue = -1;
      for (int waited = 0; waited < 20000 && queue < 0; waited++) begin
        core_cycles(1);
        if (refused_queue >= 0 && refused_queue % 8 == 0 && refused_queue < 8 * 240)
          queue = refused_queue;
      end
      if (queue >= 0)
        release_trial(queue / 8, queue, released);
    end
    if (!released)
      fail("no light stream was found in a batch, so the release was not exercised");

    // drain, then every heavy stream and a sample of the others give back all credits and tags
    feed_mode = FEED_NONE;
    wait_drained(20000 * scale / 1024, "pool_stress");
    for (int stream = 0; stream < STREAMS; stream += (stream < 240 ? 30 : 2)) begin
      select_stream(stream);
      check_reg(REG_S_CREDITS_USED);
      check_reg(REG_S_TAGS_USED);
    end
    check_counters();
  endtask

  // north back-pressure, head back-pressure and packet buffer stalls
  task automatic test_backpressure();
    int modes [5][2] = '{'{1, 1}, '{2, 2}, '{0, 2}, '{3, 1}, '{2, 0}};
    bring_up();
    completion_latency = 50;
    completion_jitter = 400;
    for (int stream = 0; stream < 4; stream++)
      setup_stream(stream, 64, 64);
    for (int queue = 100; queue < 116; queue++)
      quick_queue(queue, queue % 4, queue % 3, 16 + (queue % 24));
    feed_mode = FEED_RANDOM;
    feed_bytes = 3000;
    feed_limit = 2048;
    foreach (active_list[i])
      add_bytes(active_list[i], 1 + $urandom_range(4000));

    u_qm.head_ready_percent = 60;
    u_pb.ready_percent = 70;
    u_north.ready_percent = 50;
    foreach (modes[m]) begin
      u_north.header_mode = modes[m][0];
      u_north.data_mode = modes[m][1];
      core_cycles(1000);
    end

    // header channel stopped while data flows, then the reverse
    u_north.header_mode = 4;
    u_north.data_mode = 0;
    core_cycles(400);
    u_north.header_mode = 0;
    u_north.data_mode = 4;
    core_cycles(400);

    feed_mode = FEED_NONE;
    u_north.header_mode = 0;
    u_north.data_mode = 0;
    u_qm.head_ready_percent = 100;
    u_pb.ready_percent = 100;
    wait_drained(40000, "backpressure");
    check_streams_idle(0, 3);
    check_counters();
    $display("backpressure: %0d writes, %0d beats, %0d closes", u_north.header_count, u_north.data_beats, close_count);
  endtask

  task automatic setup_reset_traffic(int quantum = 0);
    for (int stream = 0; stream < 2; stream++)
      setup_stream(stream, 4095, model.num_tags);
    for (int queue = 8; queue < 16; queue++)
      quick_queue(queue, queue % 2, 4, quantum);
  endtask

  // core reset alone in mid-traffic, completions still due after initialisation
  task automatic test_core_reset();
    logic [31:0] value;
    bit done;
    int first_count;
    bit write_done;
    bit write_acked;
    int write_ack_count;
    bring_up();
    completion_latency = 6500;
    setup_reset_traffic(512);
    foreach (active_list[i])
      add_bytes(active_list[i], 32768);

    // reset while a write's beats are crossing the north pins
    core_cycles(1500);
    while (!(cxl_data_valid && cxl_data_ready && !cxl_data_last))
      @(negedge clk_core_out);
    #0.2ns;
    rst_n = 0;
    u_qm.doorbells.delete();
    first_count = init_count;
    repeat (3) @(negedge refclk);
    forget_queues();
    expect_reg(REG_STATUS, 32'h13, 32'h17, "STATUS during the core reset");
    check_reg(REG_QUEUE_SELECT);
    if (!core_reset)
      fail("QUEUE_SELECT read during the core reset waited for the core");
    u_qm.watch_first = 1;
    ring(3, 25'h00C40);
    rst_n = 1;

    // a core register read in the first refclk cycle after the reset ends
    while (core_reset)
      @(negedge refclk);
    read_across_init(REG_Q_QUANTUM, first_count, "Q_QUANTUM");
    wait_init("core reset", first_count);
    if (u_qm.first_accept_time != init_ready_time)
      fail($sformatf("doorbell waiting through initialisation taken at %0t, readies rose at %0t", u_qm.first_accept_time, init_ready_time));
    $display("core_reset: initialisation %0d cycles, the transaction layer discarded %0d headers and %0d beats",
             last_init_cycles, u_north.discarded_headers, u_north.discarded_beats);

    // The doorbell taken after initialisation arms its queue once enabled. Old completions
    // still arrive among the new writes, whose tags start again from an empty pool.
    completion_latency = 2000;
    clear_reset_seen();
    setup_reset_traffic(512);
    setup_queue(3, 1, 0);
    enable_queue(3, 1);
    planned_tail[3] = 25'h00C40;
    foreach (active_list[i])
      if (active_list[i] != 3)
        add_bytes(active_list[i], 32768);
    wait_drained(40000, "core_reset");
    if (model.stale_count == 0)
      fail("no completion from before the reset arrived after it");
    check_streams_idle(0, 1);
    check_counters();
    $display("core_reset: %0d stale completions dropped", model.stale_count);

    // A Q_CONTROL write in flight when rst_n falls, and rst_n pulsed again during
    // initialisation. Whether the write reached the core before the reset or not, it is
    // answered after the one initialisation that completes, refused and counted.
    select_queue(5);
    first_count = init_count;
    write_done = 0;
    write_acked = 0;
    fork
      begin
        logic [31:0] unused;
        u_reg.access(1, REG_Q_CONTROL, 32'h1, unused, write_acked);
        write_ack_count = init_count;
        write_done = 1;
      end
    join_none
    #12ns;
    rst_n = 0;
    $display("core_reset: Q_CONTROL write raised at %0t, rst_n low at %0t", $realtime - 12ns, $realtime);
    forget_queues();
    repeat (3) @(negedge refclk);
    rst_n = 1;
    while (core_reset)
      @(negedge refclk);
    core_cycles(1000);
    if (write_done)
      fail("window write in flight across the core reset acknowledged during initialisation");
    if (init_count != first_count)
      fail("initialisation ended within 1,000 cycles of the reset");
    @(negedge refclk);
    rst_n = 0;
    repeat (3) @(negedge refclk);
    rst_n = 1;
    wait_init("reset during initialisation", first_count);
    while (!write_done)
      @(negedge refclk);
    $display("core_reset: Q_CONTROL write acknowledged at %0t, initialisation ended at %0t", $realtime, init_ready_time);
    if (!write_acked || write_ack_count != first_count + 1)
      fail($sformatf("window write in flight across the core reset: acknowledged %0d after %0d initialisations",
                     write_acked, write_ack_count - first_count));
    model.refuse();
    check_reg(REG_REFUSED_WRITE_COUNT);
    check_reg(REG_STATUS);
    check_reg(REG_Q_CONTROL);

    // window writes before STATUS[4] is cleared
    reg_write_check(REG_Q_CONTROL, 32'h1);
    select_stream(1);
    reg_write_check(REG_S_CREDIT_LIMIT, 32'd9);
    check_reg(REG_S_CREDIT_LIMIT);
    select_queue(5);
    check_reg(REG_Q_CONTROL);
    check_reg(REG_REFUSED_WRITE_COUNT);
    clear_reset_seen();

    // headers after the double reset carry the epoch of one more initialisation
    completion_latency = 200;
    setup_reset_traffic();
    foreach (active_list[i])
      add_bytes(active_list[i], 2048);
    wait_drained(20000, "after the reset during initialisation");
    check_streams_idle(0, 1);
    check_counters();
    $display("core_reset: %0d core resets, %0d initialisations", core_resets, init_count);
  endtask

  // A core access dropped by a refclk reset after its request has crossed. The request is
  // raised on a falling edge and reaches the core on the third rising edge, so a reset half a
  // nanosecond later leaves it high there for one refclk cycle. The next access, raised in the
  // first cycle after the reset, returns its own result.
  task automatic abandon_trial(bit write, logic [15:0] address, real delay_ns);
    logic [31:0] value;
    bit done;
    logic [19:0] old_pasid;
    logic [19:0] new_pasid;
    old_pasid = model.pasid[0];
    new_pasid = old_pasid ^ 20'h0F0F5;
    @(negedge refclk);
    u_reg.raise(write, address, new_pasid);
    #(25ns + delay_ns * 1ns);
    ref_rst_n = 0;
    u_reg.drop();
    repeat (3) @(negedge refclk);
    ref_rst_n = 1;
    model.ref_reset();
    u_reg.access_now(0, REG_Q_TAIL, 0, value, done);
    if (!done || value[24:0] != model.tail[0])
      fail($sformatf("Q_TAIL read after a refclk reset that dropped an access to 0x%04h %0.1f ns after it crossed: done %0d value 0x%08h",
                     address, delay_ns, done, value));
    if (write) begin
      reg_access(0, REG_Q_PASID, 0, value);
      if (value[19:0] != old_pasid && value[19:0] != new_pasid)
        fail($sformatf("abandoned Q_PASID write left 0x%05h, neither 0x%05h nor 0x%05h", value[19:0], old_pasid, new_pasid));
      model.pasid[0] = value[19:0];
    end
    check_reg(REG_QUEUE_SELECT);
    clear_reset_seen();
  endtask

  // refclk reset alone, then a PLL reconfiguration and a refclk reset that undoes it
  task automatic test_refclk_reset();
    int first_count;
    logic [31:0] value;
    bit done;
    int resets_before;
    realtime edge_time;
    realtime reset_time;
    real period;
    real relock;
    bring_up();
    completion_latency = 300;
    setup_reset_traffic();
    feed_mode = FEED_RANDOM;
    feed_bytes = 2000;
    feed_limit = 4000;
    foreach (active_list[i])
      add_bytes(active_list[i], 3000);
    core_cycles(600);

    // abandon a core read halfway
    resets_before = core_resets;
    select_stream(1);
    @(negedge refclk);
    u_reg.raise(0, REG_S_CREDIT_LIMIT, 0);
    @(negedge refclk);
    ref_rst_n = 0;
    u_reg.drop();
    for (int i = 0; i < 4; i++) begin
      @(negedge refclk);
      if (reg_ack)
        fail("reg_ack high during the refclk reset");
    end
    ref_rst_n = 1;
    model.ref_reset();
    u_reg.access_now(0, REG_QUEUE_SELECT, 0, value, done);
    if (!done || value != 0)
      fail($sformatf("QUEUE_SELECT in the first cycle after the refclk reset: done %0d value 0x%08h", done, value));
    check_reg(REG_STREAM_SELECT);
    check_reg(REG_PLL_CONFIG);
    check_reg(REG_STATUS);
    clear_reset_seen();
    setup_stream(1, 64, 64);
    reg_write_check(REG_PLL_CONFIG, 8'h08);
    core_cycles(600);
    if (core_resets != resets_before)
      fail("refclk reset or rewriting the PLL configuration it holds reset the core");

    // PLL to 600 MHz
    first_count = init_count;
    reg_write_check(REG_PLL_CONFIG, 8'h06);
    forget_queues();
    feed_mode = FEED_NONE;
    u_qm.doorbells.delete();
    while (!core_reset)
      @(negedge refclk);
    check_reg(REG_PLL_CONFIG);
    while (core_reset)
      @(negedge refclk);
    read_across_init(REG_S_TAG_CAP, first_count, "S_TAG_CAP");
    wait_init("PLL reconfiguration", first_count);
    @(posedge clk_core_out);
    edge_time = $realtime;
    @(posedge clk_core_out);
    period = ($realtime - edge_time) / 1ns;
    if (period < 1.66 || period > 1.67)
      fail($sformatf("clk_core_out period %0.3f ns at configuration 0x06", period));
    clear_reset_seen();
    setup_reset_traffic();
    foreach (active_list[i])
      add_bytes(active_list[i], 2500);
    feed_mode = FEED_RANDOM;
    core_cycles(800);

    // a refclk reset restores 0x08, which relocks the PLL and resets the core
    resets_before = core_resets;
    first_count = init_count;
    @(negedge refclk);
    ref_rst_n = 0;
    reset_time = $realtime;
    repeat (3) @(negedge refclk);
    ref_rst_n = 1;
    model.ref_reset();
    u_reg.access_now(0, REG_PLL_CONFIG, 0, value, done);
    if (!done || value != 8'h08)
      fail($sformatf("PLL_CONFIG in the first cycle after the refclk reset: done %0d value 0x%08h", done, value));
    feed_mode = FEED_NONE;
    u_qm.doorbells.delete();
    forget_queues();
    while (!core_reset)
      @(negedge refclk);
    @(posedge clk_core_out);
    relock = ($realtime - reset_time) / 1ns;
    if (relock < 635.0 || relock > 640.0)
      fail($sformatf("clk_core_out restarted %0.2f ns after ref_rst_n fell, expected on the 64th refclk edge (635 ns)", relock));
    while (core_reset)
      @(negedge refclk);
    read_across_init(REG_REFUSED_WRITE_COUNT, first_count, "REFUSED_WRITE_COUNT");
    wait_init("refclk reset", first_count);
    @(posedge clk_core_out);
    edge_time = $realtime;
    @(posedge clk_core_out);
    period = ($realtime - edge_time) / 1ns;
    if (period < 1.24 || period > 1.26)
      fail($sformatf("clk_core_out period %0.3f ns after the refclk reset", period));
    clear_reset_seen();
    setup_reset_traffic();
    foreach (active_list[i])
      add_bytes(active_list[i], 2500);
    wait_drained(40000, "refclk_reset");
    check_streams_idle(0, 1);
    check_counters();

    // test mode with the core idle
    // switch while test_clk and clk_core_out are both low, so the core mux cannot glitch
    resets_before = core_resets;
    @(negedge refclk);
    @(negedge clk_core_out);
    test_mode = 1;
    repeat (3) @(posedge clk_core_out);
    for (int i = 0; i < 4; i++) begin
      edge_time = $realtime;
      @(posedge clk_core_out);
      period = ($realtime - edge_time) / 1ns;
      if (period < 9.99 || period > 10.01 || !test_clk)
        fail($sformatf("clk_core_out period %0.3f ns in test mode, test_clk %0d at its edge", period, test_clk));
    end
    @(negedge test_clk);
    test_mode = 0;
    repeat (8) @(posedge clk_core_out);
    edge_time = $realtime;
    @(posedge clk_core_out);
    period = ($realtime - edge_time) / 1ns;
    if (period < 1.24 || period > 1.26)
      fail($sformatf("clk_core_out period %0.3f ns after test mode", period));
    if (core_resets != resets_before || core_reset)
      fail("test mode reset the core");
    check_reg(REG_STATUS);

    // accesses abandoned in the core
    select_queue(0);
    reg_write_check(REG_Q_HEAD, 25'h0ABCDE);
    reg_write_check(REG_Q_TAIL, 25'h1234567);
    abandon_trial(0, REG_Q_HEAD, 0.5);
    abandon_trial(0, REG_Q_DEFICIT, 0.5);
    abandon_trial(0, REG_S_CREDITS_USED, 0.5);
    abandon_trial(1, REG_Q_PASID, 0.5);
    abandon_trial(1, REG_Q_PASID, 10.5);
    abandon_trial(0, REG_Q_HEAD, 20.5);
    if (core_resets != resets_before)
      fail("a refclk reset with PLL_CONFIG at 0x08 reset the core");
    check_counters();
    $display("refclk_reset: %0d core resets, %0d stale completions after the last, relock %0.2f ns",
             core_resets, model.stale_count, relock);
  endtask

  // 4 KB and ring-wrap splits, misaligned turns, 1 KB turns, short writes
  task automatic set_ring(int queue, logic [24:0] head, logic [24:0] tail);
    select_queue(queue);
    reg_write_check(REG_Q_HEAD, head);
    reg_write_check(REG_Q_TAIL, tail);
    planned_tail[queue] = tail;
  endtask

  task automatic test_splits();
    int short_ends [6] = '{'h102, 'h105, 'h106, 'h1FF, 'h200, 'h203};
    bring_up();
    completion_latency = 30;
    setup_stream(5, 4095, 256);
    setup_stream(6, 4095, 256);

    for (int queue = 20; queue < 27; queue++)
      model.strict[queue] = 1;

    // wrap at the ring end, misaligned start
    setup_queue(20, 5, 0, 48'h0001_2345_6000);
    set_ring(20, 25'hED4, 25'hED4 + 25'd2000);
    enable_queue(20, 1);

    // 4 KB crossing in a 64 KB ring
    setup_queue(21, 5, 4, 48'h0000_0010_0000);
    set_ring(21, 25'd3996, 25'd3996);
    enable_queue(21, 1);
    add_bytes(21, 700);

    // offset wrap at twice the ring size
    setup_queue(22, 6, 0, 48'h0000_7777_7000);
    set_ring(22, 25'd8100, 25'd8100);
    enable_queue(22, 1);
    ring(22, 25'd408);

    // quantum below the minimum, aligned 1 KB turns
    setup_queue(23, 6, 1, 48'h0000_0020_0000, 5);
    enable_queue(23, 1);
    add_bytes(23, 3072);

    // quantum of 1,088 bytes leaves negative deficits
    setup_queue(24, 6, 2, 48'h0000_0030_0000, 17);
    enable_queue(24, 1);
    add_bytes(24, 6000);

    // 16 MB ring with the top address bits set, wrapping at its end
    setup_queue(25, 5, 12, 48'h8000_0000_0000);
    set_ring(25, 25'hFFFF38, 25'hFFFF38);
    enable_queue(25, 1);
    add_bytes(25, 1500);
    wait_drained(20000, "splits");
    foreach (active_list[i])
      check_queue_idle(active_list[i]);

    // one-byte and two-DW short writes, each in its own turn
    setup_queue(26, 5, 0, 48'h0000_0040_0000);
    set_ring(26, 25'h101, 25'h101);
    enable_queue(26, 1);
    foreach (short_ends[i]) begin
      ring(26, short_ends[i]);
      wait_drained(2000, "short writes");
    end
    foreach (active_list[i])
      check_queue_idle(active_list[i]);
    check_streams_idle(5, 6);
    check_counters();
  endtask

  // error completions mid-turn, stale completions, dropped beats
  task automatic test_errors();
    logic [31:0] value;
    logic [13:0] tag;
    longint writes_before;
    int storm_count;
    bring_up();
    completion_latency = 60;
    setup_stream(7, 4095, 256);

    // two failures in one turn, the later one completing first
    setup_queue(30, 7, 0, 48'h0000_0050_0000, 64);
    set_ring(30, 25'h080, 25'h880);
    status_plan[plan_key(30, 25'h300)] = 3'd1;
    latency_plan[plan_key(30, 25'h300)] = 300;
    status_plan[plan_key(30, 25'h500)] = 3'd6;
    latency_plan[plan_key(30, 25'h500)] = 20;

    // failure on the first write of a turn
    setup_queue(31, 7, 0, 48'h0000_0060_0000);
    set_ring(31, 25'h010, 25'h210);
    status_plan[plan_key(31, 25'h010)] = 3'd4;
    enable_queue(30, 1);
    enable_queue(31, 1);
    wait_drained(5000, "error turns");
    select_queue(30);
    check_reg(REG_Q_CONTROL);
    check_reg(REG_Q_HEAD);
    select_queue(31);
    check_reg(REG_Q_CONTROL);
    check_reg(REG_Q_HEAD);
    check_reg(REG_ERROR_CPL_COUNT);
    if (model.error_count != 3 || !model.error[30] || !model.error[31])
      fail($sformatf("error turns left %0d error completions, flags %0d %0d", model.error_count, model.error[30], model.error[31]));

    // a stopped queue takes doorbells but sends nothing
    status_plan.delete();
    latency_plan.delete();
    add_bytes(30, 256);
    writes_before = u_north.header_count;
    core_cycles(1500);
    if (u_north.header_count != writes_before)
      fail("a queue with its error flag set sent writes");

    // clearing the flag resumes both queues from their failed writes
    select_queue(30);
    reg_write_check(REG_Q_CONTROL, 32'h3);
    select_queue(31);
    reg_write_check(REG_Q_CONTROL, 32'h3);
    wait_drained(5000, "resume after error");
    check_queue_idle(30);
    check_queue_idle(31);

    // two failed writes retired while their turn is held by the packet buffer, the later first
    setup_queue(32, 7, 2, 48'h0000_0090_0000, 256);
    enable_queue(32, 1);
    status_plan[plan_key(32, 25'h300)] = 3'd5;
    latency_plan[plan_key(32, 25'h300)] = 10;
    status_plan[plan_key(32, 25'h100)] = 3'd2;
    latency_plan[plan_key(32, 25'h100)] = 40;
    add_bytes(32, 8192);
    while (model.writes[32].size() < 2)
      core_cycles(1);
    u_pb.hold_ready_low = 1;
    core_cycles(400);
    if (model.writes[32].size() >= 32 || model.error_count != 3 + 2)
      fail($sformatf("queue 32 turn not held while its failures returned (%0d writes, %0d errors)",
                     model.writes[32].size(), model.error_count));
    u_pb.hold_ready_low = 0;
    wait_drained(5000, "failures during issue");
    select_queue(32);
    check_reg(REG_Q_CONTROL);
    check_reg(REG_Q_HEAD);
    status_plan.delete();
    latency_plan.delete();
    reg_write_check(REG_Q_CONTROL, 32'h3);
    wait_drained(5000, "resume after failures during issue");
    check_queue_idle(32);

    // stale completions of another epoch, a free tag and a tag beyond the pool
    tag = {model.epoch + 3'd3, 11'd5};
    u_north.inject(tag, 0);
    u_north.inject({model.epoch, 11'd77}, 0);
    u_north.inject({model.epoch, 11'(model.num_tags + 476)}, 3'd2);
    core_cycles(100);

    // a completion delivered twice in consecutive cycles
    u_north.hold_completions = 1;
    add_bytes(31, 64);
    while (u_north.pending.size() == 0)
      core_cycles(1);
    begin
      completion_t entry;
      entry = u_north.pending[0];
      u_north.pending.delete();
      u_north.inject(entry.tag, 0);
      u_north.inject(entry.tag, 0);
    end
    u_north.hold_completions = 0;
    wait_drained(2000, "duplicate completion");

    // Completions of free tags in bank 0 of the tag table, one each cycle, keep that bank's
    // port busy. The next grant takes tag 0, the first free tag, so its table write is still
    // queued when its own completion, returned as soon as the write has left, reads the table.
    storm_count = 0;
    completion_latency = 1000000;
    add_bytes(31, 64);
    tag = '1;
    for (int waited = 0; waited < 400 && tag == '1; waited++) begin
      while (u_north.pending.size() < 3) begin
        u_north.inject({model.epoch, 11'(4 + 4 * (storm_count % (model.num_tags / 4 - 6)))}, 0);
        storm_count++;
      end
      core_cycles(1);
      foreach (u_north.pending[i])
        if (u_north.pending[i].due != 0) begin
          tag = u_north.pending[i].tag;
          u_north.pending.delete(i);
          u_north.inject(tag, 0);
          break;
        end
    end
    if (tag[10:0] != 0)
      fail($sformatf("write of queue 31 under the completion storm took tag %0d, expected the first free tag 0", tag[10:0]));
    completion_latency = 60;
    wait_drained(2000, "completion storm");
    $display("errors: %0d completions of free tags around a write completed as soon as it left", storm_count);

    // addresses outside the map read 0 and ignore writes
    reg_write_check(16'h00A0, 32'hFFFF_FFFF);
    check_reg(16'h00A0);
    check_reg(16'h0030);

    // a beat with no read outstanding
    u_pb.inject_beat();
    core_cycles(100);
    model.dropped_beat();
    check_streams_idle(7, 7);
    check_counters();
    if (model.stale_count != 4 + storm_count)
      fail($sformatf("expected %0d stale completions in the model, counted %0d", 4 + storm_count, model.stale_count));
    context_address_check();
    dropped_beat_saturation();
  endtask

  // the counter is taken to 0xFFFF and then given five beats more, so a counter that wraps
  // reads 4 at the end and one that stops short of 0xFFFF fails the first read.
  task automatic dropped_beat_saturation();
    int to_full;
    logic [31:0] count;
    to_full = 16'hFFFF - model.dropped_beat_count;
    u_pb.inject_beat(to_full);
    while (u_pb.spurious != 0)
      core_cycles(256);
    core_cycles(100);
    repeat (to_full)
      model.dropped_beat();
    check_reg(REG_DROPPED_BEAT_COUNT);

    u_pb.inject_beat(5);
    core_cycles(100);
    repeat (5)
      model.dropped_beat();
    reg_read_check(REG_DROPPED_BEAT_COUNT, 1, count);
    if (model.dropped_beat_count != 16'hFFFF)
      fail($sformatf("model dropped-beat count %0d after %0d beats", model.dropped_beat_count, to_full + 6));
    $display("errors: DROPPED_BEAT_COUNT reads 0x%04h after %0d beats with no read outstanding", count[15:0], to_full + 6);
  endtask

  // queue q sits in bank q[2:0] at word q[10:3], so word 0 and every one-bit word of each bank get their own PASID
  task automatic context_address_check();
    int queues [$];
    for (int bank = 0; bank < 8; bank++) begin
      queues.push_back(bank);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        queues.push_back(bank | (8 << bit_index));
    end
    foreach (queues[i]) begin
      select_queue(queues[i]);
      reg_write_check(REG_Q_PASID, 20'h5A000 | 20'(queues[i]));
      if (queues[i] < 8) begin
        reg_write_check(REG_Q_BASE_HI, 32'hC000 | 32'(queues[i]));
        reg_write_check(REG_Q_CONFIG, {16'd0, 8'(queues[i] + 1), 4'd0, 4'(queues[i] + 5)});
      end
    end
    foreach (queues[i]) begin
      select_queue(queues[i]);
      check_reg(REG_Q_PASID);
      if (queues[i] < 8) begin
        check_reg(REG_Q_BASE_HI);
        check_reg(REG_Q_CONFIG);
      end
    end
  endtask

  // S_CREDIT_LIMIT written while a turn of the stream waits for room behind held packet buffer
  // requests. With completions held, the turn must stop exactly at the new limit.
  task automatic held_limit_trial(int queue, int stream, int old_limit, int headroom, output int stalled);
    logic [31:0] credits;
    logic [31:0] tags;
    int previous;
    int new_limit;
    int writes;
    select_stream(stream);
    reg_write_check(REG_S_CREDIT_LIMIT, old_limit);
    u_north.hold_completions = 1;
    u_pb.hold_ready_low = 1;
    add_bytes(queue, 32768);

    credits = 0;
    previous = -1;
    for (int i = 0; i < 40 && (int'(credits) != previous || credits == 0); i++) begin
      previous = int'(credits);
      core_cycles(200);
      reg_access(0, REG_S_CREDITS_USED, 0, credits);
    end
    reg_access(0, REG_S_TAGS_USED, 0, tags);
    stalled = int'(tags);
    if (tags == 0 || credits != 4 * tags || int'(credits) >= old_limit)
      fail($sformatf("stream %0d turn did not wait for room below its limit %0d (%0d credits, %0d tags in use)",
                     stream, old_limit, credits, tags));
    new_limit = int'(credits) + 4 * headroom;
    $display("reconfigure: stream %0d waits with %0d credits in use, limit %0d set to %0d at %0t", stream, credits, old_limit, new_limit, $realtime);
    reg_write_check(REG_S_CREDIT_LIMIT, new_limit);
    u_pb.hold_ready_low = 0;

    writes = -1;
    while (writes != model.writes[queue].size() || model.pb_open[queue] != 0) begin
      writes = model.writes[queue].size();
      core_cycles(400);
    end
    if (writes != new_limit / 4)
      fail($sformatf("stream %0d limit set from %0d to %0d with %0d credits in use during a turn, which then sent %0d writes, expected %0d",
                     stream, old_limit, new_limit, credits, writes, new_limit / 4));
    check_reg(REG_S_CREDITS_USED);
    u_north.hold_completions = 0;
    wait_drained(20000, "held stream limit");
    check_reg(REG_S_CREDIT_LIMIT);
  endtask

  // S_TAG_CAP written while a turn of the stream waits behind held packet buffer requests.
  // With completions held, the turn must stop exactly at the new cap.
  task automatic held_cap_trial(int queue, int stream, int old_cap, int headroom, output int stalled);
    logic [31:0] tags;
    int previous;
    int new_cap;
    int writes;
    select_stream(stream);
    reg_write_check(REG_S_TAG_CAP, old_cap);
    u_north.hold_completions = 1;
    u_pb.hold_ready_low = 1;
    add_bytes(queue, 32768);

    tags = 0;
    previous = -1;
    for (int i = 0; i < 40 && (int'(tags) != previous || tags == 0); i++) begin
      previous = int'(tags);
      core_cycles(200);
      reg_access(0, REG_S_TAGS_USED, 0, tags);
    end
    stalled = int'(tags);
    if (tags == 0 || int'(tags) >= old_cap)
      fail($sformatf("stream %0d turn did not wait for room below its cap %0d (%0d tags in use)", stream, old_cap, tags));
    new_cap = int'(tags) + headroom;
    $display("reconfigure: stream %0d waits with %0d tags in use, cap %0d set to %0d at %0t", stream, tags, old_cap, new_cap, $realtime);
    reg_write_check(REG_S_TAG_CAP, new_cap);
    u_pb.hold_ready_low = 0;

    writes = -1;
    while (writes != model.writes[queue].size() || model.pb_open[queue] != 0) begin
      writes = model.writes[queue].size();
      core_cycles(400);
    end
    if (writes != new_cap)
      fail($sformatf("stream %0d cap set from %0d to %0d with %0d tags in use during a turn, which then sent %0d writes",
                     stream, old_cap, new_cap, tags, writes));
    check_reg(REG_S_TAGS_USED);
    u_north.hold_completions = 0;
    wait_drained(20000, "held stream cap");
    check_reg(REG_S_TAG_CAP);
  endtask

  // queue reconfigured in flight, refused ring writes, enable with bytes owed
  task automatic test_reconfigure();
    logic [31:0] value;
    int stalled;
    bring_up();
    completion_latency = 100;
    setup_stream(9, 4095, 256);

    // disable mid-turn and try to move the ring
    setup_queue(40, 9, 0, 48'h0000_0070_0000, 48);
    enable_queue(40, 1);
    u_north.hold_completions = 1;
    add_bytes(40, 3000);
    while (model.writes[40].size() < 2)
      core_cycles(4);
    enable_queue(40, 0);
    expect_reg(REG_Q_CONTROL, 32'h4, 32'h7, "disabled queue with a turn in flight");
    reg_write_check(REG_Q_BASE_LO, 32'h0099_9000);
    check_reg(REG_STATUS);
    check_reg(REG_REFUSED_WRITE_COUNT);
    check_reg(REG_Q_BASE_LO);
    u_north.hold_completions = 0;
    while (model.writes[40].size() != 0)
      core_cycles(16);
    core_cycles(64);
    check_reg(REG_Q_CONTROL);

    // rewrite the ring while idle, then enable with bytes owed and no doorbell
    setup_queue(40, 9, 1, 48'h0000_0099_9000);
    set_ring(40, 25'h040, 25'h040 + 25'd2500);
    check_reg(REG_STATUS);
    enable_queue(40, 1);
    wait_drained(10000, "re-enabled queue");
    check_queue_idle(40);

    // doorbell before the first enable
    setup_queue(41, 9, 0, 48'h0000_00A0_0000);
    add_bytes(41, 1000);
    core_cycles(800);
    if (model.writes[41].size() != 0 || model.head[41] != 0)
      fail("a disabled queue was served");
    enable_queue(41, 1);
    wait_drained(10000, "enable after doorbell");

    // ring write to an enabled idle queue, and the read-only in-flight bit
    select_queue(41);
    reg_write_check(REG_Q_TAIL, 32'h0);
    check_reg(REG_STATUS);
    reg_write_check(REG_Q_CONTROL, 32'h5);
    check_reg(REG_Q_CONTROL);

    // enable cleared and set again before the close
    setup_queue(42, 9, 0, 48'h0000_00B0_0000, 16);
    enable_queue(42, 1);
    u_north.hold_completions = 1;
    add_bytes(42, 3000);
    while (model.writes[42].size() < 2)
      core_cycles(4);
    enable_queue(42, 0);
    enable_queue(42, 1);
    u_north.hold_completions = 0;
    wait_drained(10000, "enable toggled in flight");
    check_queue_idle(42);
    check_streams_idle(9, 9);

    // the limit of the held stream lowered, then raised, within a turn
    setup_stream(17, 4095, 256);
    setup_queue(43, 17, 4, 48'h0000_00C0_0000, 4095);
    enable_queue(43, 1);
    held_limit_trial(43, 17, 4095, 2, stalled);
    held_limit_trial(43, 17, 4 * stalled + 4, 4, stalled);
    check_queue_idle(43);
    check_streams_idle(17, 17);

    // the cap of the held stream raised within a turn, from well above and from just above the stall
    select_stream(17);
    reg_write_check(REG_S_CREDIT_LIMIT, 4095);
    held_cap_trial(43, 17, 256, 3, stalled);
    held_cap_trial(43, 17, stalled + 1, 5, stalled);
    check_queue_idle(43);
    check_streams_idle(17, 17);
    check_counters();
  endtask

  // Completion to grant at the ports. A write of queue 60 holds credits of stream 13 that queue 61
  // needs, and queue 61 is rung a set number of cycles after that write's completion is taken. Its
  // grant comes later still, so a refusal with the doorbell six or more cycles late breaks the figure.
  task automatic latency_trial(int offset, int owed, output int sent, output longint measured);
    completion_t entry;
    longint closes_before;
    longint delivered_before;
    longint delivered;
    logic [24:0] head_before;
    u_north.hold_completions = 1;
    add_bytes(60, 256);
    while (u_north.pending.size() == 0)
      core_cycles(1);
    entry = u_north.pending.pop_front();
    u_north.hold_completions = 0;
    core_cycles(40);

    // the first delivery of the tag is the held write's, its reuse comes a round trip later
    closes_before = model.closes[61];
    head_before = model.head[61];
    delivered_before = delivery_cycle[entry.tag[10:0]];
    delivered = -1;
    if (offset < 0)
      add_bytes(61, owed);
    for (int i = 0; i < (offset < 0 ? -offset : 0); i++)
      core_cycles(1);
    u_north.inject(entry.tag, 0);
    for (int i = 0; i < offset; i++)
      core_cycles(1);
    if (offset >= 0)
      add_bytes(61, owed);
    while (model.closes[61] == closes_before || delivered < 0) begin
      core_cycles(1);
      if (delivered < 0 && delivery_cycle[entry.tag[10:0]] != delivered_before)
        delivered = delivery_cycle[entry.tag[10:0]];
    end
    sent = int'((model.head[61] - head_before) & model.mask_of(61));
    measured = doorbell_cycle[61] - delivered;
    wait_drained(4000, "latency trial");
  endtask

  // the held completion of a queue's oldest write, taken out of the schedule
  task automatic withdraw(int queue, output completion_t entry);
    logic [10:0] tag;
    tag = model.writes[queue][0].tag;
    foreach (u_north.pending[i])
      if (u_north.pending[i].tag[10:0] == tag) begin
        entry = u_north.pending[i];
        u_north.pending.delete(i);
        return;
      end
    fail($sformatf("no completion scheduled for tag %0d of queue %0d", tag, queue));
  endtask

  // Completion to grant in a running turn. Queue 66 sends six 256-byte writes on stream 18, whose
  // 24 credits leave the sixth waiting for a held write of queue 65. The packet buffer holds the
  // first five requests, so the sixth asks for its grant only after pb_req_ready rises, and a
  // header ten edges after the completion's edge means a grant in cycle 6. An S_CREDITS_USED read
  // and the close of the disabled queue 67, which sends a release, reach the stream pipeline
  // around the return. Events are counted in core cycles from the refclk edge that raises the read.
  task automatic running_trial(int complete_at, int close_at, int release_at, output int sent, output longint gap);
    completion_t held;
    completion_t closing;
    longint closes_before;
    logic [24:0] head_before;
    longint headers_before;
    longint delivered_before;
    longint delivered;
    logic [31:0] used;
    bit done;
    bit read_over;
    int last;

    // held writes of queues 65 and 67
    completion_latency = 100000;
    add_bytes(65, 256);
    add_bytes(67, 64);
    while (model.writes[65].size() == 0 || model.writes[67].size() == 0)
      core_cycles(4);
    withdraw(65, held);
    withdraw(67, closing);
    enable_queue(67, 0);

    // five requests held at the packet buffer
    completion_latency = 20;
    u_pb.hold_ready_low = 1;
    closes_before = model.closes[66];
    head_before = model.head[66];
    headers_before = u_north.header_count;
    add_bytes(66, 1536);
    while (u_north.header_count - headers_before < 5)
      core_cycles(4);
    core_cycles(16);

    // read, close, completion and packet buffer ready
    last = complete_at > close_at ? complete_at : close_at;
    last = release_at > last ? release_at : last;
    delivered_before = delivery_cycle[held.tag[10:0]];
    delivered = -1;
    read_over = 0;
    @(negedge refclk);
    fork
      begin
        u_reg.access_now(0, REG_S_CREDITS_USED, 0, used, done);
        read_over = 1;
      end
    join_none
    for (int k = 1; k <= last || delivered < 0; k++) begin
      core_cycles(1);
      if (delivered < 0 && delivery_cycle[held.tag[10:0]] != delivered_before)
        delivered = delivery_cycle[held.tag[10:0]];
      if (k == close_at)
        u_north.inject(closing.tag, 0);
      if (k == complete_at)
        u_north.inject(held.tag, 0);
      if (k == release_at)
        u_pb.hold_ready_low = 0;
    end
    while (!read_over)
      core_cycles(1);
    if (!done)
      fail("S_CREDITS_USED read in a running turn not acknowledged");

    // the sixth write is in the first turn when it was granted
    while (model.closes[66] == closes_before)
      core_cycles(1);
    sent = int'((model.head[66] - head_before) & model.mask_of(66));
    gap = header_cycle[66] - delivered;
    wait_drained(4000, "running turn trial");
    enable_queue(67, 1);
  endtask

  // a granted sixth write must also have left at the planned edge, or the trial missed cycle 6
  task automatic running_verdict(int sent, longint gap, int planned, string where);
    if (sent != 1536)
      fail($sformatf("running turn: sixth write refused %s", where));
    else if (planned != 0 && gap != planned)
      fail($sformatf("running turn: header %0d cycles after the completion, planned %0d (%s)", gap, planned, where));
  endtask

  task automatic running_turn_trials();
    int sent;
    longint gap;
    int lag;
    string line;
    setup_stream(18, 24, 64);
    setup_queue(65, 18, 0, 48'h0000_0900_0000);
    setup_queue(66, 18, 0, 48'h0000_0A00_0000, 64);
    setup_queue(67, 19, 0, 48'h0000_0B00_0000);
    enable_queue(65, 1);
    enable_queue(66, 1);
    enable_queue(67, 1);
    select_stream(18);

    // the lag from pb_req_ready to the header, measured with the completion well ahead
    running_trial(1, 3, 40, sent, gap);
    lag = int'(gap) - 39;
    running_verdict(sent, gap, 0, "with the completion 39 cycles ahead of pb_req_ready");
    $display("latency: running turn, header %0d edges after pb_req_ready rises", lag);

    // The read crosses from refclk, so the completion is moved over one refclk period after it,
    // and the close over two cycles.
    for (int lead = 10; lead <= 11; lead++) begin
      line = "";
      for (int offset = 17; offset <= 24; offset++) begin
        running_trial(offset, offset - lead, offset + 10 - lag, sent, gap);
        line = {line, $sformatf(" %0d:%0d", offset, sent / 256)};
        running_verdict(sent, gap, 10, $sformatf("in cycle 6 after the completion, %0d cycles after the read, close %0d ahead", offset, lead));
      end
      $display("latency: running turn, grant in cycle 6, close %0d cycles ahead, completion after the read:writes in the first turn%s", lead, line);
    end
    check_streams_idle(18, 19);
  endtask

  task automatic test_latency();
    int sent;
    longint measured;
    string line;
    bring_up();
    completion_latency = 20;

    // the doorbell moves earlier until the first turn is refused
    for (int held = 0; held < 2; held++) begin
      setup_stream(13, held ? 8 : 4, 64);
      setup_queue(60, 13, 0, 48'h0000_0400_0000);
      setup_queue(61, 13, 0, 48'h0000_0500_0000);
      enable_queue(60, 1);
      enable_queue(61, 1);
      line = "";
      for (int offset = 6; offset >= -42; offset -= 4) begin
        latency_trial(offset, held ? 512 : 256, sent, measured);
        line = {line, $sformatf(" %0d:%0d", measured, sent / 256)};
        if (measured >= 6 && sent != (held ? 512 : 256))
          fail($sformatf("%s stream: doorbell %0d cycles after the completion, turn sent %0d bytes",
                         held ? "held" : "newly loaded", measured, sent));
        if (sent != (held ? 512 : 256))
          break;
      end
      $display("latency: %s stream, doorbell offset:writes in the first turn%s", held ? "held" : "newly loaded", line);
    end
    check_streams_idle(13, 13);

    // A completion follows the write-back of its stream, alone and with another stream's load
    // behind the write-back. A lost return leaves the stream unable to send again.
    setup_stream(14, 4, 1);
    setup_stream(15, 4, 1);
    setup_queue(62, 14, 0, 48'h0000_0600_0000);
    setup_queue(63, 15, 0, 48'h0000_0700_0000);
    enable_queue(62, 1);
    enable_queue(63, 1);
    for (int other = 0; other < 2; other++)
      for (int delay = 0; delay <= 16; delay += 1 + other) begin
        completion_latency = delay;
        add_bytes(62, 256);
        if (other)
          add_bytes(63, 256);
        wait_drained(3000, $sformatf("completion %0d cycles after the write", delay));
      end
    check_streams_idle(14, 15);

    // back-to-back grants take two tags, completed in reverse order
    completion_latency = 20;
    setup_stream(16, 8, 8);
    setup_queue(64, 16, 0, 48'h0000_0800_0000);
    enable_queue(64, 1);
    latency_plan[plan_key(64, 25'h000)] = 60;
    latency_plan[plan_key(64, 25'h100)] = 5;
    add_bytes(64, 512);
    wait_drained(3000, "back-to-back grants");
    check_streams_idle(16, 16);

    running_turn_trials();
    check_counters();
  endtask

  // Queue 9 is picked alone. Queues 200 and 3 are then rung together, so queue 200 becomes the
  // candidate and queue 3 waits for the next round. Queue 100, rung some cycles later, lies
  // between the last pick and that candidate, and must open first unless queue 200 was already
  // picked when it was armed.
  task automatic pick_order_trial(int delay, output bit passed_first);
    add_bytes(9, 64);
    wait_drained(2000, "pick order lead-in");
    request_log.delete();
    log_requests = 1;
    add_bytes(200, 64);
    add_bytes(3, 64);
    core_cycles(delay);
    add_bytes(100, 64);
    wait_drained(3000, "pick order");
    log_requests = 0;
    passed_first = 0;
    if (request_log.size() != 3)
      fail($sformatf("pick order trial %0d: %0d packet buffer reads, expected 3", delay, request_log.size()));
    else if (request_log[0] == 100 && request_log[1] == 200 && request_log[2] == 3)
      passed_first = 1;
    else if (!(request_log[0] == 200 && request_log[1] == 3 && request_log[2] == 100))
      fail($sformatf("pick order trial %0d: queues opened in the order %0d %0d %0d", delay,
                     request_log[0], request_log[1], request_log[2]));
  endtask

  // doorbells around picks, alternating streams, packet buffer stalls, zero-latency completions
  task automatic test_races();
    int order_queues [4] = '{3, 9, 100, 200};
    bit passed_first;
    int early_count;
    bring_up();
    completion_latency = 0;
    completion_jitter = 6;
    setup_stream(10, 4, 4);
    setup_stream(11, 4, 4);
    setup_stream(12, 4095, 64);

    // two credit-limited streams taking turns, then given credits so that the carried deficit shows
    for (int queue = 50; queue < 54; queue++) begin
      setup_queue(queue, 10 + (queue % 2), 2, 48'h0000_0100_0000 + (48'(queue) << 14));
      enable_queue(queue, 1);
      add_bytes(queue, 12000);
    end
    core_cycles(600);
    setup_stream(10, 4095, 64);
    setup_stream(11, 4095, 64);

    // a doorbell every cycle to one queue
    setup_queue(54, 12, 0, 48'h0000_0200_0000);
    enable_queue(54, 1);
    for (int i = 0; i < 1000; i++)
      add_bytes(54, 1 + (i % 7));
    wait_drained(40000, "doorbell storm");
    check_streams_idle(10, 12);
    for (int queue = 50; queue < 55; queue++)
      check_queue_idle(queue);

    // packet buffer requests held off for longer than a round trip mid-turn
    completion_latency = 200;
    setup_queue(55, 12, 2, 48'h0000_0300_0000, 32);
    enable_queue(55, 1);
    add_bytes(55, 8000);
    while (model.writes[55].size() < 2)
      core_cycles(1);
    u_pb.hold_ready_low = 1;
    core_cycles(2500);
    u_pb.hold_ready_low = 0;
    wait_drained(40000, "packet buffer stall");

    // queue armed between the search position and a waiting candidate
    completion_latency = 20;
    completion_jitter = 0;
    foreach (order_queues[i]) begin
      setup_queue(order_queues[i], 12, 0, 48'h0000_0310_0000 + (48'(i) << 16));
      enable_queue(order_queues[i], 1);
    end
    early_count = 0;
    for (int delay = 0; delay <= 12; delay++) begin
      pick_order_trial(delay, passed_first);
      early_count += passed_first;
    end
    $display("races: queue 100 opened before the candidate in %0d of 13 pick order trials", early_count);
    if (early_count == 0 || early_count == 13)
      fail("pick order trials never placed queue 100 on both sides of the candidate's pick");
    check_streams_idle(10, 12);
    check_counters();
  endtask

  task automatic wait_waiting(int stream, logic [1:0] expected, string what);
    logic [31:0] value;
    select_stream(stream);
    value = '1;
    for (int tries = 0; tries < 20 && value[1:0] != expected; tries++) begin
      core_cycles(100);
      reg_access(0, REG_S_WAITING, 0, value);
    end
    if (value[1:0] != expected)
      fail($sformatf("%s: stream %0d S_WAITING reads %b, expected %b", what, stream, value[1:0], expected));
  endtask

  task automatic set_stream_queues(int stream, bit enable);
    for (int k = 0; k < 3; k++)
      enable_queue(310 + 8 * k + stream - 22, enable);
  endtask

  // Two streams hold all NUM_TAGS tags with their completions held back. Streams 22 and 23 then
  // have three queues each that owe bytes and are refused every turn, so one stream waits in
  // the current batch and the other in the next. Disabling the queues of the current stream
  // releases it, the next batch takes its place, and the released stream joins the next batch
  // again once its queues are enabled. Loads and write-backs of both streams go on around each
  // release.
  task automatic test_batches();
    int current_stream;
    int next_stream;
    int hog_bytes;
    int hog_size_code;
    bring_up();

    // each hog queue owes half the pool in 256-byte writes, in a ring just large enough
    hog_bytes = 256 * (model.num_tags / 2);
    hog_size_code = 0;
    while (int'(ring_size(4'(hog_size_code))) < hog_bytes)
      hog_size_code++;
    completion_latency = 50;
    setup_stream(20, 4095, 2047);
    setup_stream(21, 4095, 2047);
    setup_stream(22, 64, 16);
    setup_stream(23, 64, 16);
    setup_queue(300, 20, hog_size_code, 48'h0000_1000_0000, 4095);
    setup_queue(301, 21, hog_size_code, 48'h0000_1100_0000, 4095);
    for (int k = 0; k < 3; k++) begin
      setup_queue(310 + 8 * k, 22, 0, 48'h0000_1200_0000 + (48'(k) << 16));
      setup_queue(311 + 8 * k, 23, 0, 48'h0000_1300_0000 + (48'(k) << 16));
    end

    // fill the tag pool
    u_north.hold_completions = 1;
    enable_queue(300, 1);
    enable_queue(301, 1);
    add_bytes(300, hog_bytes);
    add_bytes(301, hog_bytes);
    for (int waited = 0; waited < 12000 && model.tags_total < model.num_tags; waited += 16)
      core_cycles(16);
    core_cycles(200);
    if (model.tags_total != model.num_tags)
      fail($sformatf("hog streams hold %0d tags, expected all %0d", model.tags_total, model.num_tags));
    check_streams_idle(20, 21);

    // stream 22 waits in the current batch, stream 23 in the next
    for (int k = 0; k < 3; k++)
      add_bytes(310 + 8 * k, 64);
    set_stream_queues(22, 1);
    wait_waiting(22, 2'b11, "first refusal");
    for (int k = 0; k < 3; k++)
      add_bytes(311 + 8 * k, 64);
    set_stream_queues(23, 1);
    wait_waiting(23, 2'b01, "refusal behind a current batch");

    current_stream = 22;
    next_stream = 23;
    for (int trial = 0; trial < 12; trial++) begin
      set_stream_queues(current_stream, 0);
      wait_waiting(current_stream, 2'b00, $sformatf("release %0d", trial));
      wait_waiting(next_stream, 2'b11, $sformatf("hand-over %0d", trial));
      set_stream_queues(current_stream, 1);
      wait_waiting(current_stream, 2'b01, $sformatf("join after release %0d", trial));
      current_stream = next_stream;
      next_stream = 45 - next_stream;
    end
    if (model.tags_total != model.num_tags || u_north.header_count != model.num_tags)
      fail($sformatf("%0d writes sent while the pool was empty", u_north.header_count - model.num_tags));

    // A single free tag goes to the member of the current batch, and the next single tag to the
    // stream promoted after it. The writes they send are completed only once both are counted.
    begin
      completion_t held [$];
      completion_latency = 1000000;
      held = u_north.pending;
      u_north.pending.delete();
      u_north.hold_completions = 0;
      for (int round = 0; round < 2; round++) begin
        int stream;
        stream = round == 0 ? current_stream : next_stream;
        u_north.pending.push_front(held.pop_front());
        core_cycles(400);
        if (model.tags_out[stream] != 1 || model.tags_out[45 - stream] != round)
          fail($sformatf("free tag %0d: stream %0d holds %0d tags and stream %0d holds %0d, expected 1 and %0d",
                         round + 1, stream, model.tags_out[stream], 45 - stream, model.tags_out[45 - stream], round));
      end
      foreach (u_north.pending[i])
        u_north.pending[i].due = 0;
      u_north.pending = {held, u_north.pending};
      completion_latency = 50;
    end

    // return the pool
    u_north.hold_completions = 0;
    wait_drained(20000, "batches");
    check_streams_idle(20, 23);
    foreach (active_list[i])
      check_queue_idle(active_list[i]);
    check_counters();
    $display("batches: %0d closes, %0d writes", close_count, u_north.header_count);
  endtask
