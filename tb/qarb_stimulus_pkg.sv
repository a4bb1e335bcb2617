// Command and doorbell stimulus

package qarb_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import qarb_model_pkg::*;

  typedef struct {
    logic [63:0] word;
    int gap;
    bit first;
    bit write_header;
    bit write_last;
  } command_item_t;

  typedef struct {
    logic [31:0] word;
    int gap;
  } doorbell_item_t;

  class qarb_stimulus;

    // Pseudo-random numbers, independent of the simulator's generator
    int unsigned random_state;

    command_item_t command_items[$];
    doorbell_item_t doorbell_items[$];
    longint planned[NUM_QUEUES];

    // Named checks
    string check_name;
    int check_errors_at_start;
    int checks_passed;
    int checks_failed;

    function new(int seed);
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
      if (random_state == 0)
        random_state = 1;
      checks_passed = 0;
      checks_failed = 0;
      check_errors_at_start = 0;
      check_name = "";
      restart_positions();
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next_random() % 100) < percent;
    endfunction

    function logic [63:0] random_word();
      return {next_random(), next_random()};
    endfunction

    // Command fetch numbers positions from 0 after a reset
    function void restart_positions();
      for (int q = 0; q < NUM_QUEUES; q++)
        planned[q] = 0;
    endfunction

    function logic [63:0] header(int qid, int kind, int length = 0, bit boundary = 0,
                                 int context_id = 0, bit flag = 0, int prio = 0, int slice = 0);
      logic [63:0] word;
      word = '0;
      word[4:0] = qid[4:0];
      word[7:5] = kind[2:0];
      word[9:8] = length[1:0];
      word[10] = boundary;
      word[12:11] = context_id[1:0];
      word[13] = flag;
      word[15:14] = prio[1:0];
      word[23:16] = slice[7:0];
      return word;
    endfunction

    function void push_word(logic [63:0] word, int gap = 0, bit first = 0, bit write_header = 0, bit write_last = 0);
      command_item_t item;
      item.word = word;
      item.gap = gap;
      item.first = first;
      item.write_header = write_header;
      item.write_last = write_last;
      command_items.push_back(item);
    endfunction

    function void send_command(int qid, int length, bit boundary, int gap = 0);
      logic [63:0] word;
      word = header(qid, TYPE_COMMAND, length, boundary);
      word[63:24] = random_word();
      push_word(word, gap, 1);
      for (int i = 0; i < length; i++)
        push_word(random_word());
      planned[qid] += length + 1;
    endfunction

    function void send_load(int qid, int context_id, bit boundary, bit last_use = 0);
      push_word(header(qid, TYPE_CONTEXT_LOAD, pick(0, 3), boundary, context_id, last_use), 0, 1);
      planned[qid] += 1;
    endfunction

    // Context write, with random payload or payload words built from a base word
    function void send_write(int qid, int context_id, logic [63:0] pattern = '0);
      push_word(header(qid, TYPE_CONTEXT_WRITE, pick(0, 3), chance(50), context_id), 0, 1, 1);
      for (int i = 0; i < CONTEXT_WORDS; i++)
        push_word((pattern == 0) ? random_word() : (pattern | (64'(i) << 24)), 0, 0, 0, i == CONTEXT_WORDS - 1);
    endfunction

    // Fields that configuration ignores carry random values
    function void send_config(int qid, bit enable, int prio, int slice);
      logic [63:0] word;
      word = header(qid, TYPE_CONFIG, pick(0, 3), chance(50), pick(0, 3), enable, prio, slice);
      word[63:24] = random_word();
      push_word(word, 0, 1);
    endfunction

    function void send_status(int qid);
      push_word(header(qid, TYPE_STATUS, pick(0, 3), chance(50)), 0, 1);
    endfunction

    function void ring_at(int qid, longint position, int gap = 0, int row = -1);
      doorbell_item_t item;
      int modular;
      modular = int'(position % RING_POSITIONS);
      item.word = '0;
      item.word[4:0] = qid[4:0];
      item.word[11:5] = (row < 0) ? modular % RING_ROWS : row;
      item.word[12] = modular / RING_ROWS;
      item.word[31:13] = next_random();
      item.gap = gap;
      doorbell_items.push_back(item);
    endfunction

    function void ring(int qid, int gap = 0);
      ring_at(qid, planned[qid], gap);
    endfunction

    function void send_dispatch(int qid, int packets, bit with_doorbell = 1, int longest = 3);
      for (int i = 0; i < packets; i++)
        send_command(qid, pick(0, longest), i == packets - 1);
      if (with_doorbell)
        ring(qid);
    endfunction

    // One random dispatch or draw, with its doorbell before, inside or after it
    function void random_dispatch(int qid, int highest_context);
      int packets;
      int style;
      int kinds[$];
      int lengths[$];
      longint end_position;
      packets = pick(1, 5);
      end_position = planned[qid];
      for (int i = 0; i < packets; i++) begin
        kinds.push_back(chance(20) ? TYPE_CONTEXT_LOAD : TYPE_COMMAND);
        lengths.push_back(kinds[i] == TYPE_CONTEXT_LOAD ? 0 : pick(0, 3));
        end_position += lengths[i] + 1;
      end
      style = pick(0, 3);
      if (style == 1)
        ring_at(qid, end_position);
      for (int i = 0; i < packets; i++) begin
        if (kinds[i] == TYPE_CONTEXT_LOAD)
          send_load(qid, pick(0, highest_context), i == packets - 1, chance(5));
        else
          send_command(qid, lengths[i], i == packets - 1);
        if (style == 2 && i == 0)
          ring(qid);
      end
      if (style == 3)
        ring(qid, pick(5, 40));
      else if (style != 1)
        ring(qid);
    endfunction

    function void begin_check(string name, int errors_now);
      check_name = name;
      check_errors_at_start = errors_now;
      $display("qarb_tb: %0t ns: %s", $realtime, name);
    endfunction

    function void end_check(int errors_now, bit extra_ok, string why);
      if (errors_now == check_errors_at_start && extra_ok) begin
        $display("CHECK %s: ok", check_name);
        checks_passed++;
      end else begin
        if (!extra_ok)
          $display("ERROR %0t ns: %s: %s", $realtime, check_name, why);
        $display("CHECK %s: FAIL (%0d errors)", check_name, errors_now - check_errors_at_start);
        checks_failed++;
      end
    endfunction

  endclass

endpackage
