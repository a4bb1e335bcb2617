// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #0.4545 core_clk = ~core_clk;
  always #0.625 fabric_clk = ~fabric_clk;

  // Ports
  logic core_rst_n;
  logic fabric_rst_n;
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

  // Unknown outputs
  bit checking;
  int unknowns;
  int gfx_beats;
  int cmp_beats;

  task automatic report_unknown(string name, logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) $display("four_state: %t %s is unknown (%h)", $realtime, name, value);
  endtask

  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready", 32'(cmd_ready));
      if ($isunknown(doorbell_ready)) report_unknown("doorbell_ready", 32'(doorbell_ready));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(retire_ready)) report_unknown("retire_ready", 32'(retire_ready));
      if ($isunknown(gfx_valid)) report_unknown("gfx_valid", 32'(gfx_valid));
      if ($isunknown(cmp_valid)) report_unknown("cmp_valid", 32'(cmp_valid));
      if (gfx_valid === 1'b1) begin
        gfx_beats++;
        if ($isunknown({gfx_queue, gfx_kind, gfx_boundary, gfx_last, gfx_token}))
          report_unknown("gfx sideband", 32'({gfx_queue, gfx_kind, gfx_boundary, gfx_last, gfx_token}));
      end
      if (cmp_valid === 1'b1) begin
        cmp_beats++;
        if ($isunknown({cmp_queue, cmp_kind, cmp_boundary, cmp_last, cmp_token}))
          report_unknown("cmp sideband", 32'({cmp_queue, cmp_kind, cmp_boundary, cmp_last, cmp_token}));
      end
    end
  end

  // Send one command word
  task automatic send_word(logic [63:0] word);
    @(negedge fabric_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    do @(posedge fabric_clk); while (cmd_ready !== 1'b1);
    @(negedge fabric_clk);
    cmd_valid = 1'b0;
    cmd_data = 'x;
  endtask

  // Ring one doorbell
  task automatic ring(logic [4:0] queue, logic [6:0] row);
    @(negedge fabric_clk);
    doorbell_valid = 1'b1;
    doorbell_data = {19'd0, 1'b0, row, queue};
    do @(posedge fabric_clk); while (doorbell_ready !== 1'b1);
    @(negedge fabric_clk);
    doorbell_valid = 1'b0;
    doorbell_data = 'x;
  endtask

  // Header word: queue, type, length, boundary
  function automatic logic [63:0] header(logic [4:0] queue, logic [2:0] kind, logic [1:0] length);
    return {40'h5a5a5a, 13'd0, 1'b1, length, kind, queue};
  endfunction

  // Wait for a condition with a limit
  task automatic wait_for(string what, ref logic signal, input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (signal === 1'b1) return;
    end
    $error("four_state: FAIL %s did not rise within %0d core cycles, %0d unknown values", what, cycles, unknowns);
    $finish;
  endtask

  initial begin
    // Start from unknown data with both resets asserted
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 'x;
    doorbell_valid = 1'b0;
    doorbell_data = 'x;
    retire_valid = 1'b0;
    retire_token = 'x;
    gfx_ready = 1'b1;
    cmp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("four_state: both resets asserted");

    // Hold both resets for eight fabric cycles
    repeat (8) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: both resets released at %t, checking control outputs", $realtime);

    // Wait for the ports to open
    wait_for("cmd_ready", cmd_ready, 200);
    wait_for("doorbell_ready", doorbell_ready, 200);
    wait_for("retire_ready", retire_ready, 200);
    $display("four_state: ports ready at %t", $realtime);

    // Send a graphics command, a compute command and a status request
    send_word(header(5'd0, 3'd0, 2'd1));
    send_word(64'h0123_4567_89ab_cdef);
    ring(5'd0, 7'd2);
    send_word(header(5'd2, 3'd0, 2'd0));
    ring(5'd2, 7'd1);
    send_word(header(5'd3, 3'd4, 2'd0));
    $display("four_state: traffic sent at %t", $realtime);

    // Let the beats drain
    repeat (200) @(negedge core_clk);
    checking = 1'b0;
    $display("four_state: %0d graphics beats, %0d compute beats, %0d unknown values", gfx_beats, cmp_beats, unknowns);
    if (unknowns != 0) $error("four_state: FAIL %0d unknown control values", unknowns);
    else if (gfx_beats < 1 || cmp_beats < 2) $error("four_state: FAIL too few beats to judge the sideband");
    else $display("four_state: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("four_state: FAIL watchdog expired");
    $finish;
  end

endmodule
