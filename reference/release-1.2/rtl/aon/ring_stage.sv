// Ring bus register
module ring_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] d,
  output logic [271:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
