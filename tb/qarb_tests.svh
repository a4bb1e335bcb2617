// Command arbiter testbench runs

  // Wait for a number of accepted command words, or fail
  task automatic wait_words(longint count, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (words_accepted < count && $realtime < deadline)
      @(posedge fabric_clk);
    if (words_accepted < count)
      fail($sformatf("only %0d of %0d command words accepted", words_accepted, count));
  endtask

  // Wait until the stream has been held for a number of fabric cycles, or fail
  task automatic wait_hold(int cycles, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while (command_stall_run < cycles && $realtime < deadline)
      @(posedge fabric_clk);
    if (command_stall_run < cycles)
      fail($sformatf("command stream not held for %0d fabric cycles in %0.1f ns (longest hold %0d)",
                     cycles, limit, longest_command_stall));
  endtask

  // Wait until a queue has no more than a number of beats left, or fail
  task automatic wait_queue_out(int qid, realtime limit = 20000.0, int beats_left = 0);
    realtime deadline;
    deadline = $realtime + limit;
    while (model.ring[qid].items.size() > beats_left && $realtime < deadline)
      @(posedge core_clk);
    if (model.ring[qid].items.size() > beats_left)
      fail($sformatf("queue %0d still has %0d beats to send after %0.1f ns, %0d expected",
                     qid, model.ring[qid].items.size(), limit, beats_left));
  endtask

  // Wait until the stimulus backlog is down to a number of words, or fail
  task automatic wait_backlog(int words, int ring_words = RING_POSITIONS, realtime limit = 20000.0);
    realtime deadline;
    deadline = $realtime + limit;
    while ((stim.command_items.size() > words || model.max_pending_words() > ring_words) && $realtime < deadline)
      @(posedge fabric_clk);
    if (stim.command_items.size() > words || model.max_pending_words() > ring_words)
      fail($sformatf("backlog of %0d command words and up to %0d words in a queue after %0.1f ns, %0d and %0d expected",
                     stim.command_items.size(), model.max_pending_words(), limit, words, ring_words));
  endtask

  // Start a core reset and return once the fabric side has stopped
  task automatic start_core_reset(int low_cycles, bit stale_token = 0);
    command_item_t keep[$];
    realtime deadline;
    deadline = $realtime + 5000.0;
    while ((stim.doorbell_items.size() != 0 || doorbell_presented) && $realtime < deadline)
      @(posedge fabric_clk);
    if (stim.doorbell_items.size() != 0 || doorbell_presented)
      fail($sformatf("%0d doorbells not accepted in 5000 ns before a core reset", stim.doorbell_items.size()));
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
      wait_backlog(15);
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

  // Queues that hold context state in the random runs
  // Both graphics queues and four compute queues, spread so that at 16 queues
  // each of the four compute group stages carries loads. At 8 they are queues 0 to 5.
  localparam int CONTEXT_QUEUES = 6;
  localparam int CONTEXT_STRIDE = (NUM_QUEUES - 3) / 3;

  function automatic int context_queue(int index);
    return (index < 2) ? index : 2 + (index - 2) * CONTEXT_STRIDE;
  endfunction

  // Dispatches that open with loads on both ports at once
  task automatic phase_loads_both_ports();
    int switches_before;
    begin_check("DR-5 switches to context loads on both ports at once");
    switches_before = gfx_check.switches_measured + cmp_check.switches_measured;
    for (int i = 0; i < CONTEXT_QUEUES; i++)
      send_write(context_queue(i), 0);
    drain("context writes");
    set_ready(2, 2);
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < CONTEXT_QUEUES; i++) begin
        send_load(context_queue(i), 0, 0);
        send_command(context_queue(i), 1, 1);
        ring(context_queue(i));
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
      wait_backlog(40, 90);
      action = pick(0, 99);
      qid = pick(0, NUM_QUEUES - 1);
      if (action < 66)
        stim.random_dispatch(qid, 1);
      else if (action < 74)
        send_write(context_queue(pick(0, CONTEXT_QUEUES - 1)), pick(0, 1));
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

  // Pairs of the slot exhaustion check
  // Pairs are counted queue by queue, each queue with the same number of
  // contexts, so that every queue's entries of the rename table are used.
  // That is four contexts at 8 queues and two at 16.
  localparam int PAIR_CONTEXTS = (NUM_SLOTS + NUM_QUEUES - 1) / NUM_QUEUES;
  localparam int SPARE_QUEUE = (NUM_SLOTS - 1) / PAIR_CONTEXTS;
  localparam int SPARE_CONTEXT = (NUM_SLOTS - 1) % PAIR_CONTEXTS;

  function automatic int filled_contexts(int qid);
    int contexts;
    contexts = NUM_SLOTS - 1 - qid * PAIR_CONTEXTS;
    if (contexts < 0)
      return 0;
    return (contexts > PAIR_CONTEXTS) ? PAIR_CONTEXTS : contexts;
  endfunction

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
      wait_backlog(300);
    end
    token_delay_min = 0;
    token_delay_max = 20;
    settle_tokens();
    quiet_status(2);
    end_check();

    // Fill the table to 31 pairs, the same number of contexts on every queue
    // as far as the slots go. The 32nd pair is kept for the refused write:
    // queue 7 context 3 at 8 queues, queue 15 context 1 at 16.
    begin_check("slot exhaustion: a new pair may not take the last free slot");
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int c = 0; c < filled_contexts(q); c++)
        if (!model.pair_valid[q][c])
          send_write(q, c);
    wait_sent(60000.0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int contexts;
      contexts = filled_contexts(q);
      for (int c = 0; c < contexts; c++)
        send_load(q, c, c == contexts - 1);
      if (contexts > 0)
        ring(q);
    end
    drain("loads of 31 pairs");
    settle_tokens();
    quiet_status(SPARE_QUEUE);
    send_write(SPARE_QUEUE, SPARE_CONTEXT);
    send_load(SPARE_QUEUE, SPARE_CONTEXT, 1);
    send_command(SPARE_QUEUE, 2, 1);
    ring(SPARE_QUEUE);
    drain("refused write");
    quiet_status(SPARE_QUEUE);
    end_check(model.free_slots() == 1, $sformatf("model has %0d free slots, not 1", model.free_slots()));

    begin_check("(a) with 31 pairs mapped a new pair gets a slot once last-use loads release others");
    send_load(2, 0, 0, 1);
    send_load(2, 1, 1, 1);
    ring(2);
    drain("last-use loads");
    settle_tokens();
    send_write(SPARE_QUEUE, SPARE_CONTEXT);
    send_load(SPARE_QUEUE, SPARE_CONTEXT, 1);
    ring(SPARE_QUEUE);
    drain("new pair");
    settle_tokens();
    quiet_status(SPARE_QUEUE);
    end_check(model.pair_valid[SPARE_QUEUE][SPARE_CONTEXT] &&
              model.pair_slot[SPARE_QUEUE][SPARE_CONTEXT] == model.last_write_slot,
              $sformatf("queue %0d context %0d has no slot", SPARE_QUEUE, SPARE_CONTEXT));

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

  // Words accepted before a full ring holds the stream behind a stalled port
  // Five beats of four words wait in the port's stages and eight words in the
  // head buffer, then the ring takes words while a whole packet fits, and the
  // held header and eight words in the command FIFO follow. With four-word
  // packets the ring takes all 120 rows, 157 words in all. With a one-word
  // packet among them the header is held with three rows free, 154 words.
  localparam int FULL_RING_WORDS = 157;
  localparam int ROW_SHORT_WORDS = 154;

  // A packet without a doorbell is watched for at least 200 core cycles. Once
  // covered it must leave within 35: the 30 cycles that the rule checks allow
  // a doorbell to take effect, the grant and the four registers to the port.
  localparam int UNCOVERED_CYCLES = 200;
  localparam int COVERED_CYCLES = 35;

  // Error packets
  task automatic run_errors();
    logic [15:0] token;
    longint start_words;
    longint held_words;
    int generation;
    int merged_before;
    int interleaves_before;
    realtime uncovered_from;
    realtime covered_at;
    int uncovered_cycles;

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

    // Queue 3 owns the compute port in an open dispatch whose boundary packet
    // has no doorbell, so the ring of queue 7 fills behind it
    begin_check("DR-3 a full ring holds the stream until the owner's boundary packet leaves");
    send_command(3, 0, 0);
    ring(3);
    send_command(3, 1, 1);
    wait_sent();
    wait_queue_out(3, 2000.0, 1);
    uncovered_from = $realtime;
    start_words = words_accepted;
    for (int i = 0; i < 40; i++)
      send_command(7, 3, i % 4 == 3);
    ring(7);
    wait_hold(40, 2000.0);
    held_words = words_accepted - start_words;
    $display("qarb_tb: %0t ns: stream held after %0d words for queue 7", $realtime, held_words);

    // Check that the uncovered packet waited through the hold
    uncovered_cycles = int'(($realtime - uncovered_from) / core_period);
    if (model.ring[3].items.size() != 1)
      fail("queue 3 sent its boundary packet while no doorbell covered it");
    else
      $display("qarb_tb: %0t ns: boundary packet of queue 3 still waiting %0d core cycles after its first packet left",
               $realtime, uncovered_cycles);
    if (uncovered_cycles < UNCOVERED_CYCLES)
      fail($sformatf("queue 3 was watched without a doorbell for only %0d core cycles", uncovered_cycles));

    // Cover it, and require it to leave soon after its doorbell
    ring(3);
    wait_fabric(4);
    if (stim.doorbell_items.size() != 0)
      fail("doorbell held while the command stream was held");
    else if (model.packets[3].items.size() != 0) begin
      covered_at = model.packets[3].items[0].t_covered;
      while (model.ring[3].items.size() != 0 && $realtime < covered_at + COVERED_CYCLES * core_period)
        @(posedge core_clk);
      if (model.ring[3].items.size() != 0)
        fail($sformatf("queue 3 did not send its boundary packet within %0d core cycles of the doorbell that covers it",
                       COVERED_CYCLES));
      else
        $display("qarb_tb: %0t ns: boundary packet of queue 3 sent %0d core cycles after its doorbell",
                 $realtime, int'((cmp_check.last_left[3] - covered_at) / core_period));
    end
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

    // Each queue keeps its own draw state and room count, so every queue
    // gets an interleaved packet and a full ring
    begin_check("a ring packet inside the open draw or dispatch of each queue gives error code 1");
    interleaves_before = model.interleave_errors;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int other;
      other = (q + 1) % NUM_QUEUES;
      send_command(q, 0, 0);
      send_command(other, 1, 1);
      send_command(q, 0, 1);
      ring(q);
      ring(other);
    end
    drain("interleaving on every queue");
    end_check(model.interleave_errors == interleaves_before + NUM_QUEUES,
              $sformatf("%0d interleaved packets in the model, %0d sent",
                        model.interleave_errors - interleaves_before, NUM_QUEUES));

    // A header that just fits is written, and one that lacks a row is held
    begin_check("a ring holds the command stream exactly when a header does not fit, on every queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int short_packet = 0; short_packet < 2; short_packet++) begin
        int expected;
        if (port_of(q) == PORT_GFX)
          set_ready(2, 0);
        else
          set_ready(0, 2);
        longest_command_stall = 0;
        start_words = words_accepted;
        for (int i = 0; i < 48; i++)
          send_command(q, (short_packet && i == 7) ? 0 : 3, i % 4 == 3);
        ring(q);
        wait_hold(40, 2000.0);
        held_words = words_accepted - start_words;
        expected = short_packet ? ROW_SHORT_WORDS : FULL_RING_WORDS;
        $display("qarb_tb: %0t ns: stream held after %0d words for queue %0d", $realtime, held_words, q);
        if (longest_command_stall < 40 || held_words != expected)
          fail($sformatf("queue %0d: stream held after %0d words for %0d fabric cycles, %0d words expected",
                         q, held_words, longest_command_stall, expected));
        set_ready(0, 0);
        drain("full ring");
      end
    end_check();

    errors_on_every_queue();
    codes_on_every_queue();
  endtask

  // Merged status requests and the full error list on every queue
  task automatic errors_on_every_queue();
    int status_before[NUM_QUEUES];
    int wrong_counts;

    // Requests wait while the port is owned mid-dispatch, one port at a time
    // because an open draw and an open dispatch together would interleave
    begin_check("two status requests for every queue waiting for its busy port give one packet for each queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      status_before[q] = (port_of(q) == PORT_GFX) ? gfx_check.status_seen[q] : cmp_check.status_seen[q];
    for (int port = 0; port < 2; port++) begin
      int owner;
      owner = (port == PORT_GFX) ? 1 : NUM_QUEUES - 1;
      send_command(owner, 0, 0);
      ring(owner);
      wait_sent();
      wait_queue_out(owner);
      for (int round = 0; round < 2; round++)
        for (int q = 0; q < NUM_QUEUES; q++)
          if (port_of(q) == port)
            send_status(q);
      wait_sent();
      wait_core(40);
      send_command(owner, 1, 1);
      ring(owner);
      drain("status requests on every queue");
    end
    wrong_counts = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int packets;
      packets = ((port_of(q) == PORT_GFX) ? gfx_check.status_seen[q] : cmp_check.status_seen[q]) - status_before[q];
      if (packets != 1) begin
        wrong_counts++;
        $display("qarb_tb: %0t ns: queue %0d sent %0d status packets for two requests", $realtime, q, packets);
      end
    end
    end_check(wrong_counts == 0, $sformatf("%0d queues did not get exactly one status packet", wrong_counts));

    // Six bad doorbells for each queue while another queue owns its port
    begin_check("four error packets of every queue wait for its busy port and later ones are only counted");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int owner;
      owner = same_port_neighbour(q);
      send_command(owner, 0, 0);
      ring(owner);
      wait_sent();
      wait_queue_out(owner);
      for (int i = 0; i < 6; i++)
        ring_at(q, 0, 0, 121 + (q + i) % 7);
      wait_sent();
      wait_core(40);
      model.keep_oob(port_of(q), SOURCE_DOORBELL, 4);
      send_command(owner, 0, 1);
      ring(owner);
      drain($sformatf("error list of queue %0d", q));
    end

    // Read every error count back at one quiet point
    drain("before the error counts");
    settle_tokens();
    drain("tokens before the error counts");
    model.status_full = 1;
    for (int q = 0; q < NUM_QUEUES; q++)
      send_status(q);
    wait_sent();
    model.status_full = 0;
    drain("error counts of every queue");
    end_check();
  endtask

  // Reserved types and token errors on every queue
  task automatic codes_on_every_queue();
    int generation;

    begin_check("a reserved type for every queue gives error code 7 on its port, and so does every queue number out of range on the compute port");

    // Space the headers by three fabric cycles to keep the error lists from
    // filling. No rate is given for error packets, and a full list drops them.
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int kind = 5; kind <= 7; kind++)
        push_word(header(q, kind, q % 4, kind == 6), 2, 1);
    for (int q = NUM_QUEUES; q < 32; q++)
      push_word(header(q, TYPE_COMMAND, 0, 1), 2, 1);
    drain("reserved types on every queue");
    end_check();

    // Send tokens only while the command stream is idle, four core cycles apart
    begin_check("a bad and a stale token naming every queue give error codes 4 and 5 on the compute port");
    settle_tokens();
    generation = model.generation;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      token_extra.push_back({1'b0, 2'(q), 5'(q), generation[2:0], 5'(q + 9)});
      wait_core(4);
      token_extra.push_back({1'b0, 2'(q + 1), 5'(q), 3'(generation + 1 + q % 7), 5'(q + 20)});
      wait_core(4);
    end
    settle_tokens();
    drain("tokens naming every queue");
    end_check();

    // Read every error count back at one quiet point
    begin_check("every queue's error count after codes 4, 5 and 7 on every queue, read at one quiet point");
    drain("before the error counts");
    settle_tokens();
    model.status_full = 1;
    for (int q = 0; q < NUM_QUEUES; q++)
      send_status(q);
    wait_sent();
    model.status_full = 0;
    drain("error counts after codes 4, 5 and 7");
    end_check();
  endtask

  // Disable rule
  task automatic run_disable();
    int dropped_before[NUM_QUEUES];
    int wrong_drops;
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

    // An inverted bit in the counter's increment is undone by the next
    // increment, so a count read back after an even number of words can look
    // right. Counts 33 and 62 modulo 64 are odd, and even with bit 5 set.
    begin_check("every queue reads back dropped-word counts of 33 and 62 modulo 64");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      send_config(q, 0, 0, 64);
      drop_until(q, 33);
      quiet_status(q);
      drop_until(q, 62);
      quiet_status(q);
      send_config(q, 1, 0, 64);
      send_dispatch(q, 1);
      $display("qarb_tb: %0t ns: queue %0d has dropped %0d words", $realtime, q, model.dropped[q]);
    end
    drain("dropped counts modulo 64");
    end_check();

    // Each queue keeps its own waiting disable
    begin_check("a disable inside the open draw or dispatch of each queue waits for its boundary packet");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      dropped_before[q] = model.dropped[q];
      send_command(q, 0, 0);
      send_config(q, 0, 0, 64);
      send_command(q, 1, 1);
      send_command(q, 2, 1);
      send_config(q, 1, 0, 64);
      send_dispatch(q, 1);
    end
    drain("disables at the boundary on every queue");
    wrong_drops = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      if (model.dropped[q] != dropped_before[q] + 3)
        wrong_drops++;
    end_check(wrong_drops == 0, $sformatf("%0d queues did not drop exactly the packet after the boundary", wrong_drops));

    // Waiting disables and dropped packets, from aligned positions
    clean_slate();
    status_with_waiting_disable(0);
    status_with_waiting_disable(NUM_QUEUES - 1);
    dropped_packet_in_open_draw(1, 0, 1);
    dropped_packet_in_open_draw(NUM_QUEUES - 1, 2, 0);
    dropped_packet_opens_nothing(0, NUM_QUEUES - 1);
    dropped_packet_opens_nothing(2, 1);
  endtask

  // Send boundary packets to a disabled queue until its dropped-word count
  // is equal to residue modulo 64
  task automatic drop_until(int qid, int residue);
    int words;
    wait_sent();
    words = (residue - model.dropped[qid] % 64 + 64) % 64;
    while (words > 0) begin
      int length;
      length = (words > 4) ? 4 : words;
      send_command(qid, length - 1, 1);
      words -= length;
    end
  endtask

  // Beats of the waiting disable and dropped packet cases
  bit watch_on = 0;
  int watch_queue = 0;
  int seen_interleaves[NUM_QUEUES];
  int seen_commands[NUM_QUEUES];
  int seen_after_abort[NUM_QUEUES];
  int seen_statuses[NUM_QUEUES];
  int seen_aborts[NUM_QUEUES];
  logic seen_enable[NUM_QUEUES];
  logic seen_abort_boundary[NUM_QUEUES];
  int seen_dropped[NUM_QUEUES];
  int aborts_on_ports;
  logic [63:0] watch_headers[$];

  function automatic void clear_watch(int qid);
    watch_queue = qid;
    aborts_on_ports = 0;
    watch_headers.delete();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      seen_interleaves[q] = 0;
      seen_commands[q] = 0;
      seen_after_abort[q] = 0;
      seen_statuses[q] = 0;
      seen_aborts[q] = 0;
      seen_enable[q] = 1'b0;
      seen_abort_boundary[q] = 1'b0;
      seen_dropped[q] = -1;
    end
    watch_on = 1;
  endfunction

  // Record every beat taken on either port
  always @(posedge core_clk)
    if (watch_on)
      for (int port = 0; port < 2; port++) begin
        beat_t beat;
        int qid;
        if (!port_transfer(port, beat) || beat.qid >= NUM_QUEUES)
          continue;
        qid = beat.qid;
        case (beat.kind)
          KIND_COMMAND: begin
            seen_commands[qid]++;
            if (aborts_on_ports != 0)
              seen_after_abort[qid]++;
            if (qid == watch_queue)
              watch_headers.push_back(beat.data[63:0]);
          end
          KIND_STATUS: begin
            seen_statuses[qid]++;
            seen_enable[qid] = beat.data[8];
            seen_dropped[qid] = beat.data[128 +: 16];
          end
          KIND_ERROR: begin
            if (beat.data[15:8] == ERROR_INTERLEAVE)
              seen_interleaves[qid]++;
            if (beat.data[15:8] == ERROR_ABORT) begin
              seen_aborts[qid]++;
              seen_abort_boundary[qid] = beat.boundary;
              aborts_on_ports++;
            end
          end
          default: ;
        endcase
      end

  function automatic string draw_name(int qid);
    return (port_of(qid) == PORT_GFX) ? "draw" : "dispatch";
  endfunction

  // Status of a queue whose disable waits in its open draw
  // The draw gets its doorbell only after the status beat has left, so the
  // queue never owns the port and the status packet is formed while the
  // disable still waits.
  task automatic status_with_waiting_disable(int qid);
    int dropped_before;
    int statuses_waiting;
    logic enable_waiting;
    realtime deadline;
    begin_check($sformatf("status of queue %0d reads enable 1 while its disable waits in an open %s, and 0 after the boundary packet",
                          qid, draw_name(qid)));
    clear_watch(qid);
    dropped_before = model.dropped[qid];

    // Open the draw, ask for a disable and read the status
    send_command(qid, 1, 0);
    send_config(qid, 0, 0, 64);
    send_status(qid);
    wait_sent();
    deadline = $realtime + 1000.0;
    while (seen_statuses[qid] == 0 && $realtime < deadline)
      @(posedge core_clk);
    statuses_waiting = seen_statuses[qid];
    enable_waiting = seen_enable[qid];
    $display("qarb_tb: %0t ns: queue %0d: %0d status packets with the disable waiting, enable %b",
             $realtime, qid, statuses_waiting, enable_waiting);

    // Close the draw, which applies the disable, and send a packet to drop
    send_command(qid, 0, 1);
    ring(qid);
    send_command(qid, 2, 1);
    drain($sformatf("draw of queue %0d with a waiting disable", qid));
    quiet_status(qid);
    $display("qarb_tb: %0t ns: queue %0d: enable %b after the boundary, %0d words dropped", $realtime, qid,
             seen_enable[qid], model.dropped[qid] - dropped_before);

    send_config(qid, 1, 0, 64);
    send_dispatch(qid, 1);
    drain($sformatf("enable of queue %0d", qid));
    end_check(statuses_waiting == 1 && enable_waiting === 1'b1 && seen_statuses[qid] == 2 && seen_enable[qid] === 1'b0 &&
              model.dropped[qid] == dropped_before + 3 && seen_commands[qid] == 3,
              $sformatf("%0d status packets with enable %b while the disable waited, then enable %b, %0d words dropped (3 sent), %0d command beats (3 expected)",
                        statuses_waiting, enable_waiting, seen_enable[qid], model.dropped[qid] - dropped_before, seen_commands[qid]));
    watch_on = 0;
  endtask

  // Dropped packet inside another queue's open draw
  task automatic dropped_packet_in_open_draw(int qid, int other, bit boundary);
    int dropped_before;
    int interleaves_before;
    string flag;
    flag = "with";
    if (!boundary)
      flag = "without";
    begin_check($sformatf("a packet %s the boundary flag for disabled queue %0d inside the open %s of queue %0d gives one error of code 1 and is dropped",
                          flag, qid, draw_name(other), other));
    clear_watch(qid);
    dropped_before = model.dropped[qid];
    interleaves_before = model.interleave_errors;
    send_config(qid, 0, 0, 64);
    send_command(other, 1, 0);
    send_command(qid, 2, boundary);
    send_command(other, 0, 1);
    ring(other);
    drain($sformatf("dropped packet of queue %0d", qid));
    quiet_status(qid);

    send_config(qid, 1, 0, 64);
    send_dispatch(qid, 1);
    drain($sformatf("enable of queue %0d", qid));
    $display("qarb_tb: %0t ns: queue %0d: %0d errors of code 1, %0d words dropped; queue %0d: %0d errors of code 1, %0d command beats",
             $realtime, qid, seen_interleaves[qid], model.dropped[qid] - dropped_before, other, seen_interleaves[other],
             seen_commands[other]);
    end_check(seen_interleaves[qid] == 1 && seen_interleaves[other] == 0 && model.interleave_errors == interleaves_before + 1 &&
              model.dropped[qid] == dropped_before + 3 && seen_commands[qid] == 1 && seen_commands[other] == 2,
              $sformatf("queue %0d: %0d errors of code 1 (1 expected), %0d words dropped (3 sent), %0d command beats (1 expected); queue %0d: %0d errors of code 1, %0d command beats (2 expected)",
                        qid, seen_interleaves[qid], model.dropped[qid] - dropped_before, seen_commands[qid],
                        other, seen_interleaves[other], seen_commands[other]));
    watch_on = 0;
  endtask

  // Dropped packet without the boundary flag, then another queue's packets
  task automatic dropped_packet_opens_nothing(int qid, int other);
    int dropped_before;
    int interleaves_before;
    begin_check($sformatf("a packet without the boundary flag for disabled queue %0d opens no %s, so the packets of queue %0d after it give no error",
                          qid, draw_name(qid), other));
    clear_watch(qid);
    dropped_before = model.dropped[qid];
    interleaves_before = model.interleave_errors;
    send_config(qid, 0, 0, 64);
    send_command(qid, 1, 0);
    send_command(other, 2, 0);
    send_command(other, 0, 1);
    ring(other);
    drain($sformatf("packets of queue %0d after a dropped packet", other));
    quiet_status(qid);
    quiet_status(other);

    send_config(qid, 1, 0, 64);
    send_dispatch(qid, 1);
    drain($sformatf("enable of queue %0d", qid));
    $display("qarb_tb: %0t ns: queue %0d: %0d words dropped; queue %0d: %0d errors of code 1, %0d command beats",
             $realtime, qid, model.dropped[qid] - dropped_before, other, seen_interleaves[other], seen_commands[other]);
    end_check(seen_interleaves[qid] == 0 && seen_interleaves[other] == 0 && model.interleave_errors == interleaves_before &&
              model.dropped[qid] == dropped_before + 2 && seen_commands[qid] == 1 && seen_commands[other] == 2,
              $sformatf("%0d and %0d errors of code 1 (none expected), %0d words dropped (2 sent), %0d and %0d command beats (1 and 2 expected)",
                        seen_interleaves[qid], seen_interleaves[other], model.dropped[qid] - dropped_before,
                        seen_commands[qid], seen_commands[other]));
    watch_on = 0;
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
    wait_queue_out(6, 5000.0, 20);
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

    clean_slate();
    held_stream_reset(0, 1, 0, hold);
    clean_slate();
    held_stream_reset(1, 1, 1, hold);
    clean_slate();
    held_stream_reset(NUM_QUEUES - 1, 2, 2, hold);
  endtask

  // Fabric reset while a full ring holds the stream
  // The ring, the head buffer and the port's stages take 37 packets of four
  // words. The next header waits for room and the command FIFO fills behind
  // it, so nine words are accepted and not yet in a ring when fabric_rst_n
  // falls. The nine end cut words into a packet of queue qid (cut 1) or of
  // queue other (cut 2), or at the end of a packet of other (cut 0).
  // Cut 3 sets a lower fill level: command fetch offers the held header and
  // only the given number of words behind it, and then stops.
  localparam int HELD_CYCLES = 20;
  localparam int IN_FLIGHT_WORDS = 9;
  localparam int FLUSH_STALL_CYCLES = 16;
  localparam int FIFO_WORDS = IN_FLIGHT_WORDS - 1;

  task automatic held_stream_reset(int qid, int other, int cut, int hold, int behind = FIFO_WORDS);
    longint start_words;
    longint held_words;
    logic [63:0] sweep_words[$];
    int aborts_before;
    int expected_aborts;
    int status_queue;
    int early_cycles;
    string ending;
    if (cut == 0)
      ending = $sformatf("at the end of a packet of queue %0d", other);
    else if (cut == 1)
      ending = $sformatf("1 word into a packet of queue %0d", qid);
    else if (cut == 2)
      ending = $sformatf("%0d words into a packet of queue %0d", cut, other);
    if (cut < 3)
      begin_check({$sformatf("DR-8 fabric reset while the full ring of queue %0d holds the stream, %0d words in flight ending %s",
                             qid, IN_FLIGHT_WORDS, ending),
                   (hold > 0) ? $sformatf(", reset low for %0d fabric cycles", hold) : ""});
    else
      begin_check($sformatf("DR-8 fabric reset while a header for the full ring of queue %0d waits with %0d of %0d words behind it in the command FIFO, reset low for %0d fabric cycles",
                            qid, behind, FIFO_WORDS, (hold > 0) ? hold : 2));
    aborts_before = model.aborts;
    if (port_of(qid) == PORT_GFX)
      set_ready(2, 0);
    else
      set_ready(0, 2);

    // Fill the ring, the head buffer and the port's stages
    start_words = words_accepted;
    for (int p = 0; p < (FULL_RING_WORDS - IN_FLIGHT_WORDS) / 4; p++)
      send_command(qid, 3, p % 4 == 3);
    ring(qid);

    // Send the words in flight and the one that the hold keeps out
    status_queue = (cut == 1) ? qid : other;
    if (cut == 0) begin
      send_command(qid, 3, 1);
      ring(qid);
      send_command(other, 3, 0);
      send_command(other, 0, 1);
      ring(other);
      send_command(qid, 3, 1);
      expected_aborts = 0;
    end else if (cut == 1) begin
      send_command(qid, 3, 0);
      send_command(qid, 3, 0);
      push_word(header(qid, TYPE_COMMAND, 3, 1), 0, 1);
      repeat (3) push_word(random_word());

      // Ring past the partial packet, as its sender planned it
      ring_at(qid, stim.planned[qid] + 4);
      expected_aborts = 1;
    end else if (cut == 2) begin

      // Leave these packets for the flush to cover
      send_command(qid, 3, 1);
      send_command(other, 2, 0);
      push_word(header(other, TYPE_COMMAND, 3, 1), 0, 1);
      repeat (3) push_word(random_word());
      expected_aborts = 1;
    end else begin

      // Offer the held header and the first words behind it. The header's
      // packet ends the open draw or dispatch of qid, and a one-word packet
      // opens one for other that a three-word packet ends.
      sweep_words.push_back(header(qid, TYPE_COMMAND, 3, 1));
      repeat (3) sweep_words.push_back(random_word());
      sweep_words.push_back(header(other, TYPE_COMMAND, 0, 0));
      sweep_words.push_back(header(other, TYPE_COMMAND, 2, 1));
      repeat (2) sweep_words.push_back(random_word());
      for (int i = 0; i <= behind; i++)
        push_word(sweep_words[i], 0, i == 0 || i == 4 || i == 5);
      expected_aborts = (behind < 3 || (behind >= 4 && behind < 7)) ? 1 : 0;
      status_queue = (behind < 4) ? qid : other;
    end

    // Hold the stream, then reset the fabric side
    if (cut < 3) begin
      wait_hold(HELD_CYCLES, 2000.0);
      held_words = words_accepted - start_words;
      $display("qarb_tb: %0t ns: stream held for %0d fabric cycles after %0d words", $realtime, command_stall_run, held_words);
    end else begin
      wait_words(start_words + FULL_RING_WORDS - FIFO_WORDS + behind, 2000.0);
      wait_fabric(HELD_CYCLES);
      held_words = words_accepted - start_words;
      $display("qarb_tb: %0t ns: header held for %0d fabric cycles with %0d words behind it, cmd_ready %b",
               $realtime, HELD_CYCLES, behind, cmd_ready);
    end
    start_fabric_reset();
    if (cut < 3 && held_words != FULL_RING_WORDS)
      fail($sformatf("stream held after %0d words, %0d expected, so the words in flight are not the planned ones",
                     held_words, FULL_RING_WORDS));
    if (words_accepted - start_words != held_words)
      fail("a command word was accepted between the hold and the fall of fabric_rst_n");

    // Keep the port stalled into the flush, which must then wait for room
    // with the readies low, and start a new stream at their first rise
    send_dispatch(status_queue, 2);
    send_dispatch(port_of(status_queue) == PORT_GFX ? 2 : 0, 1);
    expect_first_command = 1;
    early_cycles = 0;
    fork
      finish_fabric_reset(hold > 0 ? hold : 2);
      begin
        for (int cycle = 1; cycle <= FLUSH_STALL_CYCLES; cycle++) begin
          @(posedge fabric_clk);
          if (cycle > 3 && (cmd_ready === 1'b1 || doorbell_ready === 1'b1))
            early_cycles++;
        end
        set_ready(0, 0);
      end
    join
    if (early_cycles != 0)
      fail($sformatf("readies high in %0d of fabric cycles 4 to %0d after the reset, while the held header had no room",
                     early_cycles, FLUSH_STALL_CYCLES));
    drain("after a reset with a held stream");
    quiet_status(status_queue);
    if (!first_cycle_command_ok)
      fail("header not accepted in the first cycle after cmd_ready rose");
    end_check(model.aborts == aborts_before + expected_aborts,
              $sformatf("%0d abort beats expected by the model, %0d planned", model.aborts - aborts_before, expected_aborts));
  endtask

  // Fabric reset at the fill levels below a full command FIFO
  // Each level gets one short reset of 2 to 4 fabric cycles. A reset of 40
  // would keep the readies low by itself, so it could not show that the
  // flush waited for room.
  task automatic fill_level_sweep();
    for (int behind = 0; behind < FIFO_WORDS; behind++) begin
      clean_slate();
      held_stream_reset(NUM_QUEUES - 2, 0, 3, 2 + behind % 3, behind);
    end
  endtask

  // Release after a fabric reset of an idle block
  // A case whose crossing meets an edge of the other clock at the same instant
  // is run again, because the simulator then decides which edge comes first.
  task automatic run_fabric_release();
    int by_flush;
    int by_pin;
    begin_check("fabric resets of 1 to 20 fabric cycles on an idle block raise the readies at the predicted edge");
    by_flush = 0;
    by_pin = 0;
    for (int low = 1; low <= 20; low++) begin
      bit judged;
      bit flush_later;
      judged = 0;
      for (int attempt = 0; attempt < 4 && !judged; attempt++)
        idle_fabric_reset(low, judged, flush_later);
      if (!judged)
        fail($sformatf("fabric reset low for %0d fabric cycles met coincident edges in every attempt", low));
      else if (flush_later)
        by_flush++;
      else
        by_pin++;
    end
    $display("qarb_tb: %0t ns: %0d releases timed by the flush report and %0d by fabric_rst_n", $realtime, by_flush, by_pin);
    end_check(by_flush >= 4 && by_pin >= 4, "the sweep did not time both kinds of release");
  endtask

  task automatic idle_fabric_reset(int low_cycles, output bit judged, output bit flush_later);
    int start;
    int seen;
    int sampled;
    int report_edge;
    int high_edge;
    int expected;
    realtime fall_time;
    realtime report_time;
    bit coincident;

    drain("before an idle fabric reset");
    wait_fabric(24);
    start_fabric_reset();
    start = fabric_reset_cycle;
    coincident = 0;
    report_edge = 0;
    high_edge = 0;
    fork
      // Release fabric_rst_n
      begin
        wait (fabric_cycle >= start + low_cycles);
        fabric_rst_n <= 1;
        fabric_reset_phase = 2;
      end

      // Follow the reset into the core and the flush report back out
      begin
        wait (fabric_cycle >= start + 3);
        fall_time = fabric_edge_time;
        if (cmd_ready !== 1'b1 || doorbell_ready !== 1'b1)
          fail("readies low before the third fabric edge after fabric_rst_n fell");
        seen = core_cycle;
        if (core_edge_time == fall_time)
          coincident = 1;
        wait (core_cycle >= seen + 1);
        if (core_edge_time == fall_time)
          coincident = 1;
        wait (core_cycle >= seen + 11);
        report_time = core_edge_time;
        seen = fabric_cycle;
        if (fabric_edge_time == report_time)
          coincident = 1;
        wait (fabric_cycle >= seen + 1);
        if (fabric_edge_time == report_time)
          coincident = 1;
        report_edge = fabric_cycle;
      end

      // Find the first edge that samples the readies high
      begin
        wait (fabric_cycle >= start + 4);
        if (cmd_ready !== 1'b0 || doorbell_ready !== 1'b0)
          fail("readies still high at the fourth fabric edge after fabric_rst_n fell");
        while (high_edge == 0 && fabric_cycle < start + 200) begin
          sampled = fabric_cycle;
          wait (fabric_cycle >= sampled + 1);
          if (cmd_ready === 1'b1) begin
            high_edge = fabric_cycle;
            if (doorbell_ready !== 1'b1)
              fail("doorbell_ready not high at the edge at which cmd_ready is");
          end else if (doorbell_ready === 1'b1)
            fail("doorbell_ready high before cmd_ready");
        end
      end
    join

    // Two stages and one cycle to leave reset, then the readies rise
    expected = report_edge + 4;
    if (expected < start + low_cycles + 5)
      expected = start + low_cycles + 5;
    flush_later = report_edge + 4 > start + low_cycles + 5;
    judged = !coincident;
    if (high_edge == 0) begin
      fail($sformatf("fabric reset low for %0d fabric cycles: readies never rose", low_cycles));
      judged = 1;
      return;
    end
    seen = fabric_cycle;
    wait (fabric_reset_phase == 0 || fabric_cycle >= seen + 8);
    if (fabric_reset_phase != 0)
      fail($sformatf("fabric reset low for %0d fabric cycles: cmd_ready fell again after it rose", low_cycles));
    if (coincident)
      $display("qarb_tb: %0t ns: reset low for %0d fabric cycles met coincident edges, run again", $realtime, low_cycles);
    else if (high_edge != expected)
      fail($sformatf("fabric reset low for %0d fabric cycles: readies first high at fabric edge %0d after the reset, predicted %0d (flush reported at edge %0d)",
                     low_cycles, high_edge - start, expected - start, report_edge - start));
    else if (trace)
      $display("qarb_tb: %0t ns: reset low for %0d fabric cycles, readies high at edge %0d", $realtime, low_cycles, high_edge - start);
    wait_core(1);
  endtask

  // Holds that end before the flush and outlast it
  int abort_holds[2] = '{2, 40};

  // Release delays of the refill sweep on queues other than queue 1
  // Releases 7 to 9 core cycles into the reset put the refill's read, its
  // read in flight and its returned word in the cycle of the rollback, with
  // a cycle to spare either way as the clocks drift. At 3 the rollback cuts
  // only head-buffer entries, and at 20 the port goes after the rollback.
  int refill_delays[$] = '{3, 7, 8, 9, 20};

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
      abort_during_refill(1, delay);
    end_check();

    // Sweep every other queue over fewer delays only
    begin_check("fabric reset while every other queue refills its head buffer from a partial packet");
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q != 1)
        foreach (refill_delays[i])
          abort_during_refill(q, refill_delays[i]);
    end_check();

    // Each queue keeps its own draw state, so every queue gets an abort
    clean_slate();
    begin_check("a fabric reset in an open draw or dispatch of each queue sends its abort beat");
    aborts_before = model.aborts;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      send_command(q, 1, 0);
      ring(q);
      wait_sent();
      wait_queue_out(q);
      start_fabric_reset();
      send_dispatch(q, 1);
      finish_fabric_reset(2);
      drain($sformatf("after the abort of queue %0d", q));
    end
    end_check(model.aborts == aborts_before + NUM_QUEUES,
              $sformatf("%0d aborts in the model, %0d expected", model.aborts - aborts_before, NUM_QUEUES));

    // Disable waiting at the reset, with and without the port owned
    foreach (abort_holds[h]) begin
      disable_at_abort(1, 0, 1, abort_holds[h]);
      disable_at_abort(0, 1, 0, abort_holds[h]);
      disable_at_abort(NUM_QUEUES - 1, 2, 1, abort_holds[h]);
      disable_at_abort(2, NUM_QUEUES - 1, 0, abort_holds[h]);
    end

    // Disable waiting at an abort word that waits for room
    disable_at_held_abort(1, 0);
    disable_at_held_abort(NUM_QUEUES - 1, 2);
  endtask

  function automatic bit port_transfer(int port, output beat_t beat);
    if (port == PORT_GFX) begin
      beat = gfx_beat();
      return gfx_valid === 1'b1 && gfx_ready === 1'b1;
    end
    beat = cmp_beat();
    return cmp_valid === 1'b1 && cmp_ready === 1'b1;
  endfunction

  // Disable waiting for its boundary at a fabric reset
  // The queue either owns its port at the reset or waits behind a closed draw
  // of the other queue on a stalled port, so it has sent nothing yet.
  task automatic disable_at_abort(int qid, int other, bit owned, int hold);
    int port;
    bit done;
    bit reset_started;
    bit enabled_again;
    bit abort_boundary;
    int beats_before_reset;
    int aborts_seen;
    int other_after_abort;
    int status_seen;
    int status_dropped;
    int dropped_words;
    logic [63:0] expected_headers[$];
    logic [63:0] seen_headers[$];
    realtime deadline;
    bit in_order;
    string draw;
    string place;
    port = port_of(qid);
    draw = (port == PORT_GFX) ? "draw" : "dispatch";
    place = owned ? "queue owning its port" : $sformatf("port busy with queue %0d", other);

    clean_slate();
    begin_check($sformatf("a disable waiting in the open %s of queue %0d at a fabric reset low for %0d fabric cycles, %s, takes effect at the abort word and holds until an enable",
                          draw, qid, hold, place));
    done = 0;
    reset_started = 0;
    enabled_again = 0;
    abort_boundary = 0;
    beats_before_reset = 0;
    aborts_seen = 0;
    other_after_abort = 0;
    status_seen = 0;
    status_dropped = -1;
    fork
      begin
        // Open the draw and ask for a disable inside it
        if (owned) begin
          set_ready(0, 0);
          send_command(qid, 1, 0);
          ring(qid);
          wait_sent();
          wait_queue_out(qid);
        end else begin
          if (port == PORT_GFX)
            set_ready(2, 0);
          else
            set_ready(0, 2);
          send_dispatch(other, 3);
          wait_sent();
          wait_core(30);
          send_command(qid, 1, 0);
        end
        send_config(qid, 0, 0, 64);
        send_command(qid, 2, 0);
        ring(qid);
        wait_sent();
        if (owned)
          wait_queue_out(qid);
        else
          wait_core(30);

        // Reset the fabric side and send packets that must be dropped
        start_fabric_reset();
        reset_started = 1;
        send_command(qid, 1, 0);
        send_command(qid, 2, 1);
        ring(qid);
        dropped_words = stim.planned[qid];
        if (owned)
          send_dispatch(other, 2);
        finish_fabric_reset(hold);

        // Let the stalled port drain, then give the other queue new work
        if (!owned) begin
          set_ready(0, 0);
          deadline = $realtime + 5000.0;
          while (aborts_seen == 0 && $realtime < deadline)
            @(posedge core_clk);
          send_dispatch(other, 2);
        end
        drain($sformatf("after the abort of disabled queue %0d", qid));
        quiet_status(qid);

        // Enable the queue, whose next packets must be written and sent
        enabled_again = 1;
        send_config(qid, 1, 0, 64);
        for (int p = 0; p < 3; p++) begin
          expected_headers.push_back(header(qid, TYPE_COMMAND, p, p == 2));
          expected_headers[p][63:24] = random_word();
          push_word(expected_headers[p], 0, 1);
          for (int w = 0; w < p; w++)
            push_word(random_word());
          stim.planned[qid] += p + 1;
        end
        ring(qid);
        drain($sformatf("after the enable of queue %0d", qid));
        done = 1;
      end

      // Watch the port
      begin
        beat_t beat;
        while (!done) begin
          @(posedge core_clk);
          if (!port_transfer(port, beat))
            continue;
          if (beat.qid == qid && !reset_started)
            beats_before_reset++;
          if (beat.qid == qid && beat.kind == KIND_ERROR && beat.data[15:8] == ERROR_ABORT) begin
            aborts_seen++;
            abort_boundary = beat.boundary;
          end
          if (beat.qid == other && aborts_seen != 0)
            other_after_abort++;
          if (beat.qid == qid && beat.kind == KIND_STATUS && !enabled_again) begin
            status_seen++;
            status_dropped = beat.data[128 +: 16];
          end
          if (beat.qid == qid && beat.kind == KIND_COMMAND && enabled_again)
            seen_headers.push_back(beat.data[63:0]);
        end
      end
    join

    in_order = seen_headers.size() == expected_headers.size();
    foreach (seen_headers[i])
      if (in_order && seen_headers[i] !== expected_headers[i])
        in_order = 0;
    $display("qarb_tb: %0t ns: queue %0d: %0d beats before the reset, %0d abort beats, %0d dropped words in status, %0d of %0d packets after the enable, %0d beats of queue %0d after the abort",
             $realtime, qid, beats_before_reset, aborts_seen, status_dropped, seen_headers.size(), expected_headers.size(),
             other_after_abort, other);
    end_check(aborts_seen == 1 && abort_boundary && (owned ? beats_before_reset > 0 : beats_before_reset == 0) &&
              status_seen == 1 && status_dropped == dropped_words && other_after_abort == 2 &&
              in_order,
              $sformatf("%0d abort beats (boundary %0d), %0d beats before the reset, %0d status packets with %0d dropped words (%0d sent), %0d beats of queue %0d after the abort (2 sent), %0d of %0d packets after the enable in order",
                        aborts_seen, abort_boundary, beats_before_reset, status_seen, status_dropped, dropped_words,
                        other_after_abort, other, seen_headers.size(), expected_headers.size()));
  endtask

  // Disable waiting at a fabric reset whose abort word waits for room
  // A full ring holds a header of the open draw behind a stalled port, so
  // the flush writes that packet and then the abort word only as the port
  // drains. The readies stay low until then.
  task automatic disable_at_held_abort(int qid, int other);
    int dropped_words;
    int quiet_cycles;
    int aborts_before;
    logic [63:0] expected_headers[$];
    bit in_order;
    realtime deadline;
    clean_slate();
    begin_check($sformatf("a disable waiting in the open %s of queue %0d at a fabric reset, whose abort word waits for room in the full ring, takes effect at the abort word",
                          draw_name(qid), qid));
    clear_watch(qid);
    aborts_before = model.aborts;

    // Open the draw on a stalled port, ask for a disable and fill the ring
    if (port_of(qid) == PORT_GFX)
      set_ready(2, 0);
    else
      set_ready(0, 2);
    send_command(qid, 3, 0);
    send_config(qid, 0, 0, 64);
    deadline = $realtime + 5000.0;
    while (command_stall_run < 40 && $realtime < deadline) begin
      if (stim.command_items.size() < 8) begin
        send_command(qid, 3, 0);
        ring(qid);
      end
      @(posedge fabric_clk);
    end
    if (command_stall_run < 40)
      fail($sformatf("the full ring of queue %0d never held the command stream", qid));
    $display("qarb_tb: %0t ns: stream held for %0d fabric cycles, queue %0d holds %0d words",
             $realtime, command_stall_run, qid, model.pending_words[qid]);

    // Reset the fabric side and send new-stream packets for both queues
    start_fabric_reset();
    send_command(qid, 1, 0);
    send_command(qid, 2, 1);
    ring(qid);
    dropped_words = stim.planned[qid];
    send_dispatch(other, 2);
    wait_fabric(2);
    fabric_rst_n <= 1;
    fabric_reset_phase = 2;
    quiet_cycles = 0;
    repeat (20) begin
      @(posedge fabric_clk);
      if (cmd_ready !== 1'b1 && doorbell_ready !== 1'b1)
        quiet_cycles++;
    end

    // Let the port drain, which makes room for the held packet and the abort
    set_ready(0, 0);
    deadline = $realtime + 5000.0;
    while (fabric_reset_phase != 0 && $realtime < deadline)
      @(posedge fabric_clk);
    if (fabric_reset_phase != 0)
      fail("fabric side never came back from reset");
    drain($sformatf("after the held abort of disabled queue %0d", qid));
    quiet_status(qid);

    // Enable the queue, whose next packets must be written and sent
    watch_headers.delete();
    send_config(qid, 1, 0, 64);
    for (int p = 0; p < 3; p++) begin
      expected_headers.push_back(header(qid, TYPE_COMMAND, p, p == 2));
      expected_headers[p][63:24] = random_word();
      push_word(expected_headers[p], 0, 1);
      for (int w = 0; w < p; w++)
        push_word(random_word());
      stim.planned[qid] += p + 1;
    end
    ring(qid);
    drain($sformatf("after the enable of queue %0d", qid));
    in_order = watch_headers.size() == expected_headers.size();
    foreach (watch_headers[i])
      if (in_order && watch_headers[i] !== expected_headers[i])
        in_order = 0;
    $display("qarb_tb: %0t ns: queue %0d: readies low for %0d of 20 fabric cycles, %0d abort beats, %0d dropped words in status, %0d of %0d packets after the enable; queue %0d: %0d beats after the abort",
             $realtime, qid, quiet_cycles, seen_aborts[qid], seen_dropped[qid], watch_headers.size(), expected_headers.size(),
             other, seen_after_abort[other]);
    end_check(quiet_cycles == 20 && seen_aborts[qid] == 1 && seen_abort_boundary[qid] === 1'b1 && model.aborts == aborts_before + 1 &&
              seen_statuses[qid] == 1 && seen_dropped[qid] == dropped_words && seen_after_abort[other] == 2 &&
              seen_commands[other] == 2 && in_order,
              $sformatf("readies low for %0d of 20 fabric cycles, %0d abort beats (boundary %b), %0d status packets with %0d dropped words (%0d sent), %0d of %0d beats of queue %0d after the abort, %0d of %0d packets after the enable in order",
                        quiet_cycles, seen_aborts[qid], seen_abort_boundary[qid], seen_statuses[qid], seen_dropped[qid], dropped_words,
                        seen_after_abort[other], seen_commands[other], other, watch_headers.size(), expected_headers.size()));
    watch_on = 0;
  endtask

  task automatic abort_during_refill(int qid, int delay);
    longint start_words;

    // Fill the port pipeline and the head buffer
    if (port_of(qid) == PORT_GFX)
      set_ready(2, 0);
    else
      set_ready(0, 2);
    for (int p = 0; p < 7; p++)
      send_command(qid, 3, 0);
    ring(qid);
    wait_sent();
    wait_core(30);

    // Leave a partial packet in the ring behind a full head buffer
    start_words = words_accepted;
    push_word(header(qid, TYPE_COMMAND, 3, 0), 0, 1);
    push_word(random_word());
    push_word(random_word());
    push_word(random_word(), 400);
    wait_words(start_words + 3);
    wait_core(20);

    // Reset the fabric side and let the port go after the delay
    start_fabric_reset();
    wait_core(delay);
    set_ready(0, 0);
    send_dispatch(qid, 2);
    send_dispatch(same_port_neighbour(qid), 1);
    finish_fabric_reset(2);
    drain($sformatf("after a release of queue %0d %0d core cycles into the reset", qid, delay));
  endtask

  // Next queue on the same port, wrapping among the compute queues
  function automatic int same_port_neighbour(int qid);
    if (qid < 2)
      return 1 - qid;
    return (qid == NUM_QUEUES - 1) ? 2 : qid + 1;
  endfunction

  // Bits of a queue number below NUM_QUEUES
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);

  // Priority, age and time slice
  task automatic run_priority();
    int switches_before;
    int repeats;
    int previous;
    realtime deadline;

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
    deadline = $realtime + 5000.0;
    while (model.ring[4].items.size() + model.ring[5].items.size() != 0 && repeats < 100 && $realtime < deadline) begin
      @(posedge core_clk);
      if (cmp_valid === 1'b1 && cmp_ready === 1'b1 && cmp_kind == KIND_COMMAND) begin
        if (cmp_queue == previous && model.ring[(cmp_queue == 4) ? 5 : 4].items.size() >= 2)
          repeats++;
        previous = cmp_queue;
      end
    end
    if (model.ring[4].items.size() + model.ring[5].items.size() != 0 && repeats < 100)
      fail($sformatf("queues 4 and 5 still had %0d beats to send after 5000 ns",
                     model.ring[4].items.size() + model.ring[5].items.size()));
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
    // Order every two queues both ways, once by priorities 1 and 0 and once
    // by 3 and 2. Each round splits the queues by one bit of their numbers,
    // so 8 queues take seven rounds and 16 take nine, the last one random.
    for (int round = 0; round < 2 * QUEUE_BITS + 1; round++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int bit_value;
        int upper;
        bit_value = (q >> (round % QUEUE_BITS)) & 1;
        upper = (round >= QUEUE_BITS) ? 1 : 0;
        send_config(q, 1, (round == 2 * QUEUE_BITS) ? pick(0, 3) : 2 * upper + (bit_value ^ upper), 16);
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

    slices_on_every_queue();
  endtask

  // Command beats seen on each port while the bench follows them
  int port_tenures[2];
  int port_repeats[2];
  int port_previous[2];
  int tenure_beats[2];
  int first_tenure[NUM_QUEUES];
  realtime first_beat[NUM_QUEUES];
  realtime last_beat[NUM_QUEUES];

  // Count a tenure at every change of queue, and a repeat where a queue
  // sends again while another queue of the port still has packets waiting
  function automatic void note_beat(int port, int qid);
    if (qid >= NUM_QUEUES)
      return;
    if (first_beat[qid] < 0)
      first_beat[qid] = $realtime;
    last_beat[qid] = $realtime;
    if (qid != port_previous[port]) begin
      end_tenure(port);
      port_tenures[port]++;
    end else
      for (int r = 0; r < NUM_QUEUES; r++)
        if (r != qid && port_of(r) == port && model.ring[r].items.size() >= 2) begin
          port_repeats[port]++;
          break;
        end
    port_previous[port] = qid;
    tenure_beats[port]++;
  endfunction

  function automatic void end_tenure(int port);
    if (port_previous[port] >= 0 && first_tenure[port_previous[port]] < 0)
      first_tenure[port_previous[port]] = tenure_beats[port];
    tenure_beats[port] = 0;
  endfunction

  // Follow the command beats of both ports until every expected beat has left
  task automatic follow_ports(string what, realtime limit = 20000.0);
    realtime deadline;
    port_previous = '{-1, -1};
    port_tenures = '{0, 0};
    port_repeats = '{0, 0};
    tenure_beats = '{0, 0};
    for (int q = 0; q < NUM_QUEUES; q++) begin
      first_tenure[q] = -1;
      first_beat[q] = -1;
      last_beat[q] = -1;
    end
    deadline = $realtime + limit;
    while ((model.pending_beats() != 0 || stim.command_items.size() != 0) && $realtime < deadline) begin
      @(posedge core_clk);
      if (gfx_valid === 1'b1 && gfx_ready === 1'b1 && gfx_kind == KIND_COMMAND)
        note_beat(PORT_GFX, gfx_queue);
      if (cmp_valid === 1'b1 && cmp_ready === 1'b1 && cmp_kind == KIND_COMMAND)
        note_beat(PORT_CMP, cmp_queue);
    end
    end_tenure(PORT_GFX);
    end_tenure(PORT_CMP);
    drain(what);
  endtask

  // Slice cases with every queue as owner
  task automatic slices_on_every_queue();
    int compute_queues;
    int late_wins;
    int wrong_tenures;
    int shortest;
    int longest;
    compute_queues = NUM_QUEUES - 2;

    // Six one-word packets fit the head buffer, so every queue still has an
    // eligible packet at its first boundary and keeps its port to the end
    begin_check("a long slice keeps the port at equal priority, on every queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      send_config(q, 1, 2, 255);
    wait_sent();
    wait_core(80);
    set_ready(2, 2);
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int i = 0; i < 2; i++)
        send_dispatch(q, 3, 1, 0);
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    follow_ports("long slices on every queue");
    $display("qarb_tb: %0t ns: %0d tenures on the graphics port, %0d on the compute port",
             $realtime, port_tenures[PORT_GFX], port_tenures[PORT_CMP]);
    end_check(port_tenures[PORT_GFX] == 2 && port_tenures[PORT_CMP] == compute_queues,
              $sformatf("%0d and %0d tenures, 2 and %0d expected", port_tenures[PORT_GFX], port_tenures[PORT_CMP],
                        compute_queues));

    begin_check("a slice of 0 passes the port on at every one-word dispatch, on every queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      send_config(q, 1, 1, 0);
    wait_sent();
    wait_core(80);
    set_ready(2, 2);
    for (int i = 0; i < 8; i++)
      for (int q = 0; q < NUM_QUEUES; q++)
        send_dispatch(q, 1, 1, 0);
    wait_sent();
    wait_core(60);
    set_ready(0, 0);
    follow_ports("zero slices on every queue");
    end_check(port_repeats[PORT_GFX] == 0 && port_repeats[PORT_CMP] == 0,
              $sformatf("a queue with a slice of 0 kept the port %0d times", port_repeats[PORT_GFX] + port_repeats[PORT_CMP]));

    // Each compute queue owns its port in turn, the graphics queues in the first two rounds
    begin_check("a higher priority arriving during a slice wins at the next boundary, on every queue");
    late_wins = 0;
    for (int round = 0; round < compute_queues; round++) begin
      int owner[2];
      int arriving[2];
      int ports;
      owner[PORT_CMP] = 2 + round;
      owner[PORT_GFX] = round % 2;
      ports = (round < 2) ? 2 : 1;
      for (int p = 2 - ports; p < 2; p++) begin
        arriving[p] = same_port_neighbour(owner[p]);
        send_config(owner[p], 1, 1, 255);
        send_config(arriving[p], 1, 2, 64);
      end
      wait_sent();
      wait_core(80);
      set_ready(ports == 2 ? 2 : 0, 2);
      for (int i = 0; i < 14; i++)
        for (int p = 2 - ports; p < 2; p++)
          send_dispatch(owner[p], 5, 1, 0);
      wait_sent();
      wait_core(40);
      set_ready(0, 0);
      wait_core(20);
      for (int p = 2 - ports; p < 2; p++)
        send_dispatch(arriving[p], 2);
      follow_ports("late higher priority on every queue");
      for (int p = 2 - ports; p < 2; p++)
        if (first_beat[arriving[p]] < 0 || first_beat[arriving[p]] > last_beat[owner[p]]) begin
          late_wins++;
          $display("qarb_tb: %0t ns: queue %0d waited for all of queue %0d", $realtime, arriving[p], owner[p]);
        end
    end
    end_check(late_wins == 0, $sformatf("%0d arriving queues waited for the owner to finish", late_wins));

    // Every queue holds 22 dispatches of five one-word packets behind its
    // doorbell, so each first tenure ends at the boundary after 100 cycles.
    // The bounds allow one dispatch and the 8 cycles that the slice rule allows.
    begin_check("a slice of 100 cycles ends at the next boundary, on every queue");
    for (int q = 0; q < NUM_QUEUES; q++)
      send_config(q, 1, 1, 100);
    wait_sent();
    wait_core(80);
    for (int i = 0; i < 22; i++)
      for (int q = 0; q < NUM_QUEUES; q++)
        send_dispatch(q, 5, 0, 0);
    wait_sent();
    wait_core(40);
    for (int q = 0; q < NUM_QUEUES; q++)
      ring(q);
    follow_ports("slices of 100 cycles on every queue");
    wrong_tenures = 0;
    shortest = first_tenure[0];
    longest = first_tenure[0];
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (first_tenure[q] < 100 - 8 || first_tenure[q] > 100 + 5 + 8)
        wrong_tenures++;
      if (first_tenure[q] < shortest)
        shortest = first_tenure[q];
      if (first_tenure[q] > longest)
        longest = first_tenure[q];
    end
    $display("qarb_tb: %0t ns: first tenures of %0d to %0d beats", $realtime, shortest, longest);
    end_check(wrong_tenures == 0, $sformatf("%0d queues kept the port outside 92 to 113 beats", wrong_tenures));
  endtask

  // Doorbell ahead of a late packet
  // A late packet must leave within 40 core cycles of its last word or its
  // doorbell, whichever is accepted later. That covers the FIFO crossing,
  // decode, the write bus, the grant and the four registers to the port
  // (about 11 cycles), up to four packets ahead of it at one beat a cycle,
  // and refills of up to four words from the bank.
  localparam int LATE_PACKET_CYCLES = 40;
  localparam int LATE_HEADER_GAP = 3;
  localparam int LATE_IDLE_CYCLES = 60;

  int late_cases;
  int late_stranded;
  int late_worst;

  // Note the fabric edges at which the late header, its payload word and the
  // doorbell are taken, polling between edges so that the driver has taken them
  task automatic wait_late_words(realtime limit, output realtime header_time, output realtime last_time,
                                 output realtime doorbell_time);
    realtime deadline;
    deadline = $realtime + limit;
    header_time = -1;
    last_time = -1;
    doorbell_time = -1;
    while ((stim.command_items.size() != 0 || stim.doorbell_items.size() != 0) && $realtime < deadline) begin
      @(negedge fabric_clk);
      if (stim.command_items.size() <= 1 && header_time < 0)
        header_time = fabric_edge_time;
      if (stim.command_items.size() == 0 && last_time < 0)
        last_time = fabric_edge_time;
      if (stim.doorbell_items.size() == 0 && doorbell_time < 0)
        doorbell_time = fabric_edge_time;
    end
    if (stim.command_items.size() != 0 || stim.doorbell_items.size() != 0)
      fail($sformatf("%0d command words and %0d doorbells not accepted in %0.1f ns",
                     stim.command_items.size(), stim.doorbell_items.size(), limit));
  endtask

  // One case: words waiting without a doorbell, then a doorbell that covers
  // them and a late two-word packet, offset by whole fabric edges
  task automatic late_packet_case(int qid, int offset, int spacing, int waiting, bit owned);
    realtime header_time;
    realtime doorbell_time;
    realtime last_time;
    realtime start;
    realtime deadline;
    logic [63:0] word;
    int packets;
    int cycles;
    string what;
    what = $sformatf("queue %0d, %0d words waiting%s, doorbell %0d fabric edges from the header, words %0d edges apart",
                     qid, waiting, owned ? {" in an open ", draw_name(qid)} : "", offset, spacing);
    late_cases++;

    // Take the port with an open draw or dispatch
    if (owned) begin
      send_command(qid, 0, 0);
      ring(qid);
      wait_sent();
      wait_queue_out(qid, 2000.0);
    end

    // Leave whole packets waiting without a doorbell
    send_command(qid, 3, 0);
    send_command(qid, 3, waiting == 8);
    packets = 2;
    if (waiting > 8) begin
      send_command(qid, waiting - 9, 1);
      packets++;
    end
    wait_sent();
    wait_core(LATE_IDLE_CYCLES);
    if (model.ring[qid].items.size() != packets)
      fail($sformatf("%s: %0d of %0d uncovered packets waiting", what, model.ring[qid].items.size(), packets));

    // Send the header, its payload word and the doorbell past both
    @(negedge fabric_clk);
    word = header(qid, TYPE_COMMAND, 1, 1);
    word[63:24] = random_word();
    push_word(word, LATE_HEADER_GAP, 1);
    push_word(random_word(), spacing - 1);
    stim.planned[qid] += 2;
    ring(qid, LATE_HEADER_GAP + offset);
    wait_late_words(200.0, header_time, last_time, doorbell_time);
    if (header_time < 0 || last_time < 0 || doorbell_time < 0)
      fail($sformatf("%s: stimulus not accepted", what));
    else if (int'((doorbell_time - header_time) / fabric_period) != offset ||
             int'((last_time - header_time) / fabric_period) != spacing)
      fail($sformatf("%s: doorbell taken %0.3f ns and payload %0.3f ns after the header, off plan",
                     what, doorbell_time - header_time, last_time - header_time));

    // Require every packet to leave within the bound
    start = (doorbell_time > last_time) ? doorbell_time : last_time;
    deadline = start + LATE_PACKET_CYCLES * core_period;
    while (model.ring[qid].items.size() != 0 && $realtime < deadline)
      @(negedge core_clk);
    if (model.ring[qid].items.size() != 0) begin
      late_stranded++;
      fail($sformatf("%s: %0d packets still waiting %0d core cycles after the last word and the doorbell",
                     what, model.ring[qid].items.size(), LATE_PACKET_CYCLES));

      // Release it with a second doorbell at the same position
      ring(qid);
      wait_sent();
      wait_queue_out(qid, 2000.0);
    end else begin
      cycles = int'($ceil((((port_of(qid) == PORT_GFX) ? gfx_check.last_left[qid] : cmp_check.last_left[qid]) - start) / core_period));
      if (cycles > late_worst)
        late_worst = cycles;
      if (trace)
        $display("qarb_tb: %0t ns: %s: last packet left %0d core cycles after its last word", $realtime, what, cycles);
    end
    drain(what);
  endtask

  task automatic late_packet_sweep(int qid, bit full);
    int index;
    index = 0;
    for (int owned = 0; owned < 2; owned++)
      for (int spacing = 2; spacing <= 3; spacing++)
        for (int offset = -3; offset <= 2; offset++)
          if (full)
            for (int waiting = 8; waiting <= 12; waiting++)
              late_packet_case(qid, offset, spacing, waiting, owned);
          else begin
            late_packet_case(qid, offset, spacing, 8 + (index + qid) % 5, owned);
            index++;
          end
    $display("qarb_tb: %0t ns: queue %0d done, %0d of %0d cases stranded so far", $realtime, qid, late_stranded, late_cases);
  endtask

  task automatic run_doorbell_ahead();
    late_cases = 0;
    late_stranded = 0;
    late_worst = 0;

    begin_check("a doorbell taken with a late packet's header on an empty ring sends the packet once its last word is written");
    late_packet_case(3, 0, 3, 8, 0);
    if (late_stranded == 0)
      $display("qarb_tb: %0t ns: late packet left within %0d core cycles", $realtime, late_worst);
    end_check();

    begin_check("doorbell -3 to +2 fabric edges from a late header, words 2 or 3 edges apart, 8 to 12 words waiting, port owned or free, on queue 3");
    late_packet_sweep(3, 1);
    $display("qarb_tb: %0t ns: %0d cases, %0d stranded, slowest late packet %0d core cycles",
             $realtime, late_cases, late_stranded, late_worst);
    end_check();

    begin_check("late packets behind an early doorbell on every other queue, 24 cases each");
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q != 3)
        late_packet_sweep(q, 0);
    $display("qarb_tb: %0t ns: %0d cases, %0d stranded, slowest late packet %0d core cycles",
             $realtime, late_cases, late_stranded, late_worst);
    end_check(late_worst <= LATE_PACKET_CYCLES, "late packet slower than the bound");
  endtask

  // Resets that meet
  localparam real FIRST_PULSE_NS = 3.25;
  localparam real SECOND_PULSE_NS = 2.9;
  localparam int QUEUE_AFTER_RESET = 3;

  bit watch_readies = 0;
  int ready_violations;
  realtime first_violation;
  realtime latest_core_fall;

  // Drive core_rst_n low and follow the reset as start_core_reset does
  function automatic void core_pin_fall();
    core_rst_n = 0;
    latest_core_fall = $realtime;
    core_reset_time = $realtime;
    core_reset_edges = 0;
    core_reset_phase = 1;
    model.core_reset_begin();
    token_pool.delete();
    token_extra.delete();
    pause_request = 0;
    pause_until = 0;
    stim.restart_positions();
  endfunction

  // Count fabric edges with a ready high from four core and three fabric
  // cycles after the latest fall of core_rst_n until the core is back
  always @(posedge fabric_clk)
    if (watch_readies && (core_reset_phase == 1 || core_reset_phase == 2) &&
        $realtime > latest_core_fall + 4 * core_period + 3 * fabric_period &&
        (cmd_ready !== 1'b0 || doorbell_ready !== 1'b0)) begin
      if (ready_violations == 0)
        first_violation = $realtime;
      ready_violations++;
    end

  // Time after which both clocks repeat their phases
  function automatic realtime joint_period();
    longint core_ps;
    longint fabric_ps;
    longint a;
    longint b;
    longint r;
    core_ps = longint'(core_high * 1000.0) + longint'((core_period - core_high) * 1000.0);
    fabric_ps = longint'(fabric_high * 1000.0) + longint'((fabric_period - fabric_high) * 1000.0);
    a = core_ps;
    b = fabric_ps;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return (core_ps / a * fabric_ps) / 1000.0;
  endfunction

  // Wait for a time to drive core_rst_n, moved off a core edge by 5 ps where
  // it meets one, because the simulator would then decide the sampled value
  task automatic wait_pin_time(realtime t);
    real cycles;
    cycles = (t - core_edge_time) / core_period;
    if ((cycles - $floor(cycles + 0.5)) * core_period < 0.002 && (cycles - $floor(cycles + 0.5)) * core_period > -0.002)
      t += 0.005;
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // First core edge with retire_ready high after the latest fall, or -1
  task automatic wait_core_back(realtime limit, output realtime back);
    realtime deadline;
    deadline = $realtime + limit;
    while (core_reset_phase != 0 && core_reset_phase != 3 && $realtime < deadline)
      @(negedge core_clk);
    back = (core_reset_phase == 0 || core_reset_phase == 3) ? core_edge_time : -1;
    if (back < 0)
      fail($sformatf("core not back %0.1f ns after core_rst_n fell", limit));
  endtask

  // Two core resets, the second falling second_fall after the first, with a
  // packet and a doorbell offered once the readies must be low for it
  task automatic double_core_reset(realtime reference, realtime period, realtime second_fall, output bit lost);
    longint words_before;
    int beats_before;
    int violations;
    realtime offer;
    realtime anchor;
    string what;
    what = $sformatf("second fall of core_rst_n %0.3f ns after the first", second_fall);

    // Offer the new stream once the readies must be low for the second
    // pulse, with half a cycle of each clock for sampling
    offer = 4.5 * core_period + 3.5 * fabric_period;

    // Start at the clock phase of the reference pulse
    clean_slate();
    anchor = reference + $ceil(($realtime + 1.0 - reference) / period) * period;
    #(anchor - $realtime);
    ready_violations = 0;
    watch_readies = 1;
    words_before = words_accepted;
    beats_before = cmp_check.beats_seen;

    // Drive both pulses and the new stream
    core_pin_fall();
    wait_pin_time(anchor + FIRST_PULSE_NS);
    core_rst_n = 1;
    wait_pin_time(anchor + second_fall);
    core_pin_fall();
    fork
      begin
        wait_pin_time(latest_core_fall + SECOND_PULSE_NS);
        core_rst_n = 1;
      end
      begin
        #(offer);
        send_command(QUEUE_AFTER_RESET, 0, 1);
        ring(QUEUE_AFTER_RESET);
      end
    join
    finish_core_reset();
    watch_readies = 0;
    violations = ready_violations;
    wait_sent(2000.0);
    drain(what, 2000.0);

    // Judge the readies and the packet
    lost = model.written[QUEUE_AFTER_RESET] != 1 || cmp_check.beats_seen != beats_before + 1;
    if (violations != 0)
      fail($sformatf("%s: cmd_ready or doorbell_ready high at %0d fabric edges from %0.3f ns after the second fall, before the core was back",
                     what, violations, first_violation - latest_core_fall));
    if (words_accepted != words_before + 1)
      fail($sformatf("%s: %0d command words accepted, 1 sent", what, words_accepted - words_before));
    else if (model.written[QUEUE_AFTER_RESET] != 1)
      fail($sformatf("%s: the packet for queue %0d was taken while the core was in reset", what, QUEUE_AFTER_RESET));
    else if (cmp_check.beats_seen != beats_before + 1)
      fail($sformatf("%s: %0d beats on the compute port, 1 expected", what, cmp_check.beats_seen - beats_before));
  endtask

  // Sweep the second fall in fifths of a core cycle around the core's
  // return, at the clock phase given by a shift of the first fall. Each case
  // starts a whole number of joint clock periods after the reference pulse,
  // so every case sees the same return.
  task automatic second_reset_sweep(int shift);
    realtime period;
    realtime anchor;
    realtime back;
    int lost_count;
    bit lost;
    begin_check($sformatf("a second core reset at -35 to +10 fifths of a core cycle from the core's return keeps the readies low and loses no packet, first pulse %0d core cycles later in the joint clock period",
                          shift));
    period = joint_period();
    clean_slate();
    wait_core(10);
    @(negedge core_clk);
    wait_core(shift);
    @(negedge core_clk);
    anchor = $realtime;
    ready_violations = 0;
    core_pin_fall();
    wait_pin_time(anchor + FIRST_PULSE_NS);
    core_rst_n = 1;
    wait_core_back(2000.0, back);
    back -= anchor;
    finish_core_reset();
    $display("qarb_tb: %0t ns: core back %0.3f ns after a single pulse, cases every %0.3f ns", $realtime, back, period);

    lost_count = 0;
    for (int k = -35; k <= 10; k++) begin
      double_core_reset(anchor, period, back + (2 * k - 1) * core_period / 10.0, lost);
      if (lost || trace)
        $display("qarb_tb: %0t ns: second fall at %0d fifths of a core cycle from the return: packet %s",
                 $realtime, k, lost ? "lost" : "sent");
      lost_count += lost;
    end
    $display("qarb_tb: %0t ns: %0d of 46 offsets lost the packet", $realtime, lost_count);
    end_check();
  endtask

  // Generation read from a status packet, judged here and not by the model
  task automatic read_generation(int qid, output int generation);
    realtime deadline;
    bit [2:0] index;
    beat_t beat;
    bit found;
    index = model.list(port_of(qid), SOURCE_STREAM);
    generation = -1;
    send_status(qid);
    deadline = $realtime + 2000.0;
    while (stim.command_items.size() != 0 && $realtime < deadline)
      @(negedge fabric_clk);

    // Unmask the model's generation before the beat can leave
    found = 0;
    foreach (model.oob[index].items[i])
      if (model.oob[index].items[i].beat.kind == KIND_STATUS && model.oob[index].items[i].beat.qid == qid) begin
        model.oob[index].items[i].mask[198 +: 3] = '0;
        found = 1;
      end
    if (!found) begin
      fail($sformatf("status request for queue %0d not taken", qid));
      return;
    end
    while (generation < 0 && $realtime < deadline) begin
      @(posedge core_clk);
      if (port_transfer(port_of(qid), beat) && beat.kind == KIND_STATUS && beat.qid == qid)
        generation = beat.data[198 +: 3];
    end
    if (generation < 0)
      fail($sformatf("no status beat for queue %0d within 2000 ns", qid));
    else
      model.generation = generation;
    drain("status read");
  endtask

  // A token of the old generation and one of the new for an idle slot
  task automatic tokens_after_generation(int qid, int old_generation);
    logic [15:0] token;
    token = '0;
    token[12:8] = qid[4:0];
    token[7:5] = old_generation[2:0];
    token_extra.push_back(token);
    token[7:5] = model.generation[2:0];
    token_extra.push_back(token);
    settle_tokens(2000.0);
    drain("tokens after the reset");
  endtask

  // Core reset that meets the end of a fabric reset
  // The fabric reset is 16 fabric cycles (20 ns), and core_rst_n falls at
  // offset ns from the rise of fabric_rst_n, low for 3.7 ns. A shift in core
  // cycles before the fabric reset moves the core clock against its edges.
  localparam int OVERLAP_FABRIC_CYCLES = 16;
  localparam real OVERLAP_PULSE_NS = 3.7;

  // Fabric edge after which cmd_ready is high, or -1
  task automatic wait_ready_rise(realtime limit, output realtime rise);
    realtime deadline;
    deadline = $realtime + limit;
    rise = -1;
    while ((core_reset_phase != 0 || fabric_reset_phase != 0) && $realtime < deadline) begin
      @(negedge fabric_clk);
      if (rise < 0 && cmd_ready === 1'b1)
        rise = fabric_edge_time;
    end
    if (core_reset_phase != 0 || fabric_reset_phase != 0)
      fail($sformatf("block not back from reset in %0.1f ns", limit));
  endtask

  // Drop fabric_rst_n at the next fabric edge and return its rise time
  task automatic fabric_pulse_start(output realtime rise);
    @(negedge fabric_clk);
    fabric_reset_request = 1;
    @(posedge fabric_clk);
    rise = $realtime + OVERLAP_FABRIC_CYCLES * fabric_period;
  endtask

  task automatic fabric_pulse_end();
    repeat (OVERLAP_FABRIC_CYCLES) @(posedge fabric_clk);
    fabric_rst_n <= 1;
    fabric_reset_phase = 2;
  endtask

  task automatic core_reset_at_fabric_release(int resets, realtime offset, int shift, bit tokens,
                                              output int old_generation, output int new_generation);
    realtime rise;
    realtime ready_rise;
    int qid;
    qid = 2 + (resets + shift + int'(offset * 10.0) + 100) % (NUM_QUEUES - 2);
    clean_slate();
    for (int i = 0; i < resets; i++) begin
      start_core_reset(4);
      finish_core_reset();
    end
    read_generation(qid, old_generation);
    if (old_generation != resets)
      fail($sformatf("generation %0d after %0d core resets alone", old_generation, resets));

    // Fabric reset, and the core pulse against its release
    wait_core(shift);
    fabric_pulse_start(rise);
    fork
      fabric_pulse_end();
      begin
        wait_pin_time(rise + offset);
        core_pin_fall();
        wait_pin_time(latest_core_fall + OVERLAP_PULSE_NS);
        core_rst_n = 1;
      end
    join
    wait_ready_rise(5000.0, ready_rise);
    read_generation(qid, new_generation);
    if (tokens)
      tokens_after_generation(qid, old_generation);
    if (trace)
      $display("qarb_tb: %0t ns: core_rst_n fell %0.3f ns from the rise of fabric_rst_n, cmd_ready first high %0.3f ns after it: generation %0d, then %0d",
               $realtime, latest_core_fall - rise, ready_rise - rise, old_generation, new_generation);
  endtask

  task automatic run_reset_overlap();
    int old_generation;
    int new_generation;
    int wrong;
    realtime rise;
    realtime ready_rise;
    realtime release_delay;
    realtime latest_zero;
    realtime earliest_next;

    second_reset_sweep(0);
    second_reset_sweep(2);

    // Time the readies after a fabric reset alone
    clean_slate();
    fabric_pulse_start(rise);
    fabric_pulse_end();
    wait_ready_rise(5000.0, ready_rise);
    release_delay = ready_rise - rise;
    $display("qarb_tb: %0t ns: cmd_ready rises %0.3f ns after fabric_rst_n in a 20 ns fabric reset alone", $realtime, release_delay);

    // Stated case from generations 2 and 1, at five clock phases
    for (int resets = 2; resets >= 1; resets--) begin
      begin_check($sformatf("a core reset falling 1 ns before the rise of a 20 ns fabric reset clears generation %0d to 0 at five clock phases, and old tokens are stale",
                            resets));
      wrong = 0;
      for (int shift = 0; shift < 5; shift++) begin
        core_reset_at_fabric_release(resets, -1.0, shift, 1, old_generation, new_generation);
        $display("qarb_tb: %0t ns: generation %0d, then %0d", $realtime, old_generation, new_generation);
        if (new_generation != 0) begin
          wrong++;
          fail($sformatf("generation %0d after the reset, 0 expected", new_generation));
        end
      end
      end_check(wrong == 0, $sformatf("%0d of 5 cases did not clear the generation", wrong));
    end

    // Sweep the fall across the release, twice at different clock phases
    begin_check("a core reset falling 6 ns before to 8 ns after the rise of fabric_rst_n leaves the generation at 0 or one more");
    wrong = 0;
    latest_zero = -100;
    earliest_next = 100;
    for (int pass = 0; pass < 2; pass++)
      for (int step = -60; step <= 80; step++) begin
        realtime offset;
        offset = step / 10.0 + pass * 0.05;
        core_reset_at_fabric_release(2, offset, pass, 0, old_generation, new_generation);
        if (new_generation == 0) begin
          if (offset > latest_zero)
            latest_zero = offset;
        end else if (new_generation == (old_generation + 1) % 8) begin
          if (offset < earliest_next)
            earliest_next = offset;
        end else begin
          wrong++;
          fail($sformatf("core_rst_n fell %0.2f ns from the rise of fabric_rst_n: generation %0d, then %0d",
                         offset, old_generation, new_generation));
        end
        if (step % 20 == 0)
          $display("qarb_tb: %0t ns: pass %0d at %0.2f ns, %0d wrong so far", $realtime, pass, offset, wrong);
      end
    $display("qarb_tb: %0t ns: one more from a fall at %0.2f ns on and 0 up to a fall at %0.2f ns, from the rise of fabric_rst_n",
             $realtime, earliest_next, latest_zero);
    $display("qarb_tb: %0t ns: one more from a fall at %0.2f ns on and 0 up to a fall at %0.2f ns, from the rise of cmd_ready after a fabric reset alone",
             $realtime, earliest_next - release_delay, latest_zero - release_delay);
    end_check(wrong == 0, $sformatf("%0d falls gave a generation other than 0 or one more", wrong));
  endtask
