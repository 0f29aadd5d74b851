// Color cache, 32 entries
module color_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic [4:0]  index,
  input  logic [31:0] pixel,
  output logic [31:0] entry
);

  logic [31:0] data [32];
  logic [31:0] written;

  // An entry never written since the clear reads as 0. Only the 32 flags are
  // cleared at image start, which saves a clear gate on every data bit.
  assign entry = written[index] ? data[index] : 32'd0;

  // Store the pixel
  always_ff @(posedge clk) begin
    if (write) begin
      data[index] <= pixel;
    end
  end

  // Track written entries
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written <= '0;
    end else if (write) begin
      written[index] <= 1'b1;
    end
  end

endmodule
