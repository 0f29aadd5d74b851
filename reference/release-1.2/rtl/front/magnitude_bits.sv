// Bit length of a residual magnitude
module magnitude_bits (
  input  logic [7:0] value,
  output logic [3:0] length
);

  logic [7:0] magnitude;

  // Take min(v, 256 - v); 128 stays 128
  assign magnitude = value[7] ? 8'd0 - value : value;

  always_comb begin
    length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (magnitude[i]) begin
        length = 4'(i + 1);
      end
    end
  end

endmodule
