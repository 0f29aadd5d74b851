// Register file model with a chosen read-during-write order
`timescale 1ns / 1ps
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] old_word [0:127];
  realtime   written [0:127];
  reg [6:0]  address;
  reg        late = 1'b0;
  realtime   window = 0.0;
  integer    window_ps;
  integer    old_reads = 0;
  string     name;
  string     path;

  // Take the order from the plusargs
  // +regfile_write_first=NAME: instances whose path holds NAME read 1 ps after their clock edge, so a write on the
  // same edge is seen, as when the write clock arrives first. +regfile_read_old_ps=N: a read within N ps after a
  // write to its word returns the word before that write, in every instance.
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("regfile_write_first=%s", name))
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          late = 1'b1;
    if ($value$plusargs("regfile_read_old_ps=%d", window_ps))
      window = window_ps / 1000.0;
    for (int i = 0; i < 128; i++)
      written[i] = -1.0;
    if (late)
      $display("%m: reads after a write on the same edge");
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      address = raddr_in;
      if (late)
        #0.001;
      if (window > 0.0 && written[address] >= 0.0 && $realtime - written[address] < window) begin
        rdata_out <= old_word[address];
        old_reads = old_reads + 1;
      end else begin
        rdata_out <= mem[address];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      old_word[waddr_in] = mem[waddr_in];
      written[waddr_in]  = $realtime;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  final
    if (window > 0.0)
      $display("%m: %0d reads within %0d ps after a write returned the word before it", old_reads, window_ps);

endmodule
