// Output port scoreboard and rule checks

package qarb_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import qarb_model_pkg::*;

  // Shared error count and log limit
  int error_count = 0;
  int error_lines = 0;
  bit trace = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_lines < 60)
      $display("ERROR %0t ns: %s", $realtime, text);
    else if (error_lines == 60)
      $display("ERROR further errors are counted but not printed");
    error_lines++;
  endfunction

  function automatic bit beat_matches(expect_t item, beat_t beat);
    if (((item.beat.data ^ beat.data) & item.mask) !== '0)
      return 0;
    if (item.beat.qid !== beat.qid || item.beat.kind !== beat.kind)
      return 0;
    if (item.beat.boundary !== beat.boundary || item.beat.last !== beat.last)
      return 0;
    return item.beat.token === beat.token;
  endfunction

  class port_checker;

    qarb_model model;
    int port;
    string name;
    realtime period;
    realtime margin;

    // Port state
    bit enabled;
    int owner;
    bit held_valid;
    beat_t held_beat;
    int ready_run;
    int ready_run_at_boundary;
    int cycle;

    // State after a boundary beat
    bit after_boundary;
    realtime t_boundary;
    int boundary_queue;
    int gap_cycles;
    bit gap_clean;

    // Context load in progress
    bit in_load;
    bit load_ready_high;
    int load_first_cycle;

    // Arbitration history
    bit granted[NUM_QUEUES];
    realtime last_grant[NUM_QUEUES];
    realtime last_left[NUM_QUEUES];
    bit tenure_single;
    bit take_rested;
    realtime t_take;
    realtime last_oob;
    bit take_known;
    int last_ring_queue;

    // Figures and outputs for the bench
    int worst_load;
    int worst_idle;
    int loads_measured;
    int switches_measured;
    int decisions_judged;
    int beats_seen;
    int status_seen[NUM_QUEUES];
    logic [15:0] tokens_out[$];

    function new(qarb_model model_handle, int port_number, realtime core_period);
      model = model_handle;
      port = port_number;
      name = (port_number == PORT_GFX) ? "gfx" : "cmp";
      period = core_period;
      margin = 30 * core_period;
      worst_load = -1;
      worst_idle = -1;
      loads_measured = 0;
      switches_measured = 0;
      decisions_judged = 0;
      beats_seen = 0;
      foreach (status_seen[q])
        status_seen[q] = 0;
      cycle = 0;
      enabled = 0;
      reset_state();
    endfunction

    // Clear what a core reset clears
    function void reset_state();
      owner = -1;
      held_valid = 0;
      held_beat = '0;
      ready_run = 0;
      ready_run_at_boundary = 0;
      after_boundary = 0;
      t_boundary = 0;
      boundary_queue = -1;
      gap_cycles = 0;
      gap_clean = 0;
      in_load = 0;
      load_ready_high = 0;
      load_first_cycle = 0;
      take_known = 0;
      tenure_single = 0;
      take_rested = 0;
      t_take = 0;
      last_oob = 0;
      last_ring_queue = -1;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        granted[q] = 0;
        last_grant[q] = 0;
        last_left[q] = 0;
      end
    endfunction

    function bit on_port(int qid);
      return port_of(qid) == port;
    endfunction

    // Head packet of a queue eligible with margin at time t
    function bit surely_eligible(int qid, realtime t, bit owning = 0);
      realtime since;
      if (model.packets[qid].items.size() == 0)
        return 0;
      if (!model.packets[qid].items[0].covered)
        return 0;
      since = model.packets[qid].items[0].t_written;
      if (model.packets[qid].items[0].t_covered > since)
        since = model.packets[qid].items[0].t_covered;
      if (!owning && last_left[qid] > since)
        since = last_left[qid];
      return since + margin <= t;
    endfunction

    // The owner's next packet is surely in its head buffer only when the
    // owner took the port with a full head buffer and has sent single words
    // since, because the refill brings one word a cycle
    function bit owner_refilled(int qid);
      return qid == last_ring_queue && tenure_single && take_rested &&
             model.packets[qid].items.size() != 0 && model.packets[qid].items[0].words == 1;
    endfunction

    // Sample one core cycle of the port
    function void sample(logic valid, logic ready, beat_t beat, realtime t);
      bit transfer;
      cycle++;
      if (!enabled) begin
        held_valid = 0;
        return;
      end

      // Check that a beat is held until taken
      if (held_valid) begin
        if (valid !== 1'b1)
          fail($sformatf("%s: valid fell before the beat was taken (%s)", name, beat_text(held_beat)));
        else if (beat !== held_beat)
          fail($sformatf("%s: beat changed before it was taken, was %s now %s", name, beat_text(held_beat), beat_text(beat)));
      end
      transfer = (valid === 1'b1) && (ready === 1'b1);
      held_valid = (valid === 1'b1) && (ready !== 1'b1);
      held_beat = beat;

      // Check context beats for gaps while ready stays high
      if (in_load && !transfer) begin
        if (ready === 1'b1 && load_ready_high)
          fail($sformatf("%s: gap in a context load of queue %0d with ready high", name, owner));
        if (ready !== 1'b1)
          load_ready_high = 0;
      end

      if (transfer)
        take_beat(beat, t);
      else if (after_boundary) begin
        gap_cycles++;
        if (ready !== 1'b1)
          gap_clean = 0;
      end
      ready_run = (ready === 1'b1) ? ready_run + 1 : 0;
    endfunction

    function void take_beat(beat_t beat, realtime t);
      int code;
      beats_seen++;
      code = beat.data[15:8];
      if (trace)
        $display("%0t ns: %s %s", t, name, beat_text(beat));
      if (beat.kind == KIND_COMMAND || beat.kind == KIND_STATE ||
          (beat.kind == KIND_ERROR && (code == ERROR_UNMAPPED || code == ERROR_ABORT)))
        ring_beat(beat, t);
      else
        oob_beat(beat, t);
    endfunction

    function void ring_beat(beat_t beat, realtime t);
      int qid;
      expect_t item;
      qid = beat.qid;
      if (qid >= NUM_QUEUES || !on_port(qid)) begin
        fail($sformatf("%s: beat for a queue of the other port: %s", name, beat_text(beat)));
        return;
      end
      if (owner >= 0 && owner != qid)
        fail($sformatf("%s: beat of queue %0d inside the open draw of queue %0d", name, qid, owner));
      if (model.ring[qid].items.size() == 0) begin
        fail($sformatf("%s: unexpected beat %s", name, beat_text(beat)));
        return;
      end
      item = model.ring[qid].items.pop_front();
      if (!beat_matches(item, beat))
        fail($sformatf("%s: queue %0d beat %0d of %0d wrong\n  got  %s\n  want %s", name, qid,
                       item.index, item.beats, beat_text(beat), beat_text(item.beat)));

      // First beat of a packet
      if (item.index == 0) begin
        if (model.packets[qid].items.size() != 0 && !model.packets[qid].items[0].covered)
          fail($sformatf("%s: queue %0d packet left before a doorbell covered it", name, qid));
        if (after_boundary)
          judge_switch(qid, t);
        if (qid != last_ring_queue) begin
          take_known = ready_run >= 8;
          take_rested = !granted[qid] || t - last_left[qid] >= 12 * period;
          tenure_single = 1;
          t_take = t;
        end
        granted[qid] = 1;
        last_grant[qid] = t;
        if (item.beats == LOAD_BEATS) begin
          in_load = 1;
          load_ready_high = 1;
          load_first_cycle = cycle;
        end
      end
      last_ring_queue = qid;

      // Last beat of a packet
      if (item.index == item.beats - 1) begin
        if (in_load) begin
          if (load_ready_high) begin
            int length;
            length = cycle - load_first_cycle + 1;
            loads_measured++;
            if (length > worst_load)
              worst_load = length;
          end
          in_load = 0;
          tokens_out.push_back(beat.token);
        end
        if (model.packets[qid].items.size() != 0 && model.packets[qid].items[0].words != 1)
          tenure_single = 0;
        model.packet_left(qid);
        last_left[qid] = t;
      end

      owner = beat.boundary ? -1 : qid;
      after_boundary = beat.boundary;
      if (beat.boundary) begin
        t_boundary = t;
        boundary_queue = qid;
        gap_cycles = 0;
        gap_clean = 1;
        ready_run_at_boundary = ready_run;
      end
    endfunction

    // Judge the switch that follows a boundary beat
    function void judge_switch(int next, realtime t);
      realtime decided;
      realtime elapsed;
      int owner_queue;
      bit stable;
      owner_queue = boundary_queue;
      decided = t_boundary - 3 * period;
      stable = ready_run_at_boundary >= 8 && gap_clean;
      if (!stable)
        return;
      for (int r = 0; r < NUM_QUEUES; r++)
        if (on_port(r) && model.t_config[r] + margin > decided - 4 * period)
          return;
      decisions_judged++;

      // Waiting status and error packets go first. They leave one at a time,
      // so a port that has just sent one is not judged.
      for (int s = 0; s < 3 && decided - last_oob > 8 * period; s++)
        if (model.oob[model.list(port, s)].items.size() != 0 && !model.oob[model.list(port, s)].items[0].optional &&
            model.oob[model.list(port, s)].items[0].t_made + margin <= decided)
          fail($sformatf("%s: queue %0d was sent at a boundary ahead of a waiting status or error packet", name, next));

      elapsed = decided - (t_take - 4 * period);
      for (int r = 0; r < NUM_QUEUES; r++) begin
        if (!on_port(r) || r == next || !surely_eligible(r, decided, r == owner_queue))
          continue;
        if (r == owner_queue && !owner_refilled(r))
          continue;
        if (model.priority_reg[r] > model.priority_reg[next])
          fail($sformatf("%s: queue %0d (priority %0d) won the port over eligible queue %0d (priority %0d)",
                         name, next, model.priority_reg[next], r, model.priority_reg[r]));
        else if (model.priority_reg[r] == model.priority_reg[next]) begin
          if (next == owner_queue) begin
            if (model.slice_reg[next] == 0)
              fail($sformatf("%s: queue %0d kept the port with a slice of 0 while queue %0d waited", name, next, r));
            else if (take_known && elapsed > (model.slice_reg[next] + 8) * period)
              fail($sformatf("%s: queue %0d kept the port %0.1f ns past its slice of %0d while queue %0d waited",
                             name, next, elapsed, model.slice_reg[next], r));
          end else if (r != owner_queue && granted[next] && (!granted[r] || last_grant[r] < last_grant[next]))
            fail($sformatf("%s: queue %0d won the port over older queue %0d of equal priority", name, next, r));
        end
      end

      // The owner keeps the port while it is eligible with slice left
      if (next != owner_queue && take_known && surely_eligible(owner_queue, decided, 1) && owner_refilled(owner_queue) &&
          model.priority_reg[owner_queue] >= model.priority_reg[next] &&
          elapsed + 8 * period < model.slice_reg[owner_queue] * period)
        fail($sformatf("%s: queue %0d gave up the port with its slice left, to queue %0d", name, owner_queue, next));

      // Idle cycles of a switch
      if (next != owner_queue && surely_eligible(next, decided)) begin
        switches_measured++;
        if (gap_cycles > worst_idle)
          worst_idle = gap_cycles;
        if (gap_cycles > 2)
          fail($sformatf("%s: switch from queue %0d to queue %0d took %0d idle cycles", name, owner_queue, next, gap_cycles));
      end
    endfunction

    function void oob_beat(beat_t beat, realtime t);
      bit found;
      gap_clean = 0;
      last_oob = t;
      if (owner >= 0)
        fail($sformatf("%s: status or error beat inside the open draw of queue %0d: %s", name, owner, beat_text(beat)));
      found = 0;

      // Status packets of different queues may leave in any order
      if (beat.kind == KIND_STATUS) begin
        bit [2:0] index;
        if (beat.qid < NUM_QUEUES)
          status_seen[beat.qid]++;
        index = model.list(port, SOURCE_STREAM);

        // Requests merged into this packet are passed over
        for (int i = 0; i < model.oob[index].items.size() && !found; i++)
          if (model.oob[index].items[i].beat.kind == KIND_STATUS && model.oob[index].items[i].beat.qid == beat.qid) begin
            if (beat_matches(model.oob[index].items[i], beat)) begin
              for (int j = i; j >= 0; j--)
                if (j == i || (model.oob[index].items[j].beat.kind == KIND_STATUS && model.oob[index].items[j].beat.qid == beat.qid))
                  model.oob[index].items.delete(j);
              found = 1;
            end else if (!model.oob[index].items[i].optional)
              break;
          end
      end
      for (int s = 0; s < 3 && !found; s++)
        if (model.oob[model.list(port, s)].items.size() != 0 && beat_matches(model.oob[model.list(port, s)].items[0], beat)) begin
          void'(model.oob[model.list(port, s)].items.pop_front());
          found = 1;
        end
      if (!found) begin
        fail($sformatf("%s: unexpected status or error beat %s", name, beat_text(beat)));
        model.show_pending();
      end
    endfunction

  endclass

endpackage
