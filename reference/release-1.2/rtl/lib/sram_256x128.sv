// SRAM wrapper, 256 x 128
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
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
  logic macro_clk;

  // Clock the macro only in cycles that access it
  assign macro_ce = bist_sel ? bist_ce : ce;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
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
