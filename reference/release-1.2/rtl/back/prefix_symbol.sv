// Prefix symbol of a length or plane code
module prefix_symbol (
  input  logic [12:0] value_minus_one,
  output logic [5:0]  symbol
);

  // Take the highest set bit and the bit below it
  always_comb begin
    symbol = {4'd0, value_minus_one[1:0]};
    for (int h = 2; h < 13; h++) begin
      if (value_minus_one[h]) begin
        symbol = 6'(2 * h) + {5'd0, value_minus_one[h - 1]};
      end
    end
  end

endmodule
