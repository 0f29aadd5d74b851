// Register file wrapper, 128 x 64, one read and one masked write port
module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rclk_on,
  input  logic        wclk_on,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic macro_ren;
  logic macro_wen;
  logic macro_enable;
  logic macro_clk;

  // Clock both ports from one gate
  // A head insertion reads and writes the same word in one cycle and needs the
  // old word. The macro model returns it only when both ports see the same
  // edge, and its view has no check between the two clocks, so the ports
  // share one gated net. As in the SRAM wrappers, the gate takes registered
  // supersets of the port enables and the exact enables go to the macro's pins.
  assign macro_ren    = bist_sel ? bist_ren : ren;
  assign macro_wen    = bist_sel ? bist_wen : wen;
  assign macro_enable = rclk_on || wclk_on || bist_sel;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (macro_ren),
    .raddr_in  (bist_sel ? bist_raddr : raddr),
    .rdata_out (rdata),
    .wclk      (macro_clk),
    .wen_in    (macro_wen),
    .waddr_in  (bist_sel ? bist_waddr : waddr),
    .wdata_in  (bist_sel ? bist_wdata : wdata),
    .wmask_in  (bist_sel ? {64{1'b1}} : wmask)
  );

endmodule
