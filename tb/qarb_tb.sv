// Command arbiter testbench

`timescale 1ns/1ps

module qarb_tb;

  import qarb_model_pkg::*;
  import qarb_check_pkg::*;
  import qarb_stimulus_pkg::*;

  // Clocks and resets
  real core_period;
  real fabric_period;
  real core_high;
  real fabric_high;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // Ports
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic doorbell_valid;
  logic doorbell_ready;
  logic [31:0] doorbell_data;
  logic retire_valid;
  logic retire_ready;
  logic [15:0] retire_token;
  logic gfx_valid;
  logic gfx_ready;
  logic [255:0] gfx_data;
  logic [4:0] gfx_queue;
  logic [1:0] gfx_kind;
  logic gfx_boundary;
  logic gfx_last;
  logic [15:0] gfx_token;
  logic cmp_valid;
  logic cmp_ready;
  logic [255:0] cmp_data;
  logic [4:0] cmp_queue;
  logic [1:0] cmp_kind;
  logic cmp_boundary;
  logic cmp_last;
  logic [15:0] cmp_token;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qarb dut (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .doorbell_valid (doorbell_valid),
    .doorbell_ready (doorbell_ready),
    .doorbell_data  (doorbell_data),
    .retire_valid   (retire_valid),
    .retire_ready   (retire_ready),
    .retire_token   (retire_token),
    .gfx_valid      (gfx_valid),
    .gfx_ready      (gfx_ready),
    .gfx_data       (gfx_data),
    .gfx_queue      (gfx_queue),
    .gfx_kind       (gfx_kind),
    .gfx_boundary   (gfx_boundary),
    .gfx_last       (gfx_last),
    .gfx_token      (gfx_token),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .cmp_queue      (cmp_queue),
    .cmp_kind       (cmp_kind),
    .cmp_boundary   (cmp_boundary),
    .cmp_last       (cmp_last),
    .cmp_token      (cmp_token),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run selection
  string test_name;
  int seed;

  // Model and checkers
  qarb_model model;
  port_checker gfx_check;
  port_checker cmp_check;

  // Stimulus and tokens
  qarb_stimulus stim;

  typedef struct {
    logic [15:0] token;
    int due;
  } token_item_t;

  token_item_t token_pool[$];
  logic [15:0] token_extra[$];
  logic [15:0] token_history[$];

  // Driver and agent state
  int core_cycle;
  int fabric_cycle;
  realtime core_edge_time;
  realtime fabric_edge_time;
  bit command_presented;
  bit doorbell_presented;
  bit token_presented;
  bit pause_request;
  realtime pause_until;
  bit token_quiet;
  bit retire_auto;
  int token_delay_min;
  int token_delay_max;
  int ready_mode[2];
  int ready_percent[2];
  int ready_burst[2];
  longint words_accepted;
  int first_accept_cycle;
  int last_accept_cycle;
  realtime last_accept_time;
  bit measure_accepts;
  int command_stall_run;
  int longest_command_stall;

  // Reset state seen by the checks
  bit checks_on;
  bit ready_checks_on;
  int core_reset_phase;
  int core_reset_edges;
  realtime core_reset_time;
  int fabric_reset_phase;
  int fabric_reset_edges;
  int fabric_reset_cycle;
  int release_edges;
  bit fabric_reset_request;
  bit first_cycle_command_ok;
  bit first_cycle_doorbell_ok;
  bit first_cycle_token_ok;
  bit expect_first_command;
  bit expect_first_doorbell;
  bit expect_first_token;

  function automatic int pick(int low, int high);
    return stim.pick(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  function automatic logic [63:0] random_word();
    return stim.random_word();
  endfunction

  // Clocks
  initial begin
    core_clk = 0;
    fabric_clk = 0;
    core_period = 0.909;
    fabric_period = 1.25;
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    core_high = $floor(core_period * 500.0) / 1000.0;
    fabric_high = fabric_period / 2.0;
    #0.3;
    fork
      forever begin
        #(core_high) core_clk = 1;
        #(core_period - core_high) core_clk = 0;
      end
      forever begin
        #(fabric_high) fabric_clk = 1;
        #(fabric_period - fabric_high) fabric_clk = 0;
      end
    join
  end

  // Fabric side
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    fabric_edge_time = $realtime;

    // Leave the reset phases before taking words of this edge
    if (core_reset_phase == 3) begin
      if (cmd_ready === 1'b1 && model.discard_new) begin
        model.command_resume();
        if (expect_first_command)
          first_cycle_command_ok = (cmd_valid === 1'b1);
        expect_first_command = 0;
      end
      if (doorbell_ready === 1'b1 && model.ignore_doorbells) begin
        model.doorbell_resume();
        if (expect_first_doorbell)
          first_cycle_doorbell_ok = (doorbell_valid === 1'b1);
        expect_first_doorbell = 0;
      end
      if (!model.discard_new && !model.ignore_doorbells)
        core_reset_phase = 0;
    end
    if (fabric_reset_phase == 2 && fabric_rst_n === 1'b1)
      release_edges++;
    if (fabric_reset_phase == 2 && cmd_ready === 1'b1 && fabric_reset_edges >= 4) begin
      if (expect_first_command)
        first_cycle_command_ok = (cmd_valid === 1'b1);
      expect_first_command = 0;
      fabric_reset_phase = 0;
    end

    // Take accepted words
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      model.command_word(cmd_data, $realtime);
      words_accepted++;
      if (measure_accepts) begin
        if (first_accept_cycle < 0)
          first_accept_cycle = fabric_cycle;
        last_accept_cycle = fabric_cycle;
        last_accept_time = $realtime;
      end
      if (stim.command_items.size() != 0) begin
        if (stim.command_items[0].write_last)
          pause_until = $realtime + 64 * core_period;
        void'(stim.command_items.pop_front());
      end
      command_presented = 0;
    end
    if (doorbell_valid === 1'b1 && doorbell_ready === 1'b1) begin
      model.doorbell_word(doorbell_data, $realtime);
      if (stim.doorbell_items.size() != 0)
        void'(stim.doorbell_items.pop_front());
      doorbell_presented = 0;
    end

    // Watch the stream hold
    if (cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
      command_stall_run++;
      if (command_stall_run > longest_command_stall)
        longest_command_stall = command_stall_run;
    end else
      command_stall_run = 0;

    // Check readies outside resets
    if (ready_checks_on && checks_on && core_reset_phase == 0 && fabric_reset_phase == 0) begin
      if (doorbell_ready !== 1'b1)
        fail("doorbell_ready low outside a reset");
      if (cmd_ready !== 1'b1 && model.max_pending_words() <= 96)
        fail($sformatf("cmd_ready low with no ring near full (most words waiting %0d)", model.max_pending_words()));
    end

    // Check the fabric side during a core reset
    if ((core_reset_phase == 1 || core_reset_phase == 2) &&
        $realtime > core_reset_time + 4 * core_period + 4 * fabric_period &&
        (cmd_ready !== 1'b0 || doorbell_ready !== 1'b0))
      fail("cmd_ready or doorbell_ready still high during a core reset");

    // Check the readies during a fabric reset
    if (fabric_reset_phase != 0) begin
      fabric_reset_edges++;
      if ((fabric_reset_edges == 4 || (fabric_reset_edges > 4 && fabric_reset_phase == 1)) &&
          (cmd_ready !== 1'b0 || doorbell_ready !== 1'b0))
        fail("cmd_ready or doorbell_ready high three fabric cycles into a fabric reset");
    end

    // Start a fabric reset
    if (fabric_reset_request) begin
      fabric_reset_request = 0;
      fabric_rst_n <= 0;
      fabric_reset_phase = 1;
      fabric_reset_edges = 0;
      fabric_reset_cycle = fabric_cycle;
      release_edges = 0;
      stim.command_items.delete();
      stim.doorbell_items.delete();
      command_presented = 0;
      doorbell_presented = 0;
      pause_request = 0;
      pause_until = $realtime + 64 * core_period;
      model.fabric_reset($realtime, $realtime + 200.0);
      stim.restart_positions();
    end

    // Present the next command word. A context write header waits until the
    // retire agent has stopped, and tokens stay back until the write has
    // ended, because a token that frees a slot must not race the allocation.
    // Command fetch is reset with the fabric domain, so nothing is offered
    // while fabric_rst_n is low, even in the cycles before the readies fall.
    if (!command_presented && stim.command_items.size() != 0 && fabric_reset_phase != 1) begin
      if (stim.command_items[0].gap > 0)
        stim.command_items[0].gap--;
      else if (stim.command_items[0].write_header && !token_quiet)
        pause_request = 1;
      else begin
        if (stim.command_items[0].write_header)
          pause_request = 0;
        command_presented = 1;
      end
    end
    if (command_presented && stim.command_items[0].write_header)
      pause_until = $realtime + 100000.0;
    cmd_valid <= command_presented;
    cmd_data <= command_presented ? stim.command_items[0].word : 64'h0;

    // Present the next doorbell
    if (!doorbell_presented && stim.doorbell_items.size() != 0 && fabric_reset_phase != 1) begin
      if (stim.doorbell_items[0].gap > 0)
        stim.doorbell_items[0].gap--;
      else
        doorbell_presented = 1;
    end
    doorbell_valid <= doorbell_presented;
    doorbell_data <= doorbell_presented ? stim.doorbell_items[0].word : 32'h0;
  end

  function automatic beat_t gfx_beat();
    beat_t beat;
    beat.data = gfx_data;
    beat.qid = gfx_queue;
    beat.kind = gfx_kind;
    beat.boundary = gfx_boundary;
    beat.last = gfx_last;
    beat.token = gfx_token;
    return beat;
  endfunction

  function automatic beat_t cmp_beat();
    beat_t beat;
    beat.data = cmp_data;
    beat.qid = cmp_queue;
    beat.kind = cmp_kind;
    beat.boundary = cmp_boundary;
    beat.last = cmp_last;
    beat.token = cmp_token;
    return beat;
  endfunction

  function automatic logic next_ready(int port);
    case (ready_mode[port])
      0: return 1'b1;
      1: return chance(ready_percent[port]);
      2: return 1'b0;
      default: begin
        // Bursts of ready and stall
        if (ready_burst[port] <= 0)
          ready_burst[port] = chance(50) ? pick(1, 40) : -pick(1, 30);
        if (ready_burst[port] > 0) begin
          ready_burst[port]--;
          return 1'b1;
        end
        ready_burst[port]++;
        return 1'b0;
      end
    endcase
  endfunction

  // Core side
  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;

    // Note both domains in reset
    if ((core_reset_phase == 1 || core_reset_phase == 2) && fabric_reset_phase == 1)
      model.both_in_reset();

    // Core reset in progress
    if (core_reset_phase == 1) begin
      core_reset_edges++;

      // A beat not taken before the reset may be lost
      gfx_check.held_valid = 0;
      cmp_check.held_valid = 0;
      if (core_reset_edges == 5) begin
        if (retire_ready !== 1'b0 || gfx_valid !== 1'b0 || cmp_valid !== 1'b0)
          fail("retire_ready, gfx_valid or cmp_valid still high four core cycles into a core reset");
        model.core_reset_flush();
        gfx_check.reset_state();
        cmp_check.reset_state();
        gfx_check.enabled = 0;
        cmp_check.enabled = 0;
        core_reset_phase = 2;
      end
    end else if (core_reset_phase == 2) begin
      if (gfx_valid === 1'b1 || cmp_valid === 1'b1)
        fail("beat offered while the core is in reset");
      if (retire_ready === 1'b1) begin
        if (core_rst_n !== 1'b1)
          fail("retire_ready rose while core_rst_n was low");
        model.core_reset_end();
        gfx_check.enabled = 1;
        cmp_check.enabled = 1;
        core_reset_phase = 3;
        if (expect_first_token)
          first_cycle_token_ok = (retire_valid === 1'b1);
        expect_first_token = 0;
      end
    end

    // Check the output ports
    gfx_check.sample(gfx_valid, gfx_ready, gfx_beat(), $realtime);
    cmp_check.sample(cmp_valid, cmp_ready, cmp_beat(), $realtime);
    while (gfx_check.tokens_out.size() != 0)
      token_pool.push_back('{gfx_check.tokens_out.pop_front(), core_cycle + pick(token_delay_min, token_delay_max)});
    while (cmp_check.tokens_out.size() != 0)
      token_pool.push_back('{cmp_check.tokens_out.pop_front(), core_cycle + pick(token_delay_min, token_delay_max)});

    // Take an accepted token
    if (retire_valid === 1'b1 && retire_ready === 1'b1) begin
      if (core_reset_phase == 2 || (core_reset_phase == 1 && core_reset_edges >= 5))
        fail("token accepted while the core is in reset");
      model.token_word(retire_token, $realtime);
      token_history.push_back(retire_token);
      token_presented = 0;
    end

    // Check retire_ready outside a core reset
    if (checks_on && core_reset_phase == 0 && retire_ready !== 1'b1)
      fail("retire_ready low outside a core reset");

    // Drive the consumers
    gfx_ready <= next_ready(PORT_GFX);
    cmp_ready <= next_ready(PORT_CMP);

    // Retire agent
    token_quiet = pause_request && !token_presented;
    if (!token_presented && !pause_request && $realtime >= pause_until) begin
      if (token_extra.size() != 0) begin
        retire_token <= token_extra.pop_front();
        token_presented = 1;
      end else if (retire_auto && token_pool.size() != 0) begin
        int choice;
        choice = pick(0, token_pool.size() - 1);
        if (token_pool[choice].due <= core_cycle) begin
          retire_token <= token_pool[choice].token;
          token_pool.delete(choice);
          token_presented = 1;
        end
      end
    end
    retire_valid <= token_presented;
  end

  // Stimulus helpers
  function automatic logic [63:0] header(int qid, int kind, int length = 0, bit boundary = 0,
                                         int context_id = 0, bit flag = 0, int prio = 0, int slice = 0);
    return stim.header(qid, kind, length, boundary, context_id, flag, prio, slice);
  endfunction

  function automatic void push_word(logic [63:0] word, int gap = 0, bit first = 0, bit write_header = 0, bit write_last = 0);
    stim.push_word(word, gap, first, write_header, write_last);
  endfunction

  function automatic void send_command(int qid, int length, bit boundary, int gap = 0);
    stim.send_command(qid, length, boundary, gap);
  endfunction

  function automatic void send_load(int qid, int context_id, bit boundary, bit last_use = 0);
    stim.send_load(qid, context_id, boundary, last_use);
  endfunction

  function automatic void send_write(int qid, int context_id, logic [63:0] pattern = '0);
    stim.send_write(qid, context_id, pattern);
  endfunction

  function automatic void send_config(int qid, bit enable, int prio, int slice);
    stim.send_config(qid, enable, prio, slice);
  endfunction

  function automatic void send_status(int qid);
    stim.send_status(qid);
  endfunction

  function automatic void ring_at(int qid, longint position, int gap = 0, int row = -1);
    stim.ring_at(qid, position, gap, row);
  endfunction

  function automatic void ring(int qid, int gap = 0);
    stim.ring(qid, gap);
  endfunction

  function automatic void send_dispatch(int qid, int packets, bit with_doorbell = 1, int longest = 3);
    stim.send_dispatch(qid, packets, with_doorbell, longest);
  endfunction

  // Wait helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Run long waits in one service process. Each call then stays small,
  // because the simulator inlines every task call.
  localparam int SERVICE_SENT = 1;
  localparam int SERVICE_DRAIN = 2;
  localparam int SERVICE_TOKENS = 3;
  localparam int SERVICE_STATUS = 4;
  int service_request = 0;
  string service_text;
  int service_queue;
  realtime service_limit;

  task automatic call_service(int request, string text, int qid, realtime limit);
    service_text = text;
    service_queue = qid;
    service_limit = limit;
    service_request = request;
    wait (service_request == 0);
  endtask

  task automatic wait_sent(realtime limit = 20000.0);
    call_service(SERVICE_SENT, "", 0, limit);
  endtask

  task automatic drain(string what, realtime limit = 20000.0);
    call_service(SERVICE_DRAIN, what, 0, limit);
  endtask

  task automatic settle_tokens(realtime limit = 20000.0);
    call_service(SERVICE_TOKENS, "", 0, limit);
  endtask

  task automatic quiet_status(int qid);
    call_service(SERVICE_STATUS, "", qid, 20000.0);
  endtask

  task automatic serve_sent(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (stim.command_items.size() != 0 || stim.doorbell_items.size() != 0) begin
      @(posedge fabric_clk);
      if ($realtime > deadline) begin
        fail($sformatf("stimulus not accepted in time (%0d command words, %0d doorbells left)",
                       stim.command_items.size(), stim.doorbell_items.size()));
        return;
      end
    end
    wait_fabric(2);
  endtask

  // Wait until every expected beat has left
  task automatic serve_drain(string what, realtime limit);
    realtime deadline;
    serve_sent(limit);
    deadline = $realtime + limit;
    while (model.pending_beats() != 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d beats never left", what, model.pending_beats()));
        model.show_pending();
        model.drop_pending();
        break;
      end
    end
    wait_core(24);
    model.drop_optional();
  endtask

  // Wait until every token has gone back
  task automatic serve_tokens(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (token_pool.size() != 0 || token_extra.size() != 0 || token_presented || $realtime < pause_until) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail("tokens not returned in time");
        return;
      end
    end
    wait_core(8);
  endtask

  initial begin
    forever begin
      wait (service_request != 0);
      case (service_request)
        SERVICE_SENT: serve_sent(service_limit);
        SERVICE_DRAIN: serve_drain(service_text, service_limit);
        SERVICE_TOKENS: serve_tokens(service_limit);
        default: begin
          serve_drain("before a status request", service_limit);
          serve_tokens(service_limit);
          serve_drain("after the tokens", service_limit);
          model.status_full = 1;
          send_status(service_queue);
          serve_sent(service_limit);
          model.status_full = 0;
          serve_drain("status request", service_limit);
        end
      endcase
      service_request = 0;
    end
  end

  function automatic void begin_check(string name);
    stim.begin_check(name, error_count);
  endfunction

  function automatic void end_check(bit extra_ok = 1, string why = "");
    if (!extra_ok)
      error_count++;
    stim.end_check(error_count - (extra_ok ? 0 : 1), extra_ok, why);
  endfunction

  task automatic set_ready(int gfx, int cmp, int percent = 50);
    ready_mode[PORT_GFX] = gfx;
    ready_mode[PORT_CMP] = cmp;
    ready_percent[PORT_GFX] = percent;
    ready_percent[PORT_CMP] = percent;
  endtask

  // Resets
  task automatic power_up();
    core_rst_n = 0;
    fabric_rst_n <= 0;
    checks_on = 0;
    ready_checks_on = 0;
    gfx_check.enabled = 0;
    cmp_check.enabled = 0;
    model.power_up();
    wait_fabric(12);
    @(negedge fabric_clk);
    core_rst_n = 1;
    fabric_rst_n <= 1;
    for (int i = 0; i < 3000 && !(cmd_ready === 1'b1 && doorbell_ready === 1'b1 && retire_ready === 1'b1); i++)
      @(posedge core_clk);
    if (cmd_ready !== 1'b1 || doorbell_ready !== 1'b1 || retire_ready !== 1'b1)
      fail("readies never rose after power-up");
    wait_core(2);
    gfx_check.enabled = 1;
    cmp_check.enabled = 1;
    checks_on = 1;
    ready_checks_on = 1;
    $display("qarb_tb: %0t ns: out of power-up reset", $realtime);
  endtask

  task automatic power_up_check();
    begin_check("power-up state in a status packet");
    quiet_status(2);
    quiet_status(0);
    end_check();
  endtask

  `include "qarb_tests.svh"

  // Main sequence
  initial begin
    int watchdog_ns;
    $timeformat(-9, 1, "", 0);
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    stim = new(seed);

    // Reset bench state
    core_rst_n = 0;
    fabric_rst_n <= 0;
    cmd_valid = 0;
    cmd_data = 0;
    doorbell_valid = 0;
    doorbell_data = 0;
    retire_valid = 0;
    retire_token = 0;
    gfx_ready = 0;
    cmp_ready = 0;
    scan_en = 0;
    scan_in = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_edge_time = 0;
    fabric_edge_time = 0;
    command_presented = 0;
    doorbell_presented = 0;
    token_presented = 0;
    pause_request = 0;
    pause_until = 0;
    token_quiet = 0;
    retire_auto = 1;
    token_delay_min = 0;
    token_delay_max = 20;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    ready_percent[0] = 50;
    ready_percent[1] = 50;
    ready_burst[0] = 0;
    ready_burst[1] = 0;
    words_accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    last_accept_time = 0;
    measure_accepts = 0;
    command_stall_run = 0;
    longest_command_stall = 0;
    checks_on = 0;
    ready_checks_on = 0;
    core_reset_phase = 0;
    core_reset_edges = 0;
    core_reset_time = 0;
    fabric_reset_phase = 0;
    fabric_reset_edges = 0;
    fabric_reset_cycle = 0;
    release_edges = 0;
    fabric_reset_request = 0;
    first_cycle_command_ok = 0;
    first_cycle_doorbell_ok = 0;
    first_cycle_token_ok = 0;
    expect_first_command = 0;
    expect_first_doorbell = 0;
    expect_first_token = 0;
    model = new();
    model.trace = trace;
    gfx_check = new(model, PORT_GFX, core_period);
    cmp_check = new(model, PORT_CMP, core_period);

    // Watchdog
    watchdog_ns = 400000;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns))
      ;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("ERROR watchdog: run %s still going at %0d ns", test_name, watchdog_ns);
        model.show_pending();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("qarb_tb: run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns",
             test_name, seed, core_period, fabric_period);
    power_up();
    power_up_check();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "rename": run_rename();
      "errors": begin
        run_errors();
        clean_slate();
        run_doorbell_ahead();
      end
      "disable": run_disable();
      "core_reset": begin
        run_core_reset();
        clean_slate();
        run_reset_overlap();
      end
      "fabric_reset": begin
        run_fabric_reset();
        clean_slate();
        run_fabric_reset(40);
        fill_level_sweep();
        clean_slate();
        run_fabric_release();
      end
      "fabric_abort": run_fabric_abort();
      "priority": run_priority();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Final drain and figures
    drain("end of run");
    settle_tokens();
    drain("end of run tokens");
    check_clock_gates();
    report_figures();
    $display("qarb_tb: %0d checks passed, %0d failed, %0d errors, %0d gfx beats, %0d cmp beats",
             stim.checks_passed, stim.checks_failed, error_count, gfx_check.beats_seen, cmp_check.beats_seen);
    if (error_count == 0 && stim.checks_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Clock gates
  // A queue's gate is found by its place under g_queue[N] of the design. The
  // mutant check's flattened copy names the same instance by one escaped
  // identifier, such as \g_queue[4].u_queue.u_clock_gate.u_cell , so the name
  // is read as text. The gate-level netlist holds no instance of the cell
  // model, so the record stays empty there and the check is left out.
  localparam int GATE_CLOSED_CYCLES = 1000;

  // Find the queue whose g_queue scope holds a gate, or -1
  function automatic int gate_queue(string name);
    string scope;
    int start;
    int number;
    start = -1;
    for (int i = 0; i + 4 <= name.len() && start < 0; i++)
      if (name.substr(i, i + 3) == "dut." && (i == 0 || name[i - 1] == "."))
        start = i + 4;
    if (start < 0)
      return -1;
    if (name[start] == "\\")
      start++;
    scope = "g_queue[";
    if (name.len() < start + scope.len() + 3 || name.substr(start, start + scope.len() - 1) != scope)
      return -1;
    number = 0;
    for (int i = start + scope.len(); i < name.len(); i++) begin
      if (name[i] == "]")
        return (i > start + scope.len() && i + 1 < name.len() && name[i + 1] == ".") ? number : -1;
      if (name[i] < "0" || name[i] > "9")
        return -1;
      number = number * 10 + (name[i] - "0");
    end
    return -1;
  endfunction

  task automatic check_clock_gates();
    int queue_gates[NUM_QUEUES];
    int other_gates;
    longint fewest;
    longint leaked;
    if (clock_gate_record_pkg::gates == 0) begin
      $display("qarb_tb: no instance of the clock gate model, gate check not made");
      return;
    end

    // Judge every gate alike
    begin_check($sformatf("every clock gate passes no edge while its enable is low and is closed for %0d core cycles",
                          GATE_CLOSED_CYCLES));
    fewest = -1;
    leaked = 0;
    for (int g = 0; g < clock_gate_record_pkg::gates; g++) begin
      longint closed;
      closed = clock_gate_record_pkg::closed_cycles[g];
      if (clock_gate_record_pkg::leaked_edges[g] != 0)
        fail($sformatf("%s passed %0d clock edges with its enable low and scan_en low",
                       clock_gate_record_pkg::names[g], clock_gate_record_pkg::leaked_edges[g]));
      if (closed < GATE_CLOSED_CYCLES)
        fail($sformatf("%s had its enable low for only %0d core cycles", clock_gate_record_pkg::names[g], closed));
      if (fewest < 0 || closed < fewest)
        fewest = closed;
      leaked += clock_gate_record_pkg::leaked_edges[g];
    end
    $display("qarb_tb: %0d clock gates, each closed for at least %0d core cycles, %0d edges passed while closed",
             clock_gate_record_pkg::gates, fewest, leaked);
    end_check();

    // Count the queue gates by their place
    begin_check($sformatf("exactly one clock gate under each of g_queue[0] to g_queue[%0d]", NUM_QUEUES - 1));
    foreach (queue_gates[q])
      queue_gates[q] = 0;
    other_gates = 0;
    for (int g = 0; g < clock_gate_record_pkg::gates; g++) begin
      int qid;
      qid = gate_queue(clock_gate_record_pkg::names[g]);
      if (qid >= 0 && qid < NUM_QUEUES)
        queue_gates[qid]++;
      else begin
        other_gates++;
        $display("qarb_tb: clock gate %s is not a queue gate", clock_gate_record_pkg::names[g]);
      end
    end
    foreach (queue_gates[q])
      if (queue_gates[q] == 0)
        fail($sformatf("no clock gate under g_queue[%0d]", q));
      else if (queue_gates[q] > 1)
        fail($sformatf("%0d clock gates under g_queue[%0d], one expected", queue_gates[q], q));
    $display("qarb_tb: %0d clock gates under the queues and %0d elsewhere", clock_gate_record_pkg::gates - other_gates, other_gates);
    end_check();
  endtask

  task automatic report_figures();
    int worst_load;
    int worst_idle;
    worst_load = (gfx_check.worst_load > cmp_check.worst_load) ? gfx_check.worst_load : cmp_check.worst_load;
    worst_idle = (gfx_check.worst_idle > cmp_check.worst_idle) ? gfx_check.worst_idle : cmp_check.worst_idle;
    if (worst_load >= 0)
      $display("FIGURE context_load_cycles %0d", worst_load);
    if (worst_idle >= 0)
      $display("FIGURE switch_idle_cycles %0d", worst_idle);
    $display("qarb_tb: %0d loads and %0d switches measured, %0d boundary decisions judged",
             gfx_check.loads_measured + cmp_check.loads_measured,
             gfx_check.switches_measured + cmp_check.switches_measured,
             gfx_check.decisions_judged + cmp_check.decisions_judged);
  endtask

endmodule
