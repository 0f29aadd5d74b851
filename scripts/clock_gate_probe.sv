// Clock gate edge counts
`timescale 1ns/1ps

`ifndef GATE_PROBE_DUT
`define GATE_PROBE_DUT match_engine_tb.dut
`endif

module clock_gate_probe (
  input logic clk,
  input logic gated_clk
);

  bit      always_on = 1'b0;
  bit      counting = 1'b0;
  real     from_ns = 0.0;
  longint  clock_edges = 0;
  longint  gated_edges = 0;
  longint  free_edges = 0;

  // Take the domain from the path, since every always-on gate sits under u_aon
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == ".u_aon.")
        always_on = 1'b1;
    void'($value$plusargs("gate_from_ns=%f", from_ns));
  end

  // Open the window at a falling edge of the free-running clock
  // The flag then holds over the high phase, in which the input and gated
  // clocks of every gate in the domain rise, wherever the gate sits.
  always @(negedge `GATE_PROBE_DUT.eng_clk)
    if (!always_on)
      counting = `GATE_PROBE_DUT.u_core.rst_n === 1'b1 && $realtime >= from_ns;

  always @(negedge `GATE_PROBE_DUT.fab_clk)
    if (always_on)
      counting = `GATE_PROBE_DUT.u_aon.rst_n === 1'b1 && $realtime >= from_ns;

  // Count rising edges in the window
  always @(posedge `GATE_PROBE_DUT.eng_clk)
    if (!always_on && counting)
      free_edges++;

  always @(posedge `GATE_PROBE_DUT.fab_clk)
    if (always_on && counting)
      free_edges++;

  always @(posedge clk)
    if (counting)
      clock_edges++;

  always @(posedge gated_clk)
    if (counting)
      gated_edges++;

  final
    $display("clock_gate_probe: %m domain %s clock %0d gated %0d free %0d", always_on ? "fab_clk" : "eng_clk",
             clock_edges, gated_edges, free_edges);

endmodule

bind clock_gate clock_gate_probe u_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);
