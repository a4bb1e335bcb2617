// Command arbiter reference model

package qarb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_QUEUES = `QARB_NUM_QUEUES;
  localparam int NUM_SLOTS = 32;
  localparam int RING_ROWS = 120;
  localparam int RING_POSITIONS = 240;
  localparam int CONTEXT_WORDS = 128;
  localparam int LOAD_BEATS = 32;

  localparam int TYPE_COMMAND = 0;
  localparam int TYPE_CONTEXT_WRITE = 1;
  localparam int TYPE_CONTEXT_LOAD = 2;
  localparam int TYPE_CONFIG = 3;
  localparam int TYPE_STATUS = 4;

  localparam int KIND_COMMAND = 0;
  localparam int KIND_STATE = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_ERROR = 3;

  localparam int ERROR_INTERLEAVE = 1;
  localparam int ERROR_NO_SLOT = 3;
  localparam int ERROR_BAD_TOKEN = 4;
  localparam int ERROR_STALE_TOKEN = 5;
  localparam int ERROR_BAD_DOORBELL = 6;
  localparam int ERROR_RESERVED = 7;
  localparam int ERROR_UNMAPPED = 8;
  localparam int ERROR_ABORT = 9;

  localparam int PORT_GFX = 0;
  localparam int PORT_CMP = 1;

  // Out-of-band sources, each kept in its own order
  localparam int SOURCE_STREAM = 0;
  localparam int SOURCE_DOORBELL = 1;
  localparam int SOURCE_TOKEN = 2;

  typedef struct packed {
    logic [255:0] data;
    logic [4:0] qid;
    logic [1:0] kind;
    logic boundary;
    logic last;
    logic [15:0] token;
  } beat_t;

  typedef struct {
    beat_t beat;
    logic [255:0] mask;
    int serial;
    int index;
    int beats;
    int port;
    bit optional;
    realtime t_made;
  } expect_t;

  // Ring packet waiting to leave
  typedef struct {
    int serial;
    int words;
    int beats;
    longint end_position;
    bit covered;
    realtime t_written;
    realtime t_covered;
    bit is_load;
    bit boundary;
  } packet_t;

  // Lists are kept in classes, in arrays of a power-of-two size. One
  // simulator loses queue items pushed through a range-checked index.
  class expect_list;
    expect_t items[$];
  endclass

  class packet_list;
    packet_t items[$];
  endclass

  // A queue out of range is reported on the compute port
  function automatic int port_of(int qid);
    return (qid < 2) ? PORT_GFX : PORT_CMP;
  endfunction

  // Put a ring position in a status field, the row below the wrap bit
  function automatic logic [7:0] position_field(longint position);
    int modular;
    modular = int'(position % RING_POSITIONS);
    return (modular >= RING_ROWS) ? {1'b1, 7'(modular - RING_ROWS)} : {1'b0, 7'(modular)};
  endfunction

  function automatic int payload_words(logic [63:0] header);
    int qid;
    int kind;
    qid = header[4:0];
    kind = header[7:5];
    if (qid >= NUM_QUEUES)
      return 0;
    if (kind == TYPE_COMMAND)
      return header[9:8];
    if (kind == TYPE_CONTEXT_WRITE)
      return CONTEXT_WORDS;
    return 0;
  endfunction

  function automatic logic [255:0] error_data(int qid, int code, logic [63:0] cause);
    logic [255:0] data;
    data = '0;
    data[4:0] = qid[4:0];
    data[7:5] = 3'd7;
    data[15:8] = code[7:0];
    data[127:64] = cause;
    return data;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("q%0d kind %0d bnd %0d last %0d token %04h data %064h",
                     beat.qid, beat.kind, beat.boundary, beat.last, beat.token, beat.data);
  endfunction

  class qarb_model;

    // Programmer-visible state per queue
    bit accepting[NUM_QUEUES];
    bit disable_pending[NUM_QUEUES];
    bit [1:0] priority_reg[NUM_QUEUES];
    bit [7:0] slice_reg[NUM_QUEUES];
    bit open[NUM_QUEUES];
    longint written[NUM_QUEUES];
    longint base[NUM_QUEUES];
    longint doorbell_sent[NUM_QUEUES];
    int dropped[NUM_QUEUES];
    int errors[NUM_QUEUES];
    realtime t_config[NUM_QUEUES];
    int pending_words[NUM_QUEUES];

    // Expected beats
    expect_list ring[NUM_QUEUES];
    packet_list packets[NUM_QUEUES];
    expect_list oob[8];

    // Rename and context store
    bit pair_valid[NUM_QUEUES][4];
    int pair_slot[NUM_QUEUES][4];
    bit slot_mapped[NUM_SLOTS];
    bit slot_filling[NUM_SLOTS];
    int slot_count[NUM_SLOTS];
    logic [63:0] slot_data[NUM_SLOTS][CONTEXT_WORDS];
    int generation;
    bit cleared_in_reset;
    int write_slot;
    int last_write_slot;

    // Packet framing of the command stream
    logic [63:0] words[$];
    int words_needed;
    bit packet_discard;
    bit discard_new;
    bit ignore_doorbells;
    bit ignore_tokens;

    // Run bookkeeping
    bit trace;
    bit status_full;
    int serial;
    int interleave_errors;
    int no_slot_errors;
    int unmapped_loads;
    int aborts;

    function new();
      generation = 0;
      serial = 0;
      trace = 0;
      status_full = 0;
      interleave_errors = 0;
      no_slot_errors = 0;
      unmapped_loads = 0;
      aborts = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        for (int w = 0; w < CONTEXT_WORDS; w++)
          slot_data[s][w] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        ring[q] = new();
        packets[q] = new();
      end
      for (int i = 0; i < 8; i++)
        oob[i] = new();
      clear_core();
      words.delete();
      words_needed = 0;
      packet_discard = 0;
    endfunction

    // Clear what a core reset clears
    function void clear_core();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        accepting[q] = 1;
        disable_pending[q] = 0;
        priority_reg[q] = 0;
        slice_reg[q] = 64;
        open[q] = 0;
        written[q] = 0;
        base[q] = 0;
        doorbell_sent[q] = 0;
        dropped[q] = 0;
        errors[q] = 0;
        t_config[q] = 0;
        pending_words[q] = 0;
        ring[q].items.delete();
        packets[q].items.delete();
        for (int c = 0; c < 4; c++) begin
          pair_valid[q][c] = 0;
          pair_slot[q][c] = 0;
        end
      end
      for (int i = 0; i < 6; i++)
        oob[i].items.delete();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_mapped[s] = 0;
        slot_filling[s] = 0;
        slot_count[s] = 0;
      end
      write_slot = -1;
      last_write_slot = -1;
      discard_new = 0;
      ignore_doorbells = 0;
      ignore_tokens = 0;
    endfunction

    // Power-up with both domains in reset
    function void power_up();
      clear_core();
      generation = 0;
      cleared_in_reset = 0;
      words.delete();
      words_needed = 0;
      packet_discard = 0;
    endfunction

    function int saturate(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    function void count_error(int qid);
      if (qid < NUM_QUEUES)
        errors[qid] = saturate(errors[qid] + 1);
    endfunction

    function int free_slots();
      int count;
      count = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (!slot_mapped[s] && !slot_filling[s] && slot_count[s] == 0)
          count++;
      return count;
    endfunction

    function int lowest_free_slot();
      for (int s = 0; s < NUM_SLOTS; s++)
        if (!slot_mapped[s] && !slot_filling[s] && slot_count[s] == 0)
          return s;
      return -1;
    endfunction

    // A status packet that may have been merged is not waited for
    function int pending_beats();
      int count;
      count = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        count += ring[q].items.size();
      for (int port = 0; port < 2; port++)
        count += pending_oob(port);
      return count;
    endfunction

    // Out-of-band lists, one for each port and source
    function bit [2:0] list(int port, int source);
      return 3'(3 * port + source);
    endfunction

    function int pending_oob(int port);
      int count;
      count = 0;
      for (int s = 0; s < 3; s++)
        foreach (oob[list(port, s)].items[i])
          if (!oob[list(port, s)].items[i].optional)
            count++;
      return count;
    endfunction

    function int waiting_oob(int port);
      int count;
      count = 0;
      for (int s = 0; s < 3; s++)
        count += oob[list(port, s)].items.size();
      return count;
    endfunction

    // Forget status packets that were merged into an earlier one
    function void drop_optional();
      for (int i = 0; i < 6; i++)
        for (int j = oob[i].items.size() - 1; j >= 0; j--)
          if (oob[i].items[j].optional)
            oob[i].items.delete(j);
    endfunction

    function int max_pending_words();
      int most;
      most = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (pending_words[q] > most)
          most = pending_words[q];
      return most;
    endfunction

    // Queue an out-of-band error
    function void raise_error(int source, int qid, int code, logic [63:0] cause, realtime t, int port = -1);
      expect_t item;
      bit [2:0] index;
      item.beat.data = error_data(qid, code, cause);
      item.beat.qid = qid[4:0];
      item.beat.kind = KIND_ERROR;
      item.beat.boundary = 0;
      item.beat.last = 0;
      item.beat.token = 0;
      item.mask = '1;
      item.serial = serial++;
      item.index = 0;
      item.beats = 1;
      item.port = (port < 0) ? port_of(qid) : port;
      item.optional = 0;
      item.t_made = t;
      count_error(qid);
      index = list(item.port, source);
      oob[index].items.push_back(item);
    endfunction

    // Queue one ring packet's beats
    function void add_packet(int qid, expect_t items[$], int words_used, bit is_load, bit boundary, realtime t);
      packet_t packet;
      packet.serial = serial++;
      packet.words = words_used;
      packet.beats = items.size();
      written[qid] += words_used;
      packet.end_position = written[qid];
      packet.covered = (base[qid] + doorbell_sent[qid]) >= packet.end_position;
      packet.t_written = t;
      packet.t_covered = t;
      packet.is_load = is_load;
      packet.boundary = boundary;
      packets[qid].items.push_back(packet);
      pending_words[qid] += words_used;
      foreach (items[i]) begin
        items[i].serial = packet.serial;
        items[i].index = i;
        items[i].beats = items.size();
        items[i].port = port_of(qid);
        items[i].t_made = t;
        ring[qid].items.push_back(items[i]);
      end
    endfunction

    function expect_t blank(int qid, int kind);
      expect_t item;
      item.beat.data = '0;
      item.beat.qid = qid[4:0];
      item.beat.kind = kind[1:0];
      item.beat.boundary = 0;
      item.beat.last = 0;
      item.beat.token = 0;
      item.mask = '1;
      item.serial = 0;
      item.index = 0;
      item.beats = 1;
      item.port = port_of(qid);
      item.optional = 0;
      item.t_made = 0;
      return item;
    endfunction

    // Accepted command word, in stream order
    function void command_word(logic [63:0] word, realtime t);
      if (words.size() == 0) begin
        words_needed = payload_words(word) + 1;
        packet_discard = discard_new;
        if (!packet_discard)
          header_action(word, t);
      end
      words.push_back(word);
      if (words.size() == words_needed) begin
        if (!packet_discard)
          complete_packet(t);
        words.delete();
      end
    endfunction

    // Slot allocation at a context write header
    function void header_action(logic [63:0] header, realtime t);
      int qid;
      int context_id;
      int free;
      qid = header[4:0];
      context_id = header[12:11];
      if (qid >= NUM_QUEUES || header[7:5] != TYPE_CONTEXT_WRITE)
        return;
      free = free_slots();
      if (free == 0 || (!pair_valid[qid][context_id] && free == 1)) begin
        raise_error(SOURCE_STREAM, qid, ERROR_NO_SLOT, header, t);
        no_slot_errors++;
        if (pair_valid[qid][context_id])
          slot_mapped[pair_slot[qid][context_id]] = 0;
        pair_valid[qid][context_id] = 0;
        write_slot = -1;
      end else begin
        write_slot = lowest_free_slot();
        slot_filling[write_slot] = 1;
      end
      last_write_slot = write_slot;
    endfunction

    function void complete_packet(realtime t);
      logic [63:0] header;
      int qid;
      int kind;
      header = words[0];
      qid = header[4:0];
      kind = header[7:5];
      if (trace)
        $display("%0t ns: model: queue %0d type %0d, %0d words, header %016h", t, qid, kind, words.size(), header);
      if (qid >= NUM_QUEUES || kind > TYPE_STATUS) begin
        raise_error(SOURCE_STREAM, qid, ERROR_RESERVED, header, t);
        return;
      end
      case (kind)
        TYPE_COMMAND, TYPE_CONTEXT_LOAD: ring_packet(header, t);
        TYPE_CONTEXT_WRITE: context_write_done(header);
        TYPE_CONFIG: configure(header, t);
        default: status_request(qid, t);
      endcase
    endfunction

    function void ring_packet(logic [63:0] header, realtime t);
      int qid;
      bit clash;
      expect_t items[$];
      expect_t item;
      qid = header[4:0];

      // Check the no-interleaving rule, on a dropped packet too
      clash = 0;
      for (int r = 0; r < NUM_QUEUES; r++)
        if (r != qid && open[r])
          clash = 1;
      if (clash) begin
        raise_error(SOURCE_STREAM, qid, ERROR_INTERLEAVE, header, t);
        interleave_errors++;
      end

      // Drop the packet of a disabled queue, which opens and ends no draw
      if (!accepting[qid]) begin
        dropped[qid] = saturate(dropped[qid] + words.size());
        return;
      end
      open[qid] = !header[10];

      // Build the beats
      if (header[7:5] == TYPE_COMMAND) begin
        item = blank(qid, KIND_COMMAND);
        foreach (words[i])
          item.beat.data[64*i +: 64] = words[i];
        item.beat.boundary = header[10];
        items.push_back(item);
        add_packet(qid, items, words.size(), 0, header[10], t);
      end else begin
        int context_id;
        int slot;
        context_id = header[12:11];
        if (pair_valid[qid][context_id]) begin
          slot = pair_slot[qid][context_id];
          slot_count[slot]++;
          if (header[13]) begin
            pair_valid[qid][context_id] = 0;
            slot_mapped[slot] = 0;
          end
          for (int b = 0; b < LOAD_BEATS; b++) begin
            item = blank(qid, KIND_STATE);
            for (int w = 0; w < 4; w++)
              item.beat.data[64*w +: 64] = slot_data[slot][4*b + w];
            if (b == LOAD_BEATS - 1) begin
              item.beat.last = 1;
              item.beat.boundary = header[10];
              item.beat.token = {1'b0, context_id[1:0], qid[4:0], generation[2:0], slot[4:0]};
            end
            items.push_back(item);
          end
        end else begin
          item = blank(qid, KIND_ERROR);
          item.beat.data = error_data(qid, ERROR_UNMAPPED, header);
          item.mask[64+16 +: 6] = '0;
          item.beat.boundary = header[10];
          count_error(qid);
          unmapped_loads++;
          items.push_back(item);
        end
        add_packet(qid, items, 1, 1, header[10], t);
      end

      // Apply a waiting disable at the boundary
      if (disable_pending[qid] && header[10]) begin
        accepting[qid] = 0;
        disable_pending[qid] = 0;
      end
    endfunction

    function void context_write_done(logic [63:0] header);
      int qid;
      int context_id;
      qid = header[4:0];
      context_id = header[12:11];
      if (write_slot < 0)
        return;
      for (int w = 0; w < CONTEXT_WORDS; w++)
        slot_data[write_slot][w] = words[w + 1];
      if (pair_valid[qid][context_id])
        slot_mapped[pair_slot[qid][context_id]] = 0;
      pair_valid[qid][context_id] = 1;
      pair_slot[qid][context_id] = write_slot;
      slot_mapped[write_slot] = 1;
      slot_filling[write_slot] = 0;
      write_slot = -1;
    endfunction

    function void configure(logic [63:0] header, realtime t);
      int qid;
      qid = header[4:0];
      priority_reg[qid] = header[15:14];
      slice_reg[qid] = header[23:16];
      t_config[qid] = t;
      if (header[13]) begin
        accepting[qid] = 1;
        disable_pending[qid] = 0;
      end else if (accepting[qid]) begin
        if (open[qid])
          disable_pending[qid] = 1;
        else
          accepting[qid] = 0;
      end
    endfunction

    function void status_request(int qid, realtime t);
      expect_t item;
      logic [255:0] data;
      logic [255:0] mask;
      bit [2:0] index;
      data = '0;
      data[4:0] = qid[4:0];
      data[7:5] = 3'd4;
      // A disable still waiting for its boundary reads as enabled
      data[8] = accepting[qid];
      data[10:9] = priority_reg[qid];
      data[18:11] = slice_reg[qid];
      data[64 +: 8] = position_field(written[qid]);
      data[72 +: 8] = position_field(base[qid] + doorbell_sent[qid]);
      data[80 +: 8] = position_field(written[qid]);
      data[88 +: 4] = 4'd0;
      data[92 +: 8] = position_field(base[qid]);
      data[128 +: 16] = dropped[qid][15:0];
      data[144 +: 16] = errors[qid][15:0];
      data[192 +: 6] = free_slots();
      data[198 +: 3] = generation[2:0];
      // Pointers and counts that move with traffic are compared only when
      // the bench has let the block go quiet
      mask = '1;
      if (!status_full) begin
        mask[64 +: 8] = '0;
        mask[72 +: 8] = '0;
        mask[80 +: 8] = '0;
        mask[88 +: 4] = '0;
        mask[144 +: 16] = '0;
        mask[192 +: 6] = '0;
      end
      item = blank(qid, KIND_STATUS);
      item.beat.data = data;
      item.mask = mask;
      item.serial = serial++;
      item.t_made = t;
      index = list(port_of(qid), SOURCE_STREAM);

      // A request for a queue whose packet is still waiting is merged into
      // it. The earlier packet may already have left, so this one is kept
      // as optional and the bench judges the merge where the port was busy.
      foreach (oob[index].items[i])
        if (oob[index].items[i].beat.kind == KIND_STATUS && oob[index].items[i].beat.qid == qid[4:0])
          item.optional = 1;
      oob[index].items.push_back(item);
    endfunction

    // Accepted doorbell word
    function void doorbell_word(logic [31:0] word, realtime t);
      int qid;
      int row;
      int position;
      longint advance;
      if (ignore_doorbells)
        return;
      qid = word[4:0];
      row = word[11:5];
      if (row >= RING_ROWS || qid >= NUM_QUEUES) begin
        raise_error(SOURCE_DOORBELL, qid, ERROR_BAD_DOORBELL, {32'b0, word}, t);
        return;
      end
      position = word[12] * RING_ROWS + row;
      advance = (position - (doorbell_sent[qid] % RING_POSITIONS) + RING_POSITIONS) % RING_POSITIONS;
      doorbell_sent[qid] += advance;
      for (int i = 0; i < packets[qid].items.size(); i++)
        if (!packets[qid].items[i].covered && base[qid] + doorbell_sent[qid] >= packets[qid].items[i].end_position) begin
          packets[qid].items[i].covered = 1;
          packets[qid].items[i].t_covered = (t > packets[qid].items[i].t_written) ? t : packets[qid].items[i].t_written;
        end
    endfunction

    // Accepted retire token
    function void token_word(logic [15:0] token, realtime t);
      int slot;
      int qid;
      if (ignore_tokens)
        return;
      slot = token[4:0];
      qid = token[12:8];
      if (token[7:5] != generation[2:0])
        raise_error(SOURCE_TOKEN, qid, ERROR_STALE_TOKEN, {48'b0, token}, t, PORT_CMP);
      else if (slot_count[slot] == 0)
        raise_error(SOURCE_TOKEN, qid, ERROR_BAD_TOKEN, {48'b0, token}, t, PORT_CMP);
      else
        slot_count[slot]--;
    endfunction

    // Core reset, as seen at the ports
    function void core_reset_begin();
      discard_new = 1;
      ignore_doorbells = 1;
      ignore_tokens = 1;
    endfunction

    function void core_reset_flush();
      clear_core();
      discard_new = 1;
      ignore_doorbells = 1;
      ignore_tokens = 1;
      if (words.size() != 0)
        packet_discard = 1;
    endfunction

    // Both domains seen in reset at once
    function void both_in_reset();
      generation = 0;
      cleared_in_reset = 1;
    endfunction

    function void core_reset_end();
      if (!cleared_in_reset)
        generation = (generation + 1) % 8;
      cleared_in_reset = 0;
      ignore_tokens = 0;
    endfunction

    function void command_resume();
      discard_new = 0;
    endfunction

    function void doorbell_resume();
      ignore_doorbells = 0;
    endfunction

    // Drop the partial packet, abort open draws and move the bases
    function void fabric_reset(realtime t, realtime t_flush);
      if (words.size() != 0) begin
        // Keep the count of a dropped packet cut short
        if (!packet_discard && words[0][7:5] inside {TYPE_COMMAND, TYPE_CONTEXT_LOAD} && words[0][4:0] < NUM_QUEUES &&
            !accepting[words[0][4:0]])
          dropped[words[0][4:0]] = saturate(dropped[words[0][4:0]] + words.size());
        if (!packet_discard && words[0][7:5] == TYPE_CONTEXT_WRITE && words[0][4:0] < NUM_QUEUES && write_slot >= 0) begin
          slot_filling[write_slot] = 0;
          write_slot = -1;
        end
        words.delete();
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (open[q]) begin
          expect_t items[$];
          expect_t item;
          item = blank(q, KIND_ERROR);
          item.beat.data = error_data(q, ERROR_ABORT, 64'b0);
          item.mask[127:64] = '0;
          item.beat.boundary = 1;
          items.push_back(item);
          count_error(q);
          aborts++;
          add_packet(q, items, 1, 0, 1, t);
          open[q] = 0;

          // Apply a waiting disable at the abort word
          if (disable_pending[q]) begin
            accepting[q] = 0;
            disable_pending[q] = 0;
          end
        end
        base[q] = written[q];
        doorbell_sent[q] = 0;
        for (int i = 0; i < packets[q].items.size(); i++)
          if (!packets[q].items[i].covered) begin
            packets[q].items[i].covered = 1;
            packets[q].items[i].t_covered = t_flush;
          end
      end
    endfunction

    // Print the beats still expected
    function void show_pending();
      for (int q = 0; q < NUM_QUEUES; q++)
        if (ring[q].items.size() != 0)
          $display("  queue %0d: %0d beats waiting, next %s", q, ring[q].items.size(), beat_text(ring[q].items[0].beat));
      for (int i = 0; i < 6; i++)
        for (int j = 0; j < oob[i].items.size(); j++)
          $display("  port %0d: waiting %s%s", i / 3, beat_text(oob[i].items[j].beat),
                   oob[i].items[j].optional ? " (may be merged)" : "");
    endfunction

    function string slot_text();
      string text;
      text = "";
      for (int s = 0; s < NUM_SLOTS; s++)
        if (slot_mapped[s] || slot_filling[s] || slot_count[s] != 0)
          text = {text, $sformatf(" %0d:%0d%0d/%0d", s, slot_mapped[s], slot_filling[s], slot_count[s])};
      return text;
    endfunction

    // Forget the beats still expected, so that one fault is reported once
    function void drop_pending();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        ring[q].items.delete();
        packets[q].items.delete();
        pending_words[q] = 0;
      end
      for (int i = 0; i < 6; i++)
        oob[i].items.delete();
    endfunction

    // Keep only the first errors of a source that a full list holds
    function void keep_oob(int port, int source, int count);
      bit [2:0] index;
      index = list(port, source);
      while (oob[index].items.size() > count)
        void'(oob[index].items.pop_back());
    endfunction

    // Bookkeeping when a ring packet has left
    function void packet_left(int qid);
      if (packets[qid].items.size() != 0) begin
        pending_words[qid] -= packets[qid].items[0].words;
        void'(packets[qid].items.pop_front());
      end
    endfunction

  endclass

endpackage
