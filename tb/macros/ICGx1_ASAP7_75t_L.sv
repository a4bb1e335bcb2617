// Clock gate cell model

// Record of every gate instance
// The testbench judges the gates through this record and their names, because
// it may not reach inside the design.
package clock_gate_record_pkg;

  int gates = 0;
  string names[$];
  longint closed_cycles[$];
  longint leaked_edges[$];

  function automatic int attach(string name);
    names.push_back(name);
    closed_cycles.push_back(0);
    leaked_edges.push_back(0);
    gates++;
    return gates - 1;
  endfunction

endpackage

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;
  logic function_latched;
  int index;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK) begin
      enable_latched = ENA | SE;
      function_latched = ENA;
    end

  assign GCLK = CLK & enable_latched;

  // Count the cycles with the enable low, and the edges passed in them
  initial index = clock_gate_record_pkg::attach($sformatf("%m"));

  always @(posedge CLK)
    if (function_latched === 1'b0) begin
      clock_gate_record_pkg::closed_cycles[index]++;
      if (enable_latched !== 1'b0)
        clock_gate_record_pkg::leaked_edges[index]++;
    end

endmodule
