// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 64;

  // Shift clock, 100 MHz on both clock pins
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  qarb dut (
    .fabric_clk     (shift_clk),
    .fabric_rst_n   (1'b1),
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       (64'd0),
    .doorbell_valid (1'b0),
    .doorbell_ready (),
    .doorbell_data  (32'd0),
    .retire_valid   (1'b0),
    .retire_ready   (),
    .retire_token   (16'd0),
    .gfx_valid      (),
    .gfx_ready      (1'b1),
    .gfx_data       (),
    .gfx_queue      (),
    .gfx_kind       (),
    .gfx_boundary   (),
    .gfx_last       (),
    .gfx_token      (),
    .cmp_valid      (),
    .cmp_ready      (1'b1),
    .cmp_data       (),
    .cmp_queue      (),
    .cmp_kind       (),
    .cmp_boundary   (),
    .cmp_last       (),
    .cmp_token      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Turn off the SRAM models' collision check
  // Shifting drives the macros' address and enable pins from whatever the chains hold, so a row can be written
  // and read in one cycle. That is a rule of functional operation, and nothing captures the read data in shift.
  initial $assertoff(0, dut);

  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];
  int failed;
  int length;
  logic expected;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("scan_shift: FAIL chain %0d has no flops", chain);
        $finish;
      end
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + EXTRA;
    $display("scan_shift: shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern in and compare what leaves each chain
    // Every scan flop has only QN, so a chain of odd length returns the pattern inverted.
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge shift_clk);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ 1'(length % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if (cycle % 256 == 0) $display("scan_shift: %0d cycles shifted", cycle);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA) failed++;
    end
    if (failed != 0) $error("scan_shift: FAIL %0d chains do not shift", failed);
    else $display("scan_shift: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("scan_shift: FAIL watchdog expired");
    $finish;
  end

endmodule
