// Unit bench clocks
module unit_clocks (
  input  logic clk,
  input  logic rst_n,
  output logic engine_clk,
  output logic reset_window
);

  logic [3:0] reset_count = '0;
  logic       window_open = 1'b0;

  // Open the register gates for the first eight cycles of a reset, as the core does
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_count <= '0;
    end else if (!reset_count[3]) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    window_open <= !rst_n && !reset_count[3];
  end

  assign reset_window = window_open && !rst_n;

  // Hold the root gate open
  // In the core the other groups' clock requests keep the engine clock running
  // while a unit works, so the bench passes every edge. The gate still puts the
  // unit one gate behind the port clock, as in the core.
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

endmodule
