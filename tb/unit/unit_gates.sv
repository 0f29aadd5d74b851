// Unit bench clock gate checks

package unit_gates;

  // Set by a bench while its unit has no work and no reset
  bit idle = 1'b0;

  int idle_edges = 0;

endpackage

module unit_gate_idle_check (
  input logic gated_clk
);

  bit bench_root = 1'b0;

  // Skip the bench's own root gate, which is always open
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_clocks") begin
        bench_root = 1'b1;
      end
    end
  end

  // Flag every edge that a gate passes while the unit is idle
  // The bench sets the flag only from the cycle after the unit's last work,
  // so each enable latched under the flag comes from an idle state.
  always @(posedge gated_clk) begin
    if (unit_gates::idle && !bench_root) begin
      unit_gates::idle_edges++;
      if (unit_gates::idle_edges <= 10) begin
        $display("unit gate: %m passed an edge while the unit was idle at %0t", $time);
      end
    end
  end

endmodule

bind clock_gate unit_gate_idle_check u_idle_check (
  .gated_clk (gated_clk)
);
