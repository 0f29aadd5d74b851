// Logic models of the kit cells that the clamp and clock-gate wrappers instantiate
module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule

module ICGx4_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latched;

  // Latch the enables while the clock is low
  // verilator lint_off LATCH
  always @(*) begin
    if (!CLK) enable_latched = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
