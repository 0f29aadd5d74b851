// SRAM wrapper, 256 x 128
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clk_on,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic macro_ce;
  logic gate_enable;
  logic macro_clk;

  // Clock the macro in every cycle that can access it
  // The gate's enable setup is about twice the macro's, so the gate takes
  // clk_on, which comes from registers and is 1 in every cycle with ce, and
  // the exact enable goes to the macro's own pin. In BIST, bist_sel is the
  // registered issue flag that every BIST access comes with.
  assign macro_ce    = bist_sel ? bist_ce : ce;
  assign gate_enable = clk_on || bist_sel;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (bist_sel ? bist_we    : we),
    .addr_in (bist_sel ? bist_addr  : addr),
    .wd_in   (bist_sel ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
