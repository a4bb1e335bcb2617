// Status merge bench

`timescale 1ns/1ps

`ifndef QARB_NUM_QUEUES
`define QARB_NUM_QUEUES 8
`endif

module status_merge_tb;

  localparam int NUM_QUEUES = `QARB_NUM_QUEUES;
  localparam int LAST = NUM_QUEUES - 1;
  localparam logic [2:0] TYPE_STATUS = 3'd4;
  localparam logic [2:0] TYPE_ERROR = 3'd7;

  // Clock
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Ports
  logic                        reset;
  logic                        decode_error_valid;
  logic [7:0]                  decode_error_code;
  logic [4:0]                  decode_error_queue;
  logic [63:0]                 decode_error_word;
  logic                        token_error_valid;
  logic [7:0]                  token_error_code;
  logic [4:0]                  token_error_queue;
  logic [63:0]                 token_error_word;
  logic [1:0]                  beat_error_valid;
  logic [1:0][4:0]             beat_error_queue;
  logic                        status_request_valid;
  logic [4:0]                  status_request_queue;
  logic [NUM_QUEUES-1:0][7:0]  write_position;
  logic [NUM_QUEUES-1:0][7:0]  doorbell_position;
  logic [NUM_QUEUES-1:0][7:0]  read_position;
  logic [NUM_QUEUES-1:0][3:0]  head_count;
  logic [NUM_QUEUES-1:0]       enable;
  logic [NUM_QUEUES-1:0][7:0]  doorbell_base;
  logic [NUM_QUEUES-1:0][15:0] dropped_words;
  logic [NUM_QUEUES-1:0][1:0]  queue_priority;
  logic [NUM_QUEUES-1:0][7:0]  queue_slice;
  logic [5:0]                  free_slots;
  logic [2:0]                  generation;
  logic [1:0]                  status_grant;
  logic [1:0]                  status_taken;
  logic [1:0]                  status_pending;
  logic [1:0][255:0]           status_data;

  qarb_status #(
    .NUM_QUEUES (NUM_QUEUES)
  ) dut (
    .clk                  (clk),
    .reset                (reset),
    .decode_error_valid   (decode_error_valid),
    .decode_error_code    (decode_error_code),
    .decode_error_queue   (decode_error_queue),
    .decode_error_word    (decode_error_word),
    .token_error_valid    (token_error_valid),
    .token_error_code     (token_error_code),
    .token_error_queue    (token_error_queue),
    .token_error_word     (token_error_word),
    .beat_error_valid     (beat_error_valid),
    .beat_error_queue     (beat_error_queue),
    .status_request_valid (status_request_valid),
    .status_request_queue (status_request_queue),
    .write_position       (write_position),
    .doorbell_position    (doorbell_position),
    .read_position        (read_position),
    .head_count           (head_count),
    .enable               (enable),
    .doorbell_base        (doorbell_base),
    .dropped_words        (dropped_words),
    .queue_priority       (queue_priority),
    .queue_slice          (queue_slice),
    .free_slots           (free_slots),
    .generation           (generation),
    .status_grant         (status_grant),
    .status_taken         (status_taken),
    .status_pending       (status_pending),
    .status_data          (status_data)
  );

  // Fixed queue state
  // Every queue gets its own values, so a packet formed from the wrong queue shows in its fields.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_state
    assign write_position[q] = 8'(8'h10 + q);
    assign doorbell_position[q] = 8'(8'h30 + q);
    assign read_position[q] = 8'(8'h08 + q);
    assign head_count[q] = 4'(q + 1);
    assign enable[q] = q % 3 != 1;
    assign doorbell_base[q] = 8'(8'h80 + 2 * q);
    assign dropped_words[q] = 16'(16'h0100 * q + 3);
    assign queue_priority[q] = 2'(q);
    assign queue_slice[q] = 8'(7 * q + 1);
  end

  assign free_slots = 6'd37;
  assign generation = 3'd5;
  assign beat_error_valid = 2'b00;
  assign beat_error_queue = '0;

  // Expected packets
  int errors_raised [NUM_QUEUES];
  logic [255:0] error_packet [NUM_QUEUES];

  function automatic logic [255:0] status_packet(int queue);
    logic [255:0] packet = '0;
    packet[4:0] = 5'(queue);
    packet[7:5] = TYPE_STATUS;
    packet[8] = enable[queue];
    packet[10:9] = queue_priority[queue];
    packet[18:11] = queue_slice[queue];
    packet[71:64] = write_position[queue];
    packet[79:72] = doorbell_position[queue];
    packet[87:80] = read_position[queue];
    packet[91:88] = head_count[queue];
    packet[99:92] = doorbell_base[queue];
    packet[143:128] = dropped_words[queue];
    packet[159:144] = 16'(errors_raised[queue]);
    packet[197:192] = free_slots;
    packet[200:198] = generation;
    return packet;
  endfunction

  // Count taken packets
  string check = "reset";
  int status_packets [NUM_QUEUES];
  int error_packets [NUM_QUEUES];
  int field_errors;

  task automatic record(int port);
    logic [255:0] packet;
    logic [255:0] expected;
    int queue;

    packet = status_data[port];
    queue = int'(packet[4:0]);
    if (queue >= NUM_QUEUES || (queue < 2) != (port == 0)) begin
      field_errors++;
      $display("status_merge: FAIL %s: port %0d took a packet of queue %0d", check, port, queue);
      return;
    end

    if (packet[7:5] == TYPE_STATUS) begin
      status_packets[queue]++;
      expected = status_packet(queue);
    end else begin
      error_packets[queue]++;
      expected = error_packet[queue];
    end
    $display("status_merge:   port %0d took %s packet of queue %0d at %t", port,
             packet[7:5] == TYPE_STATUS ? "a status" : "an error", queue, $realtime);
    if (packet !== expected) begin
      field_errors++;
      $display("status_merge: FAIL %s: port %0d packet %h, expected %h", check, port, packet, expected);
    end
  endtask

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      for (int port = 0; port < 2; port++) begin
        if (status_taken[port]) record(port);
      end
    end
  end

  // Drive one cycle
  // Inputs change just after the falling edge and hold until the next one, and every pulse lasts one cycle.
  task automatic idle_inputs();
    status_request_valid = 1'b0;
    status_request_queue = 5'd0;
    status_grant = 2'b00;
    status_taken = 2'b00;
    decode_error_valid = 1'b0;
    decode_error_code = 8'd0;
    decode_error_queue = 5'd0;
    decode_error_word = 64'd0;
    token_error_valid = 1'b0;
    token_error_code = 8'd0;
    token_error_queue = 5'd0;
    token_error_word = 64'd0;
  endtask

  task automatic tick();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic request(int queue);
    status_request_valid = 1'b1;
    status_request_queue = 5'(queue);
  endtask

  // Raise an error for a queue
  // Graphics errors come from decode (a bad doorbell, code 6) and compute errors from a bad token (code 4).
  task automatic raise_error(int port, int queue);
    logic [63:0] word;
    logic [7:0] code;

    if (port == 0) begin
      code = 8'd6;
      word = 64'({1'b0, 7'd121, 5'(queue)});
      decode_error_valid = 1'b1;
      decode_error_code = code;
      decode_error_queue = 5'(queue);
      decode_error_word = word;
    end else begin
      code = 8'd4;
      word = 64'({1'b0, 2'd1, 5'(queue), generation, 5'd9});
      token_error_valid = 1'b1;
      token_error_code = code;
      token_error_queue = 5'(queue);
      token_error_word = word;
    end
    errors_raised[queue]++;
    error_packet[queue] = {128'd0, word, 48'd0, code, TYPE_ERROR, 5'(queue)};
  endtask

  // Check results
  int checks;
  int failed;
  int check_failures;
  string failed_checks;
  int expected_status [NUM_QUEUES];
  int expected_errors [NUM_QUEUES];
  int status_before [NUM_QUEUES];
  int errors_before [NUM_QUEUES];
  int field_errors_before;
  logic granted [2];

  task automatic fail(string detail);
    check_failures++;
    $display("status_merge: FAIL %s: %s", check, detail);
  endtask

  task automatic start_check(string name);
    check = name;
    checks++;
    check_failures = 0;
    field_errors_before = field_errors;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      expected_status[q] = 0;
      expected_errors[q] = 0;
      status_before[q] = status_packets[q];
      errors_before[q] = error_packets[q];
    end
    $display("status_merge: check %s", name);
  endtask

  task automatic finish_check();
    int status_count;
    int error_count;

    for (int q = 0; q < NUM_QUEUES; q++) begin
      status_count = status_packets[q] - status_before[q];
      error_count = error_packets[q] - errors_before[q];
      if (status_count != expected_status[q] || error_count != expected_errors[q]) begin
        fail($sformatf("queue %0d sent %0d status and %0d error packets, expected %0d and %0d", q, status_count,
                       error_count, expected_status[q], expected_errors[q]));
      end else if (expected_status[q] != 0 || expected_errors[q] != 0) begin
        $display("status_merge:   queue %0d sent %0d status and %0d error packets", q, status_count, error_count);
      end
    end
    if (field_errors != field_errors_before) fail("a packet had wrong fields");

    if (check_failures == 0) begin
      $display("status_merge: check %s passed", check);
    end else begin
      failed++;
      failed_checks = {failed_checks, "; ", check};
    end
  endtask

  // Check the packet register
  task automatic expect_free(int port, string when);
    if (status_pending[port] !== 1'b0) fail($sformatf("port %0d already pending %s", port, when));
  endtask

  task automatic expect_held(int port, int queue, logic [2:0] kind, string when);
    if (status_pending[port] !== 1'b1 || status_data[port][4:0] !== 5'(queue) || status_data[port][7:5] !== kind)
      fail($sformatf("port %0d holds no %s packet of queue %0d %s (pending %b, data %h)", port,
                     kind == TYPE_STATUS ? "status" : "error", queue, when, status_pending[port], status_data[port][7:0]));
  endtask

  // Grant and take the held packet
  // Grants go only to a pending packet and takes only to a granted one, so a broken sequence fails the check
  // rather than an assertion of the status unit.
  task automatic grant(int port);
    granted[port] = status_pending[port] === 1'b1;
    if (granted[port]) status_grant[port] = 1'b1;
    else fail($sformatf("port %0d has nothing to grant", port));
  endtask

  task automatic take(int port);
    if (granted[port]) status_taken[port] = 1'b1;
    granted[port] = 1'b0;
  endtask

  // Serve the port until it is idle
  // The take comes two cycles after the grant, the earliest that the crossbar takes a status item.
  task automatic serve(int port);
    int wait_cycles = -1;
    int idle = 0;
    int cycle = 0;

    while (idle < 4 && cycle < 40) begin
      if (wait_cycles == 0) begin
        take(port);
        wait_cycles = -1;
      end else if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (status_pending[port] === 1'b1) begin
        grant(port);
        wait_cycles = 1;
      end
      idle = (wait_cycles < 0 && status_pending[port] !== 1'b1 && status_taken[port] !== 1'b1) ? idle + 1 : 0;
      cycle++;
      tick();
    end
    if (idle < 4) fail($sformatf("port %0d did not drain in %0d cycles", port, cycle));
  endtask

  // Case 1, a request while the packet is held
  // Cycle 0 requests, cycle 1 picks, cycles 2 to 6 hold with a second request in cycle 3, cycle 6 grants and
  // cycle 8 takes.
  task automatic holding(int port, int queue);
    start_check($sformatf("holding, queue %0d", queue));
    expected_status[queue] = 1;

    request(queue);
    tick();
    expect_free(port, "in the pick cycle");
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the pick");
    tick();
    expect_held(port, queue, TYPE_STATUS, "at the second request");
    request(queue);
    tick();
    repeat (2) begin
      expect_held(port, queue, TYPE_STATUS, "while holding");
      tick();
    end
    grant(port);
    tick();
    tick();
    take(port);
    tick();

    serve(port);
    finish_check();
  endtask

  // Case 2, a request in the pick cycle
  // Cycle 0 requests, cycle 1 picks and requests again, cycle 2 grants and cycle 4 takes.
  task automatic picking(int port, int queue);
    start_check($sformatf("picking, queue %0d", queue));
    expected_status[queue] = 1;

    request(queue);
    tick();
    expect_free(port, "in the pick cycle");
    request(queue);
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the pick");
    grant(port);
    tick();
    tick();
    take(port);
    tick();

    serve(port);
    finish_check();
  endtask

  // Case 3, a request in the take cycle
  // Cycle 0 requests, cycle 1 picks, cycle 2 grants, cycle 4 takes and requests again, cycle 5 picks the second
  // packet and cycle 6 holds it.
  task automatic taking(int port, int queue);
    start_check($sformatf("taking, queue %0d", queue));
    expected_status[queue] = 2;

    request(queue);
    tick();
    expect_free(port, "in the pick cycle");
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the pick");
    grant(port);
    tick();
    tick();
    take(port);
    request(queue);
    tick();
    expect_free(port, "after the take");
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the second pick");

    serve(port);
    finish_check();
  endtask

  // Case 4, a request while another queue is held
  // Cycle 0 requests the other queue, cycle 1 picks it, cycle 3 requests this queue, cycle 4 grants, cycle 6
  // takes and picks this queue, and cycle 7 holds it.
  task automatic other_queue(int port, int queue, int other);
    start_check($sformatf("other queue held, queue %0d behind %0d", queue, other));
    expected_status[queue] = 1;
    expected_status[other] = 1;

    request(other);
    tick();
    expect_free(port, "in the pick cycle");
    tick();
    expect_held(port, other, TYPE_STATUS, "after the pick");
    tick();
    expect_held(port, other, TYPE_STATUS, "at the request");
    request(queue);
    tick();
    grant(port);
    tick();
    tick();
    take(port);
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the take");

    serve(port);
    finish_check();
  endtask

  // Case 5, a request while an error packet of the same queue is held
  // Cycle 0 raises the error, cycle 1 forms the error packet, cycle 3 requests, cycle 4 grants, cycle 6 takes and
  // picks the status packet, and cycle 7 holds it.
  task automatic error_held(int port, int queue);
    start_check($sformatf("error held, queue %0d", queue));
    expected_errors[queue] = 1;
    expected_status[queue] = 1;

    raise_error(port, queue);
    tick();
    expect_free(port, "while the error is queued");
    tick();
    expect_held(port, queue, TYPE_ERROR, "after the error");
    tick();
    expect_held(port, queue, TYPE_ERROR, "at the request");
    request(queue);
    tick();
    grant(port);
    tick();
    tick();
    take(port);
    tick();
    expect_held(port, queue, TYPE_STATUS, "after the take");

    serve(port);
    finish_check();
  endtask

  // Run every case on one queue
  task automatic run_queue(int queue, int other);
    int port = queue < 2 ? 0 : 1;

    $display("status_merge: queue %0d on the %s port", queue, port == 0 ? "graphics" : "compute");
    holding(port, queue);
    picking(port, queue);
    taking(port, queue);
    other_queue(port, queue, other);
    error_held(port, queue);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("status_merge: NUM_QUEUES=%0d", NUM_QUEUES);

    // Reset with every input idle
    reset = 1'b1;
    granted[0] = 1'b0;
    granted[1] = 1'b0;
    idle_inputs();
    repeat (4) tick();
    reset = 1'b0;
    tick();

    // Run the cases on both ports
    run_queue(1, 0);
    run_queue(0, 1);
    run_queue(2, LAST);
    run_queue(LAST, 2);

    if (failed == 0) begin
      $display("status_merge: PASS, %0d checks", checks);
    end else begin
      $display("status_merge: FAIL %0d of %0d checks: %s", failed, checks, failed_checks.substr(2, failed_checks.len() - 1));
      $error("status_merge: FAIL %0d of %0d checks", failed, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("status_merge: FAIL watchdog expired in check %s", check);
    $error("status_merge: FAIL watchdog expired");
    $finish;
  end

endmodule
