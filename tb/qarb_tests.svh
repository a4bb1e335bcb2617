// Command arbiter testbench runs

  int fill_levels[3] = '{2, 5, 9};

  // Wait for a number of accepted command words, or fail
  task automatic wait_words(longint count, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (words_accepted < count && $realtime < deadline)
      @(posedge fabric_clk);
    if (words_accepted < count)
      fail($sformatf("only %0d of %0d command words accepted", words_accepted, count));
  endtask

  // Wait until every word is taken or the stream is held
  task automatic wait_sent_or_held(int cycles, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (stim.command_items.size() != 0 && command_stall_run < cycles && $realtime < deadline)
      @(posedge fabric_clk);
  endtask

  // Wait until the stream has been held for a number of fabric cycles
  task automatic wait_hold(int cycles, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (command_stall_run < cycles && $realtime < deadline)
      @(posedge fabric_clk);
  endtask

  task automatic wait_queue_out(int qid, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (model.ring[qid].items.size() != 0 && $realtime < deadline)
      @(posedge core_clk);
  endtask

  // Start a core reset and return once the fabric side has stopped
  task automatic start_core_reset(int low_cycles, bit stale_token = 0);
    command_item_t keep[$];
    realtime deadline;
    while (stim.doorbell_items.size() != 0 || doorbell_presented)
      @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset_time = $realtime;
    core_reset_edges = 0;
    core_reset_phase = 1;
    model.core_reset_begin();
    $display("qarb_tb: %0t ns: core reset, low for %0d core cycles", $realtime, low_cycles);

    // Keep only the rest of a packet already started, sent without gaps
    if (stim.command_items.size() != 0 && (command_presented || !stim.command_items[0].first)) begin
      keep.push_back(stim.command_items[0]);
      for (int i = 1; i < stim.command_items.size() && !stim.command_items[i].first; i++)
        keep.push_back(stim.command_items[i]);
    end
    foreach (keep[i])
      keep[i].gap = 0;
    stim.command_items = keep;
    token_pool.delete();
    token_extra.delete();
    pause_request = 0;
    pause_until = 0;
    stim.restart_positions();

    fork
      begin
        repeat (low_cycles) @(negedge core_clk);
        core_rst_n = 1;
      end
    join_none
    deadline = $realtime + 4 * core_period + 5 * fabric_period;
    while ($realtime < deadline)
      @(posedge fabric_clk);

    // Offer an old token while retire_ready is low
    if (stale_token && token_history.size() != 0) begin
      token_extra.push_back(token_history[token_history.size() - 1]);
      expect_first_token = 1;
    end
  endtask

  task automatic finish_core_reset();
    realtime deadline;
    deadline = $realtime + 5000.0;
    while (core_reset_phase != 0 && $realtime < deadline)
      @(posedge fabric_clk);
    if (core_reset_phase != 0)
      fail("core never came back from reset");
    $display("qarb_tb: %0t ns: core back from reset", $realtime);
  endtask

  // Start a fabric reset and return while it is held
  task automatic start_fabric_reset();
    fabric_reset_request = 1;
    while (fabric_reset_phase != 1)
      @(posedge fabric_clk);
    pause_until = $realtime + 64 * core_period;
    $display("qarb_tb: %0t ns: fabric reset", $realtime);
  endtask

  task automatic finish_fabric_reset(int low_cycles);
    realtime deadline;
    repeat (low_cycles) @(posedge fabric_clk);
    fabric_rst_n <= 1;
    fabric_reset_phase = 2;
    deadline = $realtime + 5000.0;
    while (fabric_reset_phase != 0 && $realtime < deadline)
      @(posedge fabric_clk);
    if (fabric_reset_phase != 0)
      fail("fabric side never came back from reset");
    $display("qarb_tb: %0t ns: fabric back from reset", $realtime);

    // Check the release time after a flush that is long done
    // Two synchronizer stages, one cycle to leave reset and one to raise the
    // readies allow a first transfer at the fifth edge that samples fabric_rst_n high.
    if (low_cycles >= 40 && release_edges > 5)
      fail($sformatf("cmd_ready first high %0d fabric edges after fabric_rst_n rose, later than the fifth", release_edges));
  endtask

  // Start the next check from a block cleared by both resets
  task automatic clean_slate();
    drain("before a clearing reset");
    settle_tokens();
    token_pool.delete();
    stim.restart_positions();
    power_up();
    gfx_check.reset_state();
    cmp_check.reset_state();
  endtask

  // Sustained rate
  task automatic run_workload();
    int order[NUM_QUEUES];
    int dispatches;
    int qid;
    int figure;
    longint words_at_start;
    realtime deadline;
    begin_check("workload of 8000 single-word commands in dispatches of eight");
    set_ready(0, 0);
    words_at_start = words_accepted;
    first_accept_cycle = -1;
    measure_accepts = 1;
    dispatches = 0;
    while (dispatches < 1000) begin
      if (dispatches % NUM_QUEUES == 0) begin
        for (int q = 0; q < NUM_QUEUES; q++)
          order[q] = q;
        for (int q = NUM_QUEUES - 1; q > 0; q--) begin
          int other;
          int swap;
          other = pick(0, q);
          swap = order[q];
          order[q] = order[other];
          order[other] = swap;
        end
      end
      while (stim.command_items.size() >= 16)
        @(posedge fabric_clk);
      qid = order[dispatches % NUM_QUEUES];
      for (int i = 0; i < 8; i++)
        send_command(qid, 0, i == 7);
      ring(qid);
      dispatches++;
      if (dispatches % 250 == 0)
        $display("qarb_tb: %0t ns: %0d dispatches queued", $realtime, dispatches);
    end
    wait_sent();
    measure_accepts = 0;

    // Every command must have left 64 core cycles after the last acceptance
    deadline = last_accept_time + 64 * core_period;
    while ($realtime < deadline)
      @(posedge core_clk);
    if (model.pending_beats() != 0) begin
      fail($sformatf("%0d commands still inside 64 core cycles after the last acceptance", model.pending_beats()));
      model.show_pending();
    end
    if (words_accepted - words_at_start != 8000)
      fail($sformatf("%0d words accepted, 8000 sent", words_accepted - words_at_start));
    figure = 1000 * 8000 / (last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE commands_per_kilocycle %0d", figure);
    end_check();
  endtask

  // Dispatches that open with loads on both ports at once
  task automatic phase_loads_both_ports();
    int switches_before;
    begin_check("DR-5 switches to context loads on both ports at once");
    switches_before = gfx_check.switches_measured + cmp_check.switches_measured;
    for (int q = 0; q < 6; q++)
      send_write(q, 0);
    drain("context writes");
    set_ready(2, 2);
    for (int round = 0; round < 2; round++)
      for (int q = 0; q < 6; q++) begin
        send_load(q, 0, 0);
        send_command(q, 1, 1);
        ring(q);
      end
    wait_sent();
    wait_core(80);
    set_ready(0, 0);
    drain("loads on both ports");
    end_check(gfx_check.switches_measured + cmp_check.switches_measured > switches_before &&
              gfx_check.worst_load >= 0 && cmp_check.worst_load >= 0,
              "no switch or load was measured");
  endtask

  // A status packet samples its fields late, so its port is not configured
  // while a status request of that port is still on its way
  function automatic bit status_in_flight(int port);
    if (model.waiting_oob(port) != 0)
      return 1;
    foreach (stim.command_items[i])
      if (stim.command_items[i].first && stim.command_items[i].word[7:5] == TYPE_STATUS &&
          port_of(stim.command_items[i].word[4:0]) == port)
        return 1;
    return 0;
  endfunction

  // Random traffic under random ready
  task automatic run_random();
    int steps;
    int action;
    int qid;
    int mode;
    phase_loads_both_ports();

    begin_check("DR-11 every beat in order under random ready on both ports");
    token_delay_min = 0;
    token_delay_max = 300;
    steps = 260;
    for (int step = 0; step < steps; step++) begin
      if (step % 40 == 0) begin
        mode = pick(0, 4);
        case (mode)
          0: set_ready(1, 1, 50);
          1: set_ready(1, 1, 85);
          2: set_ready(3, 3);
          3: set_ready(3, 1, 30);
          default: set_ready(0, 3);
        endcase
        $display("qarb_tb: %0t ns: step %0d, ready modes %0d and %0d", $realtime, step,
                 ready_mode[PORT_GFX], ready_mode[PORT_CMP]);
      end
      while (stim.command_items.size() > 40 || model.max_pending_words() > 90)
        @(posedge fabric_clk);
      action = pick(0, 99);
      qid = pick(0, NUM_QUEUES - 1);
      if (action < 66)
        stim.random_dispatch(qid, 1);
      else if (action < 74)
        send_write(pick(0, 5), pick(0, 1));
      else if (action < 82) begin
        if (!status_in_flight(port_of(qid)))
          send_config(qid, 1, pick(0, 3), chance(30) ? 0 : (chance(50) ? 255 : pick(1, 80)));
      end
      else if (action < 86) begin
        if (model.pending_oob(port_of(qid)) < 2)
          send_status(qid);
      end else
        wait_fabric(pick(1, 30));
    end
    set_ready(0, 0);
    drain("random traffic");
    end_check(gfx_check.loads_measured + cmp_check.loads_measured > 0, "no load was measured");

    begin_check("DR-1 a token returned twice is refused and counted");
    settle_tokens();
    drain("tokens");
    $display("qarb_tb: slots (slot:mapped filling/loads)%s", model.slot_text());
    for (int q = 0; q < NUM_QUEUES; q++)
      if (stim.planned[q] != model.written[q])
        $display("qarb_tb: queue %0d: %0d words sent, %0d written in the model", q, stim.planned[q], model.written[q]);
    if (token_history.size() >= 2) begin
      token_extra.push_back(token_history[pick(0, token_history.size() - 1)]);
      token_extra.push_back(token_history[token_history.size() - 1]);
    end
    settle_tokens();
    drain("duplicate tokens");
    quiet_status(2);
    quiet_status(1);
    end_check();
  endtask

  // Rename table, slots and tokens
  task automatic run_rename();
    int pair_queue[$];
    int pair_context[$];
    int choice;
    int loads;

    // Rewrites past 32 slots, tokens early, late, twice and out of order
    begin_check("DR-1 slots survive 40 rewrites with tokens early, late, twice and out of order");
    for (int q = 2; q <= 5; q++)
      for (int c = 0; c < 2; c++) begin
        pair_queue.push_back(q);
        pair_context.push_back(c);
      end
    for (int i = 0; i < 40; i++) begin
      if (i % 4 == 0) begin
        token_delay_min = (i % 8 == 0) ? 0 : 100;
        token_delay_max = (i % 8 == 0) ? 2 : 400;
      end
      choice = pick(0, pair_queue.size() - 1);
      send_write(pair_queue[choice], pair_context[choice]);
      loads = pick(1, 3);
      for (int l = 0; l < loads; l++) begin
        int other;
        other = chance(60) ? choice : pick(0, pair_queue.size() - 1);
        send_load(pair_queue[other], pair_context[other], 1);
        ring(pair_queue[other]);
      end
      if (i % 10 == 9) begin
        settle_tokens();
        drain("rewrites");
        token_extra.push_back(token_history[token_history.size() - 1]);
        settle_tokens();
        drain("token returned twice");
        $display("qarb_tb: %0t ns: %0d rewrites done", $realtime, i + 1);
      end
      while (stim.command_items.size() > 300)
        @(posedge fabric_clk);
    end
    token_delay_min = 0;
    token_delay_max = 20;
    settle_tokens();
    quiet_status(2);
    end_check();

    // Fill the table to 31 pairs: four contexts on queues 0 to 6, three on queue 7
    begin_check("slot exhaustion: a new pair may not take the last free slot");
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int c = 0; c < 4; c++)
        if (!model.pair_valid[q][c] && !(q == 7 && c == 3))
          send_write(q, c);
    wait_sent(60000.0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int contexts;
      contexts = (q == 7) ? 3 : 4;
      for (int c = 0; c < contexts; c++)
        send_load(q, c, c == contexts - 1);
      ring(q);
    end
    drain("loads of 31 pairs");
    settle_tokens();
    quiet_status(7);
    send_write(7, 3);
    send_load(7, 3, 1);
    send_command(7, 2, 1);
    ring(7);
    drain("refused write");
    quiet_status(7);
    end_check(model.free_slots() == 1, $sformatf("model has %0d free slots, not 1", model.free_slots()));

    begin_check("(a) with 31 pairs mapped a new pair gets a slot once last-use loads release others");
    send_load(2, 0, 0, 1);
    send_load(2, 1, 1, 1);
    ring(2);
    drain("last-use loads");
    settle_tokens();
    send_write(7, 3);
    send_load(7, 3, 1);
    ring(7);
    drain("new pair");
    settle_tokens();
    quiet_status(7);
    end_check(model.pair_valid[7][3] && model.pair_slot[7][3] == model.last_write_slot,
              "queue 7 context 3 has no slot");

    // Dropped write clears the mapping
    begin_check("(b) a dropped context write leaves its pair unmapped and a load gives one error beat");
    retire_auto = 0;
    send_load(4, 0, 1);
    send_load(5, 0, 1);
    ring(4);
    ring(5);
    drain("held loads");
    send_write(4, 0);
    send_write(5, 0);
    wait_sent();
    drain("rewrites into the last slots");
    $display("qarb_tb: %0t ns: %0d free slots before the dropped write", $realtime, model.free_slots());
    send_write(3, 0);
    send_load(3, 0, 1);
    send_load(3, 0, 0);
    send_command(3, 1, 1);
    ring(3);
    send_dispatch(6, 2);
    drain("dropped write");
    retire_auto = 1;
    settle_tokens();
    quiet_status(3);
    end_check(model.no_slot_errors >= 2 && !model.pair_valid[3][0], "the write was not refused");

    begin_check("DR-3 slot exhaustion drops the write and the stream goes on");
    send_dispatch(7, 3);
    send_dispatch(1, 2);
    drain("traffic after exhaustion");
    end_check();

    // Load waiting behind a busy port
    begin_check("DR-2 a load waiting behind a busy port returns the old state");
    set_ready(0, 2);
    send_load(6, 0, 1);
    ring(6);
    wait_sent();
    wait_core(40);
    send_write(6, 0);
    wait_sent();
    wait_core(200);
    send_load(6, 0, 1);
    ring(6);
    wait_sent();
    wait_core(20);
    set_ready(0, 0);
    drain("old and new state");
    end_check();
  endtask

  // Error packets
  task automatic run_errors();
    logic [15:0] token;
    longint start_words;
    longint held_words;
    int generation;
    int merged_before;

    begin_check("reserved type and queue out of range give error code 7");
    push_word(header(3, 5, 3, 1), 0, 1);
    push_word(header(0, 6, 2, 0), 0, 1);
    push_word(header(1, 7, 1, 1), 0, 1);
    push_word(header(NUM_QUEUES, TYPE_COMMAND, 0, 1), 0, 1);
    push_word(header(20, TYPE_COMMAND, 0, 1), 0, 1);
    send_dispatch(3, 2);
    send_dispatch(0, 2);
    drain("reserved types");
    end_check();

    begin_check("a doorbell row of 120 or more, or for a queue out of range, gives error code 6");
    send_dispatch(5, 2, 0);
    ring_at(5, 0, 0, 120);
    ring_at(0, 0, 0, 127);
    ring_at(NUM_QUEUES, 4);
    wait_sent();
    wait_core(60);
    ring(5);
    drain("bad doorbells");
    quiet_status(5);
    end_check();

    begin_check("a ring packet inside another queue's dispatch gives error code 1");
    send_command(6, 1, 0);
    send_command(0, 0, 1);
    send_command(6, 2, 1);
    ring(6);
    ring(0);
    send_command(7, 0, 0);
    send_command(5, 1, 1);
    send_command(7, 0, 1);
    ring(7);
    ring(5);
    drain("interleaving");
    end_check(model.interleave_errors == 2, "interleaving not seen by the model");

    begin_check("bad and stale tokens give error codes 4 and 5 on the compute port");
    settle_tokens();
    generation = model.generation;
    token_extra.push_back({1'b0, 2'd1, 5'd3, generation[2:0], 5'd17});
    token_extra.push_back({1'b0, 2'd2, 5'd4, 3'(generation + 1), 5'd3});
    token_extra.push_back({1'b0, 2'd0, 5'd1, generation[2:0], 5'd2});
    settle_tokens();
    drain("bad tokens");
    send_write(7, 0);
    send_load(7, 0, 1);
    ring(7);
    drain("load for a real token");
    settle_tokens();
    token_extra.push_back(token_history[token_history.size() - 1]);
    settle_tokens();
    drain("token returned twice");
    quiet_status(3);
    end_check();

    begin_check("a disabled queue drops and counts its words");
    send_config(6, 0, 0, 64);
    send_dispatch(6, 3);
    send_config(6, 1, 0, 64);
    send_dispatch(6, 2);
    drain("disabled queue");
    quiet_status(6);
    end_check(model.dropped[6] > 0, "no words dropped");

    begin_check("four status requests waiting for a busy port give one packet for each queue");
    merged_before = cmp_check.status_seen[5];
    send_command(7, 0, 0);
    ring(7);
    wait_sent();
    wait_queue_out(7);
    send_status(6);
    send_status(5);
    send_status(5);
    send_status(4);
    wait_sent();
    wait_core(40);
    send_command(7, 1, 1);
    ring(7);
    drain("status requests");
    end_check(cmp_check.status_seen[5] == merged_before + 1,
              $sformatf("%0d status packets for queue 5, one expected", cmp_check.status_seen[5] - merged_before));

    begin_check("status pointers hold the row and the wrap bit past the wrap");
    for (int i = 0; i < 33; i++) begin
      send_command(4, 3, 1);
      ring(4);
    end
    drain("words past the wrap");
    quiet_status(4);
    end_check(model.written[4] % RING_POSITIONS >= RING_ROWS,
              $sformatf("queue 4 only reached position %0d", model.written[4] % RING_POSITIONS));

    begin_check("DR-3 a full ring holds the stream until the owner's boundary packet leaves");
    send_command(3, 0, 0);
    ring(3);
    send_command(3, 1, 1);
    wait_sent();
    wait_queue_out(3);
    wait_core(20);
    start_words = words_accepted;
    for (int i = 0; i < 40; i++)
      send_command(7, 3, i % 4 == 3);
    ring(7);
    wait_hold(40);
    held_words = words_accepted - start_words;
    $display("qarb_tb: %0t ns: stream held after %0d words for queue 7", $realtime, held_words);
    ring(3);
    wait_fabric(4);
    if (stim.doorbell_items.size() != 0)
      fail("doorbell held while the command stream was held");
    drain("full ring");
    end_check(longest_command_stall >= 40 && held_words >= 124 && held_words <= 150,
              $sformatf("stream hold not seen as expected (%0d words, longest stall %0d)", held_words, longest_command_stall));

    begin_check("four error packets wait for a busy port and later ones are only counted");
    send_command(5, 0, 0);
    ring(5);
    wait_sent();
    wait_queue_out(5);
    for (int i = 0; i < 6; i++) begin
      ring_at(6, 0, 0, 121 + i);
    end
    wait_sent();
    wait_core(40);
    model.keep_oob(PORT_CMP, SOURCE_DOORBELL, 4);
    send_command(5, 0, 1);
    ring(5);
    drain("error list");
    quiet_status(6);
    end_check();
  endtask

  // Disable rule
  task automatic run_disable();
    begin_check("DR-6 a graphics queue disabled mid-draw finishes its draw and frees the port");
    send_command(0, 1, 0);
    send_command(0, 0, 0);
    ring(0);
    wait_sent();
    wait_core(30);
    send_config(0, 0, 1, 64);
    send_command(0, 2, 1);
    send_command(1, 0, 0);
    send_command(1, 1, 1);
    ring(1);
    send_command(0, 1, 0);
    send_command(0, 1, 1);
    ring(0);
    drain("graphics disable");
    send_config(0, 1, 0, 64);
    send_dispatch(0, 2);
    drain("graphics enable");
    quiet_status(0);
    end_check(model.dropped[0] == 4, $sformatf("%0d words dropped, 4 expected", model.dropped[0]));

    begin_check("DR-6 a compute queue disabled mid-dispatch finishes its dispatch and frees the port");
    send_command(4, 2, 0);
    ring(4);
    wait_sent();
    wait_core(30);
    send_config(4, 0, 2, 8);
    send_command(4, 0, 0);
    send_command(4, 3, 1);
    send_dispatch(5, 3);
    send_dispatch(4, 2);
    drain("compute disable");
    send_config(4, 1, 0, 64);
    send_dispatch(4, 1);
    drain("compute enable");
    quiet_status(4);
    end_check();

    begin_check("DR-6 a disable with no open dispatch takes effect at once");
    set_ready(0, 2);
    send_dispatch(3, 2);
    wait_sent();
    send_config(3, 0, 0, 64);
    send_dispatch(3, 2);
    wait_sent();
    wait_core(20);
    set_ready(0, 0);
    drain("disable at once");
    send_config(3, 1, 0, 64);
    send_dispatch(3, 1);
    drain("enable again");
    quiet_status(3);
    end_check();

    begin_check("(f) disable with a backlog, more words and an enable");
    set_ready(0, 2);
    for (int i = 0; i < 4; i++)
      send_dispatch(7, 3);
    send_command(7, 1, 0);
    ring(7);
    send_config(7, 0, 1, 32);
    send_command(7, 0, 0);
    send_command(7, 2, 1);
    ring(7);
    send_dispatch(7, 3);
    send_dispatch(7, 3);
    send_config(7, 1, 1, 32);
    send_dispatch(7, 2);
    send_dispatch(5, 2);
    wait_sent();
    wait_core(20);
    set_ready(0, 1, 60);
    drain("backlog disable");
    set_ready(0, 0);
    quiet_status(7);
    end_check(model.dropped[7] > 0, "no words dropped");

    begin_check("dropped words are counted past 64 on both ports");
    send_config(1, 0, 0, 64);
    send_config(6, 0, 0, 64);
    for (int i = 0; i < 32; i++) begin
      send_command(1, i % 4, 1);
      send_command(6, (i + 1) % 4, 1);
    end
    send_config(1, 1, 0, 64);
    send_config(6, 1, 0, 64);
    send_dispatch(1, 2);
    send_dispatch(6, 2);
    drain("dropped words");
    quiet_status(1);
    quiet_status(6);
    end_check(model.dropped[1] == 80 && model.dropped[6] == 80, "dropped counts in the model are not 80");

    begin_check("every queue counts the words dropped while it is disabled");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      send_config(q, 0, 0, 64);
      send_dispatch(q, 2);
      send_config(q, 1, 0, 64);
      send_dispatch(q, 1);
    end
    drain("dropped words on every queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      quiet_status(q);
    end_check();
  endtask

  // Core reset alone
  task automatic run_core_reset();
    longint start_words;

    begin_check("DR-7 core reset in mid-packet, then accesses in the first cycle after it");
    send_write(2, 0);
    send_load(2, 0, 1);
    ring(2);
    send_dispatch(0, 2);
    drain("traffic before the reset");
    settle_tokens();
    send_dispatch(3, 2);
    start_words = words_accepted;
    push_word(header(4, TYPE_COMMAND, 3, 1), 0, 1);
    push_word(random_word());
    push_word(random_word(), 40);
    push_word(random_word());
    wait_words(start_words + 2);
    wait_fabric(4);
    start_core_reset(6, 1);
    send_dispatch(4, 2);
    expect_first_command = 1;
    expect_first_doorbell = 1;
    finish_core_reset();
    drain("after the core reset");
    end_check(first_cycle_command_ok && first_cycle_token_ok && first_cycle_doorbell_ok,
              $sformatf("first-cycle accesses: command %0d doorbell %0d token %0d",
                        first_cycle_command_ok, first_cycle_doorbell_ok, first_cycle_token_ok));

    begin_check("DR-7 state after a core reset is cleared and the generation counts up");
    quiet_status(4);
    quiet_status(1);
    end_check(model.generation == 1, "generation did not count up");

    begin_check("DR-7 core reset in mid context write");
    send_write(5, 1);
    send_load(5, 1, 1);
    ring(5);
    drain("context before the reset");
    start_words = words_accepted;
    send_write(3, 0);
    wait_words(start_words + 60);
    start_core_reset(3);
    send_load(3, 0, 1);
    send_load(5, 1, 1);
    send_command(3, 0, 1);
    ring(3);
    ring(5);
    finish_core_reset();
    drain("after a reset in a context write");
    end_check(model.unmapped_loads >= 2, "loads after the reset were not unmapped");

    begin_check("DR-7 core reset in mid context load");
    send_write(6, 2);
    drain("context for the load");
    set_ready(0, 1, 70);
    send_load(6, 2, 1);
    ring(6);
    wait_sent();
    while (model.ring[6].items.size() > 20)
      @(posedge core_clk);
    start_core_reset(2);
    send_dispatch(6, 2);
    send_dispatch(1, 1);
    finish_core_reset();
    set_ready(0, 0);
    drain("after a reset in a context load");
    end_check();

    begin_check("DR-7 core reset under load returns every register to its reset value");
    for (int q = 0; q < NUM_QUEUES; q++)
      send_config(q, 1, pick(1, 3), pick(0, 255));
    send_config(4, 0, 2, 7);
    send_dispatch(4, 2);
    ring_at(5, 0, 0, 125);
    send_write(7, 2);
    drain("load set-up");
    set_ready(2, 2);
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q != 4)
        send_dispatch(q, pick(2, 5));
    send_load(7, 2, 1);
    ring(7);
    wait_sent();
    wait_core(40);
    start_core_reset(3);
    finish_core_reset();
    set_ready(0, 0);
    drain("after a reset under load");
    for (int q = 0; q < NUM_QUEUES; q += 3)
      quiet_status(q);
    quiet_status(4);
    quiet_status(5);
    end_check();

    begin_check("(d) one-cycle core reset in mid context write never decodes a payload word as a header");
    send_dispatch(2, 1);
    drain("before the short reset");
    start_words = words_accepted;
    push_word(header(6, TYPE_CONTEXT_WRITE, 0, 1, 1), 0, 1, 1);
    for (int i = 0; i < CONTEXT_WORDS; i++) begin
      logic [63:0] word;
      word = header(2 + i % 3, TYPE_COMMAND, 0, 1);
      word[63:24] = i;
      push_word(word, 0, 0, 0, i == CONTEXT_WORDS - 1);
    end
    wait_words(start_words + 40);
    start_core_reset(1);
    ring_at(2, 100);
    ring_at(3, 100);
    ring_at(4, 100);
    send_command(2, 0, 1);
    send_command(3, 1, 1);
    finish_core_reset();
    drain("after the short reset");
    wait_core(200);
    end_check(model.pending_beats() == 0, "beats still expected");
  endtask

  // Fabric reset alone
  task automatic run_fabric_reset(int hold = 0);
    longint start_words;
    logic [63:0] word;
    string held;
    int aborts_before;
    held = (hold > 0) ? $sformatf(", reset low for %0d fabric cycles", hold) : "";

    begin_check({"DR-8 fabric reset in mid-packet, then a header in the first cycle after it", held});
    send_dispatch(2, 2);
    send_dispatch(0, 2);
    start_words = words_accepted;
    push_word(header(4, TYPE_COMMAND, 3, 1), 0, 1);
    push_word(random_word());
    push_word(random_word(), 40);
    push_word(random_word());
    wait_words(start_words + 10);
    wait_fabric(4);
    start_fabric_reset();
    send_dispatch(4, 2);
    send_dispatch(1, 1);
    expect_first_command = 1;
    finish_fabric_reset(hold > 0 ? hold : 3);
    drain("after the fabric reset");
    quiet_status(4);
    end_check(first_cycle_command_ok, "header not accepted in the first cycle");

    clean_slate();
    begin_check({"(e) fabric reset after a header and one payload word on an empty ring, on every queue", held});
    for (int q = 0; q < NUM_QUEUES; q++) begin
      start_words = words_accepted;
      ring_at(q, stim.planned[q] + 4);
      push_word(header(q, TYPE_COMMAND, 3, 1), 0, 1);
      push_word(random_word());
      push_word(random_word(), 60);
      push_word(random_word());
      wait_words(start_words + 2);
      wait_fabric(6);
      start_fabric_reset();
      send_command(q, 3, 0);
      send_command(q, 1, 1);
      send_dispatch(q, 2);
      finish_fabric_reset(hold > 0 ? hold : 2);
      drain("after the reset on an empty ring");
      quiet_status(q);
    end
    end_check();


    clean_slate();
    begin_check({"fabric reset in mid context write keeps the old mapping and the slot", held});
    send_write(7, 1);
    drain("first write");
    start_words = words_accepted;
    send_write(7, 1);
    wait_words(start_words + 50);
    start_fabric_reset();
    send_load(7, 1, 1);
    send_command(7, 0, 1);
    ring(7);
    finish_fabric_reset(hold > 0 ? hold : 4);
    drain("load after the reset");
    settle_tokens();
    quiet_status(7);
    end_check();

    clean_slate();
    begin_check({"(c) fabric reset inside a two-packet dispatch after its first packet was granted", held});
    aborts_before = model.aborts;
    send_command(5, 1, 0);
    ring(5);
    wait_sent();
    wait_queue_out(5);
    start_fabric_reset();
    send_dispatch(6, 2);
    send_dispatch(0, 2);
    send_dispatch(5, 1);
    finish_fabric_reset(hold > 0 ? hold : 2);
    wait_sent();
    wait_core(100);
    send_status(0);
    send_status(6);
    drain("after the abort");
    end_check(model.aborts == aborts_before + 1, $sformatf("%0d aborts in the model", model.aborts - aborts_before));

    foreach (fill_levels[i]) begin
      int extra;
      extra = fill_levels[i];
      clean_slate();
      begin_check({$sformatf("DR-8 fabric reset with the stream held and %0d words behind the held ring", extra), held});
      set_ready(2, 0);
      start_words = words_accepted;
      for (int p = 0; p < 32; p++)
        send_command(1, 3, p % 4 == 3);
      for (int w = 0; w < extra; w++) begin
        word = (w % 4 == 0) ? header(1, TYPE_COMMAND, 3, 1) : random_word();
        push_word(word, 0, w % 4 == 0);
      end
      ring_at(1, stim.planned[1] + extra);
      wait_sent_or_held(20);
      wait_fabric(10);
      $display("qarb_tb: %0t ns: held after %0d words", $realtime, words_accepted - start_words);
      start_fabric_reset();
      set_ready(0, 0);
      send_dispatch(1, 2);
      send_dispatch(2, 1);
      expect_first_command = 1;
      finish_fabric_reset(hold > 0 ? hold : 2);
      drain("after a reset with a held stream");
      end_check(first_cycle_command_ok, "header not accepted in the first cycle");
    end
  endtask

  // Abort that waits behind a held header
  task automatic run_fabric_abort();
    int holds[3] = '{2, 20, 40};
    longint start_words;
    int aborts_before;
    int quiet_cycles;
    realtime deadline;
    foreach (holds[h]) begin
      if (h > 0)
        clean_slate();
      begin_check($sformatf("fabric reset low for %0d fabric cycles while a header of an open draw waits for room keeps the readies low until the abort is written",
                            holds[h]));
      aborts_before = model.aborts;

      // Send packets of an open draw on queue 1 until its ring holds the stream
      set_ready(2, 0);
      start_words = words_accepted;
      deadline = $realtime + 5000.0;
      while (command_stall_run < 40 && $realtime < deadline) begin
        if (stim.command_items.size() < 8) begin
          send_command(1, 3, 0);
          ring(1);
        end
        @(posedge fabric_clk);
      end
      if (command_stall_run < 40)
        fail("the full ring of queue 1 never held the command stream");
      $display("qarb_tb: %0t ns: stream held for %0d fabric cycles after %0d words, queue 1 holds %0d words",
               $realtime, command_stall_run, words_accepted - start_words, model.pending_words[1]);

      // Reset the fabric side and offer new work while the port stays stalled
      start_fabric_reset();
      repeat (holds[h]) @(posedge fabric_clk);
      fabric_rst_n <= 1;
      fabric_reset_phase = 2;
      send_dispatch(0, 2);
      send_dispatch(2, 2);

      // Check that the readies stay low while the held header cannot be written
      quiet_cycles = 0;
      for (int cycle = 0; cycle < 100; cycle++) begin
        @(posedge fabric_clk);
        if (cmd_ready === 1'b1 || doorbell_ready === 1'b1) begin
          fail($sformatf("a ready rose %0d fabric cycles after fabric_rst_n, while the held header of queue 1 still had no room",
                         cycle + 1));
          break;
        end
        quiet_cycles++;
      end
      $display("qarb_tb: %0t ns: readies low for %0d fabric cycles after fabric_rst_n rose", $realtime, quiet_cycles);

      // Let the port drain, which makes room for the held packet and then the abort
      set_ready(0, 0);
      deadline = $realtime + 5000.0;
      while (fabric_reset_phase != 0 && $realtime < deadline)
        @(posedge fabric_clk);
      if (fabric_reset_phase != 0)
        fail("fabric side never came back from reset");
      $display("qarb_tb: %0t ns: fabric back from reset", $realtime);
      drain("after the abort behind a held header");
      quiet_status(1);
      end_check(model.aborts == aborts_before + 1, $sformatf("%0d aborts in the model", model.aborts - aborts_before));
    end

    // Sweep the port release across the rollback of a partial packet. The
    // head buffer frees four entries at a grant and refills them on the next
    // cycles, so one of these releases puts a refill of the partial packet's
    // rows in the cycle of the rollback.
    clean_slate();
    begin_check("fabric reset while queue 1 refills its head buffer from a partial packet, port released 0 to 31 core cycles later");
    for (int delay = 0; delay < 32; delay++)
      abort_during_refill(delay);
    end_check();
  endtask

  task automatic abort_during_refill(int delay);
    longint start_words;

    // Fill the port pipeline and the head buffer of queue 1
    set_ready(2, 0);
    for (int p = 0; p < 7; p++)
      send_command(1, 3, 0);
    ring(1);
    wait_sent();
    wait_core(30);

    // Leave a partial packet in the ring behind a full head buffer
    start_words = words_accepted;
    push_word(header(1, TYPE_COMMAND, 3, 0), 0, 1);
    push_word(random_word());
    push_word(random_word());
    push_word(random_word(), 400);
    wait_words(start_words + 3);
    wait_core(20);

    // Reset the fabric side and let the port go after the delay
    start_fabric_reset();
    wait_core(delay);
    set_ready(0, 0);
    send_dispatch(1, 2);
    send_dispatch(0, 1);
    finish_fabric_reset(2);
    drain($sformatf("after a release %0d core cycles into the reset", delay));
  endtask

  // Priority, age and time slice
  task automatic run_priority();
    int switches_before;
    int repeats;
    int previous;

    begin_check("DR-4 an owner with nothing eligible hands the port on within two idle cycles");
    send_config(2, 1, 0, 255);
    send_config(3, 1, 0, 255);
    send_config(4, 1, 0, 255);
    wait_sent();
    wait_core(80);
    switches_before = cmp_check.switches_measured;
    set_ready(0, 2);
    send_dispatch(2, 8);
    send_dispatch(3, 8);
    send_dispatch(4, 8);
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    drain("long slices");
    end_check(cmp_check.switches_measured > switches_before, "no switch measured");

    begin_check("priority decides at a boundary");
    send_config(4, 1, 1, 16);
    send_config(5, 1, 3, 16);
    send_config(6, 1, 2, 16);
    send_config(7, 1, 0, 16);
    send_config(0, 1, 0, 16);
    send_config(1, 1, 3, 16);
    wait_sent();
    wait_core(80);
    set_ready(2, 2);
    for (int round = 0; round < 2; round++) begin
      for (int q = 4; q <= 7; q++)
        send_dispatch(q, 3);
      send_dispatch(0, 2);
      send_dispatch(1, 2);
    end
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    drain("priorities");
    end_check();

    begin_check("a long slice keeps the port at equal priority");
    send_config(6, 1, 2, 255);
    send_config(7, 1, 2, 255);
    wait_sent();
    wait_core(80);
    set_ready(0, 2);
    for (int i = 0; i < 4; i++)
      send_dispatch(6, 3);
    send_dispatch(7, 3);
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    drain("long slice");
    end_check();

    begin_check("a slice of 0 hands the port to an equal priority at every boundary");
    send_config(4, 1, 1, 0);
    send_config(5, 1, 1, 0);
    wait_sent();
    wait_core(80);
    set_ready(0, 2);
    for (int i = 0; i < 3; i++) begin
      send_dispatch(4, 2);
      send_dispatch(5, 2);
    end
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    drain("zero slice");

    // Repeat with one-word dispatches, whose boundary is the first grant.
    // Both head buffers hold eight of them, so both queues stay eligible
    // and the port must alternate at every beat.
    set_ready(0, 2);
    for (int i = 0; i < 8; i++) begin
      send_dispatch(4, 1, 1, 0);
      send_dispatch(5, 1, 1, 0);
    end
    wait_sent();
    wait_core(60);
    repeats = 0;
    previous = -1;
    set_ready(0, 0);
    while (model.ring[4].items.size() + model.ring[5].items.size() != 0 && repeats < 100) begin
      @(posedge core_clk);
      if (cmp_valid === 1'b1 && cmp_ready === 1'b1 && cmp_kind == KIND_COMMAND) begin
        if (cmp_queue == previous && model.ring[(cmp_queue == 4) ? 5 : 4].items.size() >= 2)
          repeats++;
        previous = cmp_queue;
      end
    end
    drain("zero slice, one-word dispatches");
    end_check(repeats == 0, $sformatf("a queue with a slice of 0 kept the port %0d times", repeats));

    begin_check("a higher priority arriving during a slice wins at the next boundary");
    send_config(2, 1, 1, 255);
    send_config(3, 1, 2, 64);
    wait_sent();
    wait_core(80);
    set_ready(0, 2);
    for (int i = 0; i < 20; i++)
      send_dispatch(2, 5, 1, 0);
    wait_sent();
    wait_core(40);
    set_ready(0, 0);
    wait_core(20);
    send_dispatch(3, 2);
    send_status(4);
    drain("late higher priority");
    end_check();

    for (int port = 0; port < 2; port++) begin
      int owner;
      int other;
      string port_name;
      owner = (port == PORT_GFX) ? 0 : 6;
      other = (port == PORT_GFX) ? 1 : 7;
      port_name = (port == PORT_GFX) ? "graphics" : "compute";
      begin_check({"a slice of 100 cycles ends at the next boundary on the ", port_name, " port"});
      send_config(owner, 1, 1, 100);
      send_config(other, 1, 1, 100);
      wait_sent();
      wait_core(80);
      for (int i = 0; i < 24; i++)
        send_dispatch(owner, 5, 0, 0);
      wait_sent();
      wait_core(40);
      ring(owner);
      wait_fabric(12);
      send_dispatch(other, 2, 1, 0);
      drain("slice of 100 cycles");
      end_check();
    end

    begin_check("every queue with a backlog of 40 words is served by priority and age");
    // Give every ordered pair of queues priorities 1 and 0, then 3 and 2, in some round
    for (int round = 0; round < 7; round++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int bit_value;
        int upper;
        bit_value = (q >> (round % 3)) & 1;
        upper = (round >= 3) ? 1 : 0;
        send_config(q, 1, (round == 6) ? pick(0, 3) : 2 * upper + (bit_value ^ upper), 16);
      end
      wait_sent();
      wait_core(80);

      // Read back every queue's configuration once
      if (round == 1)
        for (int q = 0; q < NUM_QUEUES; q++)
          quiet_status(q);
      set_ready(2, 2);
      for (int q = 0; q < NUM_QUEUES; q++)
        for (int i = 0; i < 10; i++)
          send_dispatch(q, 1, 1, 3);
      wait_sent();
      wait_core(60);
      set_ready(0, 0);
      drain("backlog on every queue");
    end
    end_check();

    begin_check("configuration during a draw never takes the port away");
    send_config(4, 1, 0, 4);
    send_config(5, 1, 0, 4);
    wait_sent();
    wait_core(80);
    send_command(4, 1, 0);
    ring(4);
    send_config(5, 1, 3, 4);
    send_config(4, 1, 0, 0);
    send_command(4, 2, 0);
    send_command(4, 0, 1);
    ring(4);
    send_dispatch(5, 2);
    drain("configuration mid-draw");
    end_check();
  endtask
